# CLOCKS
# The tester drives both clock ports at 100 MHz from one source, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is not held here: the tester drops it before each capture pulse and raises it after, so it is timed
# as a scan input on clk, and with it free both the scan and the functional inputs of every scan flop are timed.

# Shift mode holds scan_mode high, which bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released in this mode, so neither is timed here.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Every port is driven or strobed by the tester at a fifth of the period, on the clock of its own domain.
source $signoff_sdc_helper
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]
set budget [expr {0.2 * 10000}]

set core_inputs {tok_in_* res_in_* scan_en}
set core_outputs {tok_out_* res_out_*}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set control_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[15]}]
set control_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[15]}]
set_input_delay {*}$control -max $budget $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max $budget $control_outputs
set_output_delay {*}$control -min 0 $control_outputs
