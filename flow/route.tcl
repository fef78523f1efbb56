source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts 1

# LAYERS
# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_global_congestion.rpt
estimate_parasitics -global_routing
read_constraints 1
global_route -start_incremental
repair_timing -setup
grade_swap route
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
# Hold buffers on long wires can break the slew limit at SS, so the
# electrical repair runs again after them, and hold once more after that.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
# The second hold pass can again leave a weak hold buffer on a long wire, and
# extracted wires are slower than these estimates, hence the wider margin. The
# last hold pass is followed by one more electrical pass, and the routed ECO
# stage mends the hold that this costs.
repair_design -slew_margin 20
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
repair_design -slew_margin 20

# SCAN MODE NET
# scan_mode is constant under the functional case analysis, so the electrical
# repair passes its net by, while sign-off judges the slew at its 124 clock
# gate pins at SS in both modes. One more pass runs with the case lifted.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20
read_constraints 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 5_1_global
report_stage 5_1_global

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/5_route_drc.rpt
check_antennas
save_stage 5_route
