# Final layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show the macros and the routed clock tree
# Signal and supply wires would cover the die at this size, and fill, decaps
# and taps are left out.
save_image -width $::env(FLOW_IMAGE_WIDTH) \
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
