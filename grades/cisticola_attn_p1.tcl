# ONE-PIPE DERIVATIVE (RELEASE 3.0)
# Every setting in which the macro cisticola_attn_p1 differs from the 1.4 GHz
# grade of cisticola_attn. GRADE_FILE names this file to the constraints and
# to every stage of the flow.

# Core and control clock periods in ps.
set ::grade_core_period 714
set ::grade_control_period 1428

# FLOORPLAN
# Die width in um, sized for this netlist's synthesized cells and macros at
# 63% of the core, on the site grid. The height is 1.5 times the width.
set ::grade_die_width 139.212
set ::grade_start_utilization 63.0

# SPARE CELLS
# The control registers reach from the AXI4-Lite pins below the north row to
# the bias staging registers beside the bias macro on the south edge, so eight
# control groups keep every one of them within the plan's reach.
set ::grade_control_groups 8

# ARRAY
# The chip abuts eight one-pipe instances west to east, one head each.
set ::grade_array_instances 8

# TIMING MODELS
# The models are written with scan_mode free and the reset bypass arc cut, as
# the views hook explains, since with scan_mode held they miss full timing by
# 7.4 ps at SS on the AXI4-Lite ready outputs.
set ::grade_model_scan_mode_free 1
