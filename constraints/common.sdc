# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_64x256}]

# DRIVERS AND LOADS
# Timing views are written without port drivers, since the top adds its own driving cell to each arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set bus_outputs [get_ports {tok_out_* res_out_*}]
set other_outputs [get_ports {s_axi_*ready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp* irq scan_out*}]
set_load 4 $bus_outputs
set_load 10 $other_outputs

# SIGN-OFF HELPER
# The port budgets use the sign-off command's helper for the mean clock arrival. SIGNOFF_SDC_HELPER names
# another copy of it, and the installed one is the default.
if {[info exists ::env(SIGNOFF_SDC_HELPER)]} {
    set signoff_sdc_helper $::env(SIGNOFF_SDC_HELPER)
} else {
    set signoff_sdc_helper /opt/signoff/sdc.tcl
}
