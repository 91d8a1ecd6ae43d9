source flow/narrow/load.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

set_routing_layers -signal $route_layers
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# loads and slews with margin
# a net that the route stage leaves just within its limit can break it at the sign-off (a 1,500 um
# detour round corner-turn bank 4 read 290 fF here and 317 fF at sign-off, against 300 fF, in R16)
set eco_margin 12
# the extracted slew misses the wire resistance of long nets, which the sign-off sees (a buf_1
# driving a 2,708 um net of the base read 0.31 ns here and 2.56 ns there, in R16), so nets over 1 mm are buffered
# and the hold that these buffers take is repaired
set eco_wire_length 1000

# mean sclk and hclk arrival brought to the base's
# the chip takes either revision with one clock budget, so a narrowed tree that reaches its registers
# earlier than the base's gets buffers ahead of its root
source flow/latency.tcl
set base_arrivals {}
set handle [open $::env(BASE_ARRIVAL)]
while {[gets $handle line] >= 0} {
  dict set base_arrivals [lindex $line 0] [lindex $line 2]
}
close $handle
read_extracted
read_modes
set pads 0
global_route -start_incremental
foreach clock {sclk hclk} {
  if {![dict exists $base_arrivals $clock]} {
    error "latency: $::env(BASE_ARRIVAL) holds no $clock arrival"
  }
  incr pads [pad_clock $clock [dict get $base_arrivals $clock]]
}
if {$pads} {
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/latency_drc.rpt -verbose 1
} else {
  global_route -end_incremental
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
repair_routed -max_wire_length $eco_wire_length

# the buffers of the first round are sized on estimated wires, so their routed loads are checked once
# more (one of them drove 317 fF at the sign-off of the narrowed revision in R16, against 300 fF)
repair_routed
check_antennas -report_file $report_dir/eco_antenna.rpt

save_stage
