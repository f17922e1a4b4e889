# ====================================================================
# picture.tcl  Picture of a placed or routed cpmd DEF
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Cells, memories, blockages and pins, with the grid hidden. A placed
# design shows no metal, a routed one its signal layers.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set metal [expr {$routed ? {M8 M9 Pad V7 V8 V9} : {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9}}]
set hidden {}
foreach layer $metal {
  lappend hidden "Layers/$layer" false
}
lappend hidden "Nets/Power" false "Nets/Ground" false "Tracks/Pref" false "Tracks/Non Pref" false

set options {}
foreach {name value} $hidden {
  lappend options -display_option [list $name $value]
}
save_image -resolution 0.15 {*}$options $::env(PICTURE_PNG)
