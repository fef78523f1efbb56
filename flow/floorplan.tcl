source $::env(FLOW_DIR)/setup.tcl

# DESIGN
read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# OUTLINE
# The die is a 3:2 rectangle, west and east being the long edges. Its core holds
# the synthesized cells and macros at the starting utilization.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.63
set core_margin 0.54
set site_width 0.054
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Width w and height 1.5 w of the die give (w - 2m)(1.5 w - 2m) of core.
set m $core_margin
set die_width [expr {(5.0 * $m + sqrt($m * $m + 6.0 * $core_target)) / 3.0}]
set die_width [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {1.5 * $die_width}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# TAPS
# Rows are cut a full half channel beside each macro, so no short row is left
# inside a channel without a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0] \
  -halo_width_x [expr {$channel / 2 + 0.27}] \
  -halo_width_y 2

save_stage 1_floorplan
