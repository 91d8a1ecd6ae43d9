# the tree builder's own option for the slew aim at register clock pins
proc tree_tool_options {sink_slew} {
  list -max_slew $sink_slew
}
