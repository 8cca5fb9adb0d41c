# Placed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach name $::env(MACRO_NAMES) {
  read_lef $platform/$name.lef
}
read_def $::env(LAYOUT_DEF)

# Show the cells and macros without the supply grid over them
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
puts "picture: wrote $::env(LAYOUT_PICTURE)"
