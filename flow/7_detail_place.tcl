source flow/load.tcl

set_routing_layers -signal $signal_layers

# the scan chains add a wire to every register output, so slew, capacitance and fanout are repaired again
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

save_stage
