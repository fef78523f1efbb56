# CLOCK TREE
# Without a skew bound the tree builder spends skew on data paths.
proc clock_tree_options {skew_bound} {
  return [list -max_skew $skew_bound]
}

# HOLD REPAIR
# By default the repair also pads ends that meet the margin narrowly.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# REPAIR ON EXTRACTED PARASITICS
# Repairs, routes and extracts again in rounds, and undoes a round that loses.
proc repair_extracted {hold_margin slew_margin route_options extraction_options} {
  repair_routed_timing -hold_margin $hold_margin -rounds 2 \
    -design_args [list -slew_margin $slew_margin] -hold_args [hold_repair_options] \
    -extract_args $extraction_options -route_args $route_options
}
