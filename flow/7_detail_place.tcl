source flow/load.tcl

set_routing_layers -signal $signal_layers
detailed_placement
check_placement -verbose

save_stage
