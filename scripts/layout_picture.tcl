set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells and macros with the top supply mesh shown, signal wires and the lower
# grid left out so that the floorplan reads at a glance.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
lappend options {Nets/Signal false} {Nets/Clock false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 1200 {*}$arguments $::env(PICTURE_PNG)
