source flow/narrow/load.tcl

set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design

# the beam input registers, held through global placement, may move in legalization
foreach inst [$block getInsts] {
  if {[string match u_beam_in.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
check_placement -verbose

save_stage
