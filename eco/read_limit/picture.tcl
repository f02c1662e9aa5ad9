# Final layout picture of revision 1.2, over the die's own area

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Show the macros and the routed clock tree, as for the other levels
# The picture spans the die exactly, so that the spare cells can be marked
# on it by their places.
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  $::env(FLOW_IMAGE)
