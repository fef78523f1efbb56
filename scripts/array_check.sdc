# SPEED GRADE
# The periods are those of the grade that GRADE_FILE names, as in the block's
# constraints, or those of the 1.4 GHz grade.
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
  source $::env(GRADE_FILE)
}
set core_period [expr {[info exists ::grade_core_period] ? $::grade_core_period : 714}]
set control_period [expr {[info exists ::grade_control_period] ? $::grade_control_period : 1428}]

# CLOCKS
# The top places nothing, so both clocks reach every instance's pin at once.
# They are propagated, because an ideal clock would take each model's
# insertion delay off its arcs and so shift the port budgets.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period -waveform [list 0 $core_period] [get_ports ctl_clk]
set_propagated_clock [all_clocks]

# PORT CLOCKS
# The block's budgets count from the mean clock arrival at its registers, so
# the ports of the top are timed on virtual clocks that arrive that late.
create_clock -name clk_ports -period $core_period
create_clock -name ctl_clk_ports -period $control_period -waveform [list 0 $core_period]
set_clock_latency $::port_arrival(clk) [get_clocks clk_ports]
set_clock_latency $::port_arrival(ctl_clk) [get_clocks ctl_clk_ports]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DERATES
# The models' delay arcs carry no derate, so they are derated here as sign-off
# derates every cell. Their setup and hold arcs already hold the block's own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {tok_out_* res_out_*}]
set_load 10 [get_ports {slice*_s_axi_*ready slice*_s_axi_bvalid slice*_s_axi_bresp* slice*_s_axi_rvalid slice*_s_axi_rdata* slice*_s_axi_rresp* slice*_irq slice*_scan_out*}]

# TOKEN AND RESULT BUSES
# West inputs and east outputs take the block's port budgets.
set west [get_ports {tok_in_* res_in_*}]
set east [get_ports {tok_out_* res_out_*}]
set_input_delay -clock clk_ports -max 250 $west
set_input_delay -clock clk_ports -min 0 $west
set_output_delay -clock clk_ports -max 250 $east
set_output_delay -clock clk_ports -min 0 $east

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" slice*_s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {slice*_s_axi_* slice*_irq}]
set_input_delay -clock ctl_clk_ports -max 785 $axi_inputs
set_input_delay -clock ctl_clk_ports -min 0 $axi_inputs
set_output_delay -clock ctl_clk_ports -max 785 $axi_outputs
set_output_delay -clock ctl_clk_ports -min 0 $axi_outputs

# SCAN
# Chains 0 to 14 are on clk and chain 15 on ctl_clk, each with a fifth of its period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "slice*_scan_in\[$chain\]"
  lappend core_scan_out "slice*_scan_out\[$chain\]"
}
set_input_delay -clock clk_ports -max [expr {0.2 * $core_period}] [get_ports $core_scan_in]
set_input_delay -clock clk_ports -min 0 [get_ports $core_scan_in]
set_output_delay -clock clk_ports -max [expr {0.2 * $core_period}] [get_ports $core_scan_out]
set_output_delay -clock clk_ports -min 0 [get_ports $core_scan_out]
set_input_delay -clock ctl_clk_ports -max [expr {0.2 * $control_period}] [get_ports {slice*_scan_in[15]}]
set_input_delay -clock ctl_clk_ports -min 0 [get_ports {slice*_scan_in[15]}]
set_output_delay -clock ctl_clk_ports -max [expr {0.2 * $control_period}] [get_ports {slice*_scan_out[15]}]
set_output_delay -clock ctl_clk_ports -min 0 [get_ports {slice*_scan_out[15]}]

# RESETS
# Each reset enters only its synchronizers, so it keeps the block's bound of
# one period of its clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $control_period -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
