source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# slew, capacitance and fanout ahead of the tree
repair_design

# trees for sclk, through both clock gates to their registers and macros, and for hclk
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance

# port budgets move to the tree's mean arrival, whose reference pins are picked on timed wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

save_stage
