source $::env(FLOW_DIR)/setup.tcl
load_stage 1_floorplan

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

save_stage 2_grid
