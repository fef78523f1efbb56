set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# LIBRARIES
# The constraints are written at the slow corner, where the port budgets
# take their reference registers.
set nldm $platform/lib/NLDM
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_db $::env(BUILD)/6_final.odb
read_spef $views/$::env(DESIGN)_SS.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/$::env(DESIGN)_$mode.sdc
