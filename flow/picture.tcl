# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(LAYOUT_DEF)

# Show the macros, the pins and the signal and clock wires on M4 to M7
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false
  "Layers/M1" false "Layers/M2" false "Layers/M3" false "Layers/M8" false "Layers/M9" false
  "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $value]
}

# Draw at 0.4 um a pixel, small enough for the README
save_image -resolution 0.4 {*}$options $::env(PICTURE)
puts "Picture written to $::env(PICTURE)"
