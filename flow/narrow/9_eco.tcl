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

# mean sclk arrival brought to the base's
# the chip takes either revision with one clock budget, so the narrowed tree, which can reach its
# registers earlier than the base's, gets buffers ahead of its root; one that is later stays as it is
proc mean_arrival {} {
  global main_mode
  mean_clock_arrival sclk ${main_mode}_slow
}
set handle [open $::env(BASE_ARRIVAL)]
set base_arrival [lindex [read $handle] 2]
close $handle
read_extracted
read_modes
set arrival [mean_arrival]
puts [format "latency: mean sclk arrival %.4f ns, the base's %.4f ns" $arrival $base_arrival]
set pads {}
global_route -start_incremental
while {$base_arrival - $arrival > $latency_tolerance && [llength $pads] < $latency_pads_most} {
  set root [get_nets -of_objects [get_ports sclk]]
  set pad [insert_buffer -buffer_cell [lindex $latency_pad_cells 0] -net $root \
    -buffer_name latency_pad -net_name latency_net]
  set best {}
  foreach cell $latency_pad_cells {
    replace_cell $pad $cell
    set trial [mean_arrival]
    if {![llength $best] || abs($base_arrival - $trial) < abs($base_arrival - [lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  lassign $best cell trial
  if {abs($base_arrival - $trial) >= abs($base_arrival - $arrival)} {
    remove_buffers [list [get_full_name $pad]]
    break
  }
  set arrival $trial
  replace_cell $pad $cell
  lappend pads [list [get_full_name $pad] $cell]
  puts [format "latency: %s of %s ahead of the root, mean sclk arrival %.4f ns" [get_full_name $pad] $cell $arrival]
}
if {[llength $pads]} {
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/latency_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}
puts [format "latency: %d buffers ahead of the root, %.4f ns from the base's mean arrival" [llength $pads] [expr {$arrival - $base_arrival}]]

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
