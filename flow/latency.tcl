# buffers ahead of a clock's root bring its mean arrival at the slow corner up to a target; a tree
# that is already later stays as it is. Call between global_route -start_incremental and -end_incremental.
proc mean_arrival {clock} {
  global main_mode
  mean_clock_arrival $clock ${main_mode}_slow
}

proc pad_clock {clock target} {
  global latency_tolerance latency_pads_most latency_pad_cells
  set arrival [mean_arrival $clock]
  puts [format "latency: mean %s arrival %.4f ns, the target %.4f ns" $clock $arrival $target]
  set added 0
  while {$target - $arrival > $latency_tolerance && $added < $latency_pads_most} {
    set root [get_nets -of_objects [get_ports $clock]]
    set pad [insert_buffer -buffer_cell [lindex $latency_pad_cells 0] -net $root \
      -buffer_name latency_pad -net_name latency_net]
    set best {}
    foreach cell $latency_pad_cells {
      replace_cell $pad $cell
      set trial [mean_arrival $clock]
      if {![llength $best] || abs($target - $trial) < abs($target - [lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    lassign $best cell trial
    if {abs($target - $trial) >= abs($target - $arrival)} {
      remove_buffers [list [get_full_name $pad]]
      break
    }
    set arrival $trial
    replace_cell $pad $cell
    incr added
    puts [format "latency: %s of %s ahead of the %s root, mean arrival %.4f ns" [get_full_name $pad] $cell $clock $arrival]
  }
  puts [format "latency: %d buffers ahead of the %s root, %.4f ns from the target" $added $clock [expr {$arrival - $target}]]
  return $added
}
