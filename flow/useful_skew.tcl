# Useful skew after the clock tree, a step of both revisions' tree stages.
# The registers are found by query from this revision's own timing after its tree: a register whose data
# pin misses setup by up to skew_capture_slack, while every path that it launches keeps skew_launch_slack
# or more, gets one buffer of skew_buffer_cell between its leaf net and its clock pin, shared by the
# registers of one leaf. Port registers keep the tree's arrival, from which the port budgets count, and a
# register is left alone where the hold at its data pin would fall under skew_hold_slack. A second round
# buffers again the registers that still miss and still have launch slack. Each round is reported.

proc skew_pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# instances of registers that a port reaches or that reach a port, in the main mode
proc skew_port_registers {} {
  set found {}
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
      dict set found [get_full_name $inst] 1
    }
  }
  dict unset found {}
  return $found
}

proc useful_skew {} {
  global skew_buffer_cell skew_capture_slack skew_launch_slack skew_hold_slack skew_rounds
  set held [skew_port_registers]
  set clock_pins {}
  foreach pin [all_registers -rise_clock [get_clocks sclk] -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  puts [format "useful skew: %d sclk registers, %d of them at ports" [dict size $clock_pins] [dict size $held]]
  set total 0
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $skew_capture_slack -sort_by_slack]
    set leaves {}
    set misses 0
    set at_port 0
    set no_launch 0
    set no_hold 0
    set seen {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin lib_pin_name] ne "D"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name] || ![dict exists $clock_pins $name]} continue
      dict set seen $name 1
      incr misses
      if {[dict exists $held $name]} {
        incr at_port
        continue
      }
      set capture [skew_pin_slack $pin max]
      set launch 1e30
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set launch [expr {min($launch, [skew_pin_slack $out max])}]
      }
      if {$launch < $skew_launch_slack} {
        incr no_launch
        continue
      }
      if {[skew_pin_slack $pin min] < $skew_hold_slack} {
        incr no_hold
        continue
      }
      set clock_pin [dict get $clock_pins $name]
      set leaf [get_full_name [get_nets -of_objects $clock_pin]]
      dict lappend leaves $leaf $clock_pin
    }
    set moved 0
    dict for {leaf pins} $leaves {
      insert_buffer -buffer_cell $skew_buffer_cell -load_pins $pins -buffer_name skew_${round}_buffer -net_name skew_${round}_net
      incr moved [llength $pins]
    }
    puts [format "useful skew round %d: %d registers miss by up to %.3f ns; %d at ports, %d without launch slack, %d without hold slack; %d registers on %d leaves get a %s" \
      $round $misses $skew_capture_slack $at_port $no_launch $no_hold $moved [dict size $leaves] $skew_buffer_cell]
    incr total $moved
    if {$moved == 0} break
    estimate_parasitics -placement
  }
  puts "useful skew: $total register clock pins moved later"
}
