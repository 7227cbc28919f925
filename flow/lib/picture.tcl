foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supplies and taps hide the cells at this scale
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
