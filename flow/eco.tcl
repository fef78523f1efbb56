source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route 1
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTED TIMING
# Hold is repaired on global-route estimates, and the extracted wires to the
# SRAM inputs come out faster than those. Sign-off's extraction read hold up to
# 3 ps below this flow's, so one repair on extracted parasitics pads the ends
# under 6 ps. Its electrical repair keeps a slew margin of 20%, because the
# last hold cells can sit on long wires, and sign-off's extraction read a slew
# 9% above this flow's on one such wire.
set eco_hold_margin 6
define_process_corner -ext_model_index 0 X

# THRESHOLD SWAP
# A grade's last swap works on extracted wires, ahead of the hold repair.
if {[info exists ::grade_swap_margin(eco)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_swap.spef
  read_spef $build/5_2_swap.spef
  grade_swap eco
}

repair_extracted $eco_hold_margin 20 {-bottom_routing_layer M2 -top_routing_layer M7} \
  [list -ext_model_file $platform/rcx_patterns.rules]
check_antennas
drt::check_drc -output_file $build/reports/5_2_eco_drc.rpt
save_stage 5_2_eco
report_stage 5_2_eco
