source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# a buffer at every port that switches in some mode; buffer_ports leaves out the inputs that the
# main mode holds by case analysis, although the scan inputs and enables switch in shift
buffer_ports
foreach port [get_ports $held_inputs] {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -buffer_name port_buffer -net_name port_net
}

# slew, capacitance and fanout ahead of the tree
repair_design

# trees for sclk, through both clock gates to their registers and macros, and for hclk
source $::env(PNR_TREE_OPTIONS)
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  {*}[tree_tool_options $cts_sink_slew]

# every clock gate gets a tree behind it
source flow/gate_buffers.tcl
buffer_gated_registers

# port budgets move to the tree's mean arrival, whose reference pins are picked on timed wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# useful skew ahead of setup repair, found from this revision's own timing after its tree
source flow/useful_skew.tcl
useful_skew
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

save_stage
