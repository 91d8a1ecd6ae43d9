source flow/load.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

# loads and slews with margin
# a net that the route stage leaves just within its limit can break it at the sign-off, which also sees
# the wire resistance of long nets that the extracted slew misses (a buf_1
# driving a 2,708 um detour round the corner-turn column read 0.31 ns here and 2.56 ns there, against
# 2.507 ns, in R16), so nets over 1 mm are buffered and the hold that these buffers take is repaired
set eco_margin 12
set eco_wire_length 1000
set_routing_layers -signal $route_layers
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

proc repair_routed {args} {
  global eco_margin routed_setup_margin routed_hold_margin setup_repair_options signal_layers report_dir
  read_extracted
  read_modes
  global_route -start_incremental
  repair_design -cap_margin $eco_margin -slew_margin $eco_margin {*}$args
  repair_timing -setup -setup_margin $routed_setup_margin {*}$setup_repair_options
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/eco_drc.rpt -verbose 1
}
# mean sclk and hclk arrival brought up to their targets in the base, which the narrowed revision
# then matches its own to; either narrowed tree can come out later than the base's
source flow/latency.tcl
read_extracted
read_modes
global_route -start_incremental
set pads [pad_clock sclk $sclk_arrival_target]
incr pads [pad_clock hclk $hclk_arrival_target]
if {$pads} {
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/latency_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}

repair_routed -max_wire_length $eco_wire_length

# the buffers of the first round are sized on estimated wires, so their routed loads are checked once
# more (one of them drove 317 fF at the sign-off of the narrowed revision in R16, against 300 fF)
repair_routed
check_antennas -report_file $report_dir/eco_antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# mean clock arrivals at the slow corner, to which the narrowed revision's are brought
read_extracted
read_modes
set handle [open $report_dir/clock_arrival.txt w]
foreach clock {sclk hclk} {
  puts $handle [format "$clock ${main_mode}_slow %.6f" [mean_clock_arrival $clock ${main_mode}_slow]]
}
close $handle

save_stage
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
