# Times the block alone in OpenSTA at one corner from a routed netlist and a
# given SPEF, under the functional constraints, and reports the worst paths of
# each group and the named paths in full. Run it twice on one netlist, once
# with the views' SPEF and once with another extraction, to see what the
# parasitics alone change on a path.
#
#   PATH_NETLIST  routed netlist (the views' .v)
#   PATH_DESIGN   its top
#   PATH_SPEF     the SPEF to read
#   PATH_CORNER   SS, TT or FF (default SS)
#   PATH_PAIRS    start and end pins, in pairs, as a Tcl list (may be empty)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr {[info exists ::env(PATH_CORNER)] ? $::env(PATH_CORNER) : "SS"}]
foreach input [list $::env(PATH_NETLIST) $::env(PATH_SPEF)] {
  if {![file exists $input]} { puts "path_by_spef: FAIL input $input is missing"; exit 1 }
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
read_verilog $::env(PATH_NETLIST)
link_design $::env(PATH_DESIGN)
set ::clock_tree_built 1
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the parasitics are in.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![read_spef $::env(PATH_SPEF)]} { puts "path_by_spef: FAIL $::env(PATH_SPEF) was not read"; exit 1 }
read_sdc constraints/func.sdc
puts "WORST $corner"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
foreach {from to} [expr {[info exists ::env(PATH_PAIRS)] ? $::env(PATH_PAIRS) : ""}] {
  puts "PATH $from -> $to"
  report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -fields {cap slew input_pins fanout} -digits 2
}
