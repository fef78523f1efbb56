# The worst setup and hold paths from the scan_en port in shift mode, timed in
# OpenSTA at one corner from a routed netlist and its SPEF under the shift
# constraints, for each clock of the capturing flip-flops. The sign-off
# command judges these paths with the rest; this report gives their figures
# alone.
#
#   SE_NETLIST  routed netlist (the views' .v)
#   SE_DESIGN   its top
#   SE_SPEF     the corner's SPEF
#   SE_CORNER   SS, TT or FF
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(SE_CORNER)
foreach input [list $::env(SE_NETLIST) $::env(SE_SPEF)] {
  if {![file exists $input]} { puts "scan_enable_paths: FAIL input $input is missing"; exit 1 }
}
foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_verilog $::env(SE_NETLIST)
link_design $::env(SE_DESIGN)
set ::clock_tree_built 1
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the parasitics are in.
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {![read_spef $::env(SE_SPEF)]} { puts "scan_enable_paths: FAIL $::env(SE_SPEF) was not read"; exit 1 }
read_sdc constraints/shift.sdc
set ends 0
foreach side {max min} {
  foreach clock {clk ctl_clk} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} { puts "scan_enable_paths: FAIL no $side path from scan_en to $clock"; exit 1 }
    foreach path $paths {
      puts [format "scan_en %s to %s at %s: slack %.2f ps at %s" \
        [expr {$side eq "max" ? "setup" : "hold"}] $clock $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
