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
