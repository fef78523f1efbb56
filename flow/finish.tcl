source $::env(FLOW_DIR)/setup.tcl
load_stage 5_2_eco 1

# FILL
# Only filler cells go in after routing, since decap cells can break spacing to
# the wires already drawn. Each threshold has its own fillers to match the
# implant of its neighbours.
set fillers {}
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
source $::env(FLOW_DIR)/spare_check.tcl
check_spares [string trim [exec cat $build/reports/3_place_spares.rpt]]

# VIEWS
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_* $fillers] $build/6_final.v
write_sdc $build/6_final.sdc

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
# The constraints pick their reference register by the extracted clock arrival,
# and a load set after the parasitics is only timed once they are read again.
read_constraints 1
read_spef $build/6_final.spef
report_stage 6_final

# HOLD CELLS
# The hold repair names the buffers that it inserts, so they are counted by name.
array set hold_cells {}
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  incr hold_cells([$master getName])
  set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set handle [open $build/reports/6_final_hold.rpt w]
set total 0
foreach name [lsort [array names hold_cells]] {
  puts $handle [format "%-24s %6d" $name $hold_cells($name)]
  incr total $hold_cells($name)
}
puts $handle [format "%-24s %6d  %.1f um2" total $total $hold_area]
close $handle
puts [exec cat $build/reports/6_final_hold.rpt]
