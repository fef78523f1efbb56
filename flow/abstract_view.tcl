set build $::env(BUILD)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $build/6_final.odb

# ABSTRACT
write_abstract_lef $views/$::env(DESIGN).lef

# NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $views/$::env(DESIGN).v
