set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES
# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output.
set nldm $platform/lib/NLDM
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_db $build/6_final.odb

# Every library but the SRAMs' one typical view must be of this corner.
foreach library [get_libs *] {
  set file [file tail [get_property $library filename]]
  if {![string match *_${corner}_* $file] && ![string match fakeram* $file]} {
    error "library $file is not of corner $corner"
  }
}

# CONSTRAINTS
# The inputs get no driving cell here, since the model would count it into
# every arc and the top adds its own.
set ::clock_tree_built 1
set ::views_without_drivers 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Stop if a driving cell came in by another file all the same.
set session_sdc $views/logs/timing_view_$corner.sdc
write_sdc $session_sdc
set handle [open $session_sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $handle]]
close $handle
if {$drivers > 0} {
  error "$drivers set_driving_cell lines in the constraints of the timing model, see $session_sdc"
}

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(DESIGN)_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers, which
# the model can't hold, so it is kept beside the model for the array top.
set handle [open $views/$::env(DESIGN)_$corner.arrival w]
foreach clock [all_clocks] {
  puts $handle "[get_name $clock] [mean_clock_arrival [get_name $clock]]"
}
close $handle

# CLOCK CROSSINGS
# These slacks bound the skew that the chip tree may leave between the clk and
# ctl_clk pins of one instance, which the model can't show.
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
  foreach {side check} {max setup min hold} {
    set slack none
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -group_path_count 1] {
      set slack [format %.2f [get_property $path slack]]
    }
    puts "crossing $launch to $capture $check slack $slack"
  }
}

# SRAM PATHS
# The macros have one typical view, so the slack of these paths is an estimate
# and is reported apart.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
foreach {label option direction} {into -to input out_of -through output} {
  foreach {side check} {max setup min hold} {
    set slack none
    foreach path [find_timing_paths $option [get_pins -of_objects $macros -filter "direction == $direction"] \
        -path_delay $side -group_path_count 1] {
      set slack [format %.2f [get_property $path slack]]
    }
    puts "sram paths $label $check slack $slack"
  }
}

# MODEL
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}
write_timing_model -library_name $::env(DESIGN)_[string tolower $corner] -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
