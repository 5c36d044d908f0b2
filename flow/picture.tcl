# Layout picture
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw cells, macros, pins and signal wires without the supply grid
set options {}
foreach item {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/V9 Layers/Pad} {
  lappend options -display_option [list $item false]
}
set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $env(PICTURE_PNG)
exit
