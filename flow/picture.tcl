# Layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show cells, macros and the pin layers
save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  $::env(FLOW_IMAGE)
