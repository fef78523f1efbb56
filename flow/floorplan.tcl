source $::env(FLOW_DIR)/setup.tcl

# DESIGN
read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# OUTLINE
# The die is a 3:2 rectangle, west and east being the long edges. It was sized
# at the first RTL freeze for the synthesized cells and macros at the starting
# utilization, and keeps that outline through later freezes, so the area
# that the cells now take is only reported.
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
set core_margin 0.54
set site_width 0.054
set die_width 194.076
if {[info exists ::grade_die_width]} {
  set die_width $::grade_die_width
}
set die_height [expr {1.5 * $die_width}]
set m $core_margin
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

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
