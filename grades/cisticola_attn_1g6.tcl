# 1.6 GHZ SPEED GRADE (RELEASE 2.0)
# Every setting in which this grade differs from the 1.4 GHz grade. GRADE_FILE
# names this file to the constraints and to every stage of the flow.

# Core and control clock periods in ps.
set ::grade_core_period 625
set ::grade_control_period 1250

# THRESHOLD SWAP
# Setup margin in ps of the swap at placement, global route and the routed
# ECO, and the cap on the SLVT share of all cells in percent. The estimates
# before routing read faster than the extracted wires, hence the wider margins.
set ::grade_swap_margin(place) 20
set ::grade_swap_margin(route) 10
set ::grade_swap_margin(eco) 3
set ::grade_swap_cap 20

# FLOORPLAN
# The outline is the 1.4 GHz grade's, sized at 63% utilization. The netlist
# synthesized at 625 ps fills 64.0% of its core at the floorplan.
set ::grade_start_utilization 64.0

# SPARE CELLS
# At 625 ps a metal-only change through the control decode has no time for
# weak spares on long wires, so every logic spare is a SLVT cell of x1 drive
# or more.
set ::grade_spare_gates {
  NAND2x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL
  NAND3x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OAI21x1_ASAP7_75t_SL AOI22x1_ASAP7_75t_SL
  AO22x2_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
}
set ::grade_control_gates {AO22x2_ASAP7_75t_SL}
