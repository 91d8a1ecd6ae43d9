# the tree builder's own option for the slew aim at register clock pins
proc tree_tool_options {sink_slew} {
  list -max_slew $sink_slew
}

# the tree builder's own bound on all skew, below which it builds no skew on purpose
proc tree_skew_options {max_skew} {
  list -max_skew $max_skew
}
