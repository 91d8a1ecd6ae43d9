source flow/narrow/load.tcl

set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

save_stage
