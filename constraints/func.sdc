# SPEED GRADE
# GRADE_FILE names a speed grade's settings, which give the two periods in ps. Without it they are those of
# the 1.4 GHz grade.
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
    source $::env(GRADE_FILE)
}
set core_period [expr {[info exists ::grade_core_period] ? $::grade_core_period : 714}]
set control_period [expr {[info exists ::grade_control_period] ? $::grade_control_period : 1428}]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]

# ctl_clk is clk divided by two outside the block, with rising edges aligned, so both clocks are timed together.
create_clock -name ctl_clk -period $control_period -waveform [list 0 $core_period] [get_ports ctl_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, so every scan flop loads its D input. The layout flow sets
# test_controls_free to leave it free instead, so that hold repair also sees the scan paths.
set scan_en_free [expr {[info exists ::test_controls_free] && $::test_controls_free}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Functional mode holds scan_mode low, so the reset synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
source $signoff_sdc_helper
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

set bus_inputs [get_ports {tok_in_* res_in_*}]
set_input_delay {*}$core -max 250 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 250 $bus_outputs
set_output_delay {*}$core -min 0 $bus_outputs

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$control -max 785 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 785 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# Scan ports take a fifth of their clock's period in every mode, chain 15 on ctl_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
if {$scan_en_free} {
    lappend core_scan_in scan_en
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max [expr {0.2 * $control_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max [expr {0.2 * $control_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n has no timing relation to clk and enters only the first flop of its synchronizer. The bound keeps the
# wire within one clk period of the flop whatever the tree does, and hold is left out because a late or early
# change costs at most one cycle of synchronizer delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctl_rst_n is bounded in the same way to one ctl_clk period, for the same reason.
set_max_delay $control_period -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
