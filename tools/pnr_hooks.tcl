# Options that only laypnr takes. The flow asks for them through these
# procedures, so it runs unchanged on a tool that lacks them.

# Skew and slew bounds of the tree builder, in ps
proc tool_tree_options {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# Setup repair only on the cells of failing paths
proc tool_setup_repair_options {} {
  return [list -few_cells]
}

# Hold repair only on the ends that miss the margin
proc tool_hold_repair_options {} {
  return [list -hold_missed_only]
}

# Repairs keep to the limits of the libraries and constraints, with no
# buffers against switching neighbours
proc tool_repair_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Routing layers, as a range such as M6 or M4-M7, that the given nets keep to
proc tool_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Opens and dangling wires, by metal alone; returns the count
proc tool_wiring_faults {} {
  return [check_wiring]
}
