source flow/load.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

proc route_in_detail {} {
  global signal_layers report_dir
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/route_drc.rpt -verbose 1
}

# global route
set_routing_layers -signal $route_layers
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_report_file $report_dir/congestion.rpt

# repair on the routes' wires, then route the changed nets again
# the constraints are read again so that the port budgets' reference pins are picked on these wires
estimate_parasitics -global_routing
read_modes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# detailed route
route_in_detail

# slew, load and hold on extracted wires
# the global routes misjudge some nets, such as port nets by about 0.2 ns in hold's favour and
# detours round the SRAM column, so these are repaired once more on the routed wires and the new
# cells are routed
read_extracted
read_modes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
route_in_detail
check_antennas -report_file $report_dir/antenna.rpt

save_stage
