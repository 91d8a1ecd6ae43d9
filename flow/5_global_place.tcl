source flow/load.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed

# slew, capacitance and fanout repair on estimated wires
estimate_parasitics -placement
repair_design

save_stage
