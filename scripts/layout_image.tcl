set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IMAGE_DEF)

# supplies and fill hide the cells and memories below them
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
if {[info exists ::env(IMAGE_HIDE)]} {
  lappend hidden {*}$::env(IMAGE_HIDE)
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_OUT)
