# Useful skew after the clock tree, a step of both revisions' tree stages.
# The registers are found by query from this revision's own timing after its tree: a register whose data
# pin misses setup by up to skew_capture_slack, while every path that it launches keeps skew_launch_slack
# or more, gets one buffer of skew_buffer_cell between its leaf net and its clock pin, shared by the
# registers of one leaf. Port registers keep the tree's arrival, from which the port budgets count, and a
# register is left alone where the hold at its data pin would fall under skew_hold_slack. A second round
# buffers again the registers that still miss and still have launch slack. Each round is reported.
# The enable pin of a clock gate counts as an endpoint too: a gate whose enable misses moves later with
# every register behind it, so the launch and hold slack of all of them decide.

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
  # the scan outputs carry only a bound outside shift, so the last register of a chain is no port register
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
      dict set found [get_full_name $inst] 1
    }
  }
  dict unset found {}
  return $found
}

# the registers and macros that a clock gate drives through its tree
proc skew_gated_sinks {gate} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $inst
      } elseif {[regexp {^sg13g2_(buf|inv)} [get_property $inst ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
  return $sinks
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
    set gate_misses 0
    set gates_moved 0
    set seen {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[get_property $pin lib_pin_name] eq "GATE" && [get_property $inst ref_name] eq $::env(CLOCK_GATE_CELL)} {
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        incr misses
        incr gate_misses
        set launch 1e30
        set hold [skew_pin_slack $pin min]
        foreach sink [skew_gated_sinks $name] {
          if {[dict exists $held [get_full_name $sink]]} {
            set launch -1e30
            break
          }
          foreach out [get_pins -of_objects $sink -filter "direction == output"] {
            set launch [expr {min($launch, [skew_pin_slack $out max])}]
          }
          foreach data [get_pins -of_objects $sink -filter "direction == input"] {
            if {[get_property $data lib_pin_name] ni {D A_DIN A_ADDR}} continue
            set hold [expr {min($hold, [skew_pin_slack $data min])}]
          }
        }
        if {$launch < $skew_launch_slack} {
          incr no_launch
          continue
        }
        if {$hold < $skew_hold_slack} {
          incr no_hold
          continue
        }
        set clock_pin [get_pins $name/CLK]
        dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        incr gates_moved
        continue
      }
      if {[get_property $pin lib_pin_name] ne "D"} continue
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
    puts [format "useful skew round %d: %d registers and clock gate enables miss by up to %.3f ns (%d enables); %d at ports, %d without launch slack, %d without hold slack; %d clock pins (%d of gates) on %d leaves get a %s" \
      $round $misses $skew_capture_slack $gate_misses $at_port $no_launch $no_hold $moved $gates_moved [dict size $leaves] $skew_buffer_cell]
    incr total $moved
    if {$moved == 0} break
    estimate_parasitics -placement
  }
  puts "useful skew: $total register clock pins moved later"
}
