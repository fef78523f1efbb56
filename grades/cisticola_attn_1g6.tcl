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
