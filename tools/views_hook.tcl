# TIMING MODELS
# By default the timer lets the inputs of a gate that carry one signal switch
# together, and its models then come out up to 37 ps pessimistic at outputs
# behind such gates. Each input is timed alone here, as OpenSTA times the top.
set_joint_inputs 0

# RESET SYNCHRONIZER ARCS
# With scan_mode held at 0, laypnr times the output of the reset synchronizer's
# NAND2 (u_synchronized) at a 15.6 ps slew where OpenSTA gives 38.1 ps, and the
# derivative's models came out 7.4 ps fast at SS on the three AXI4-Lite ready
# outputs, whose worst paths start at the control reset synchronizer. Where the
# settings ask for it, the model is written with scan_mode free and the bypass
# arc from the reset port (u_bypass, B to Y) cut instead, the arc that scan_mode
# at 0 removes. The models then meet full timing within 1 ps at SS.
if {[info exists ::grade_model_scan_mode_free] && $::grade_model_scan_mode_free} {
    unset_case_analysis [get_ports scan_mode]
    set_disable_timing -from B -to Y [get_cells -hierarchical *u_bypass]
}
