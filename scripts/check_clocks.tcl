source flow/settings.tcl
set_thread_count $thread_count

set corners {slow fast}
set clock_gate_master $::env(CLOCK_GATE_CELL)
set database $::env(CHECK_DB)
set report_file $::env(CLOCK_REPORT)

define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $database
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# the tree's own delays are reported, so the derates of the constraints are taken off
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walks from a clock pin to its port, noting the first clock gate on the way and the
# number of buffers and inverters between the pin and its root (that gate, else the port)
proc trace_clock {iterm} {
  global clock_gate_master
  set gate ""
  set levels 0
  set root_levels ""
  for {set step 0} {$step < 256} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$root_levels eq ""} {
          set root_levels $levels
        }
        return [list [$bterm getName] $gate $root_levels]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      if {$gate eq ""} {
        set gate [$inst getName]
        set root_levels $levels
      }
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      incr levels
      set iterm [lindex $inputs 0]
    } else {
      break
    }
  }
  return [list "" $gate $levels]
}

# clock sinks by branch: registers and macros, the clock gates themselves left out
array set sinks {}
array set shallowest {}
array set deepest {}
set unclocked 0
set spares_tied 0
foreach pin [get_pins -hierarchical {*/CLK */A_CLK}] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    fail "no instance behind $name"
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] eq $clock_gate_master} continue
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  # an unused spare register keeps its clock on a tie, with no clock power
  if {[string match spare_* [$inst getName]]} {
    set net [[$inst findITerm [get_property $pin name]] getNet]
    set tied 0
    foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr spares_tied
      continue
    }
  }
  lassign [trace_clock [$inst findITerm [get_property $pin name]]] port gate levels
  if {$port eq ""} {
    incr unclocked
    continue
  }
  set branch [expr {$gate eq "" ? $port : "$port > $gate"}]
  lappend sinks($branch,$kind) $pin
  set unit [lindex [split [$inst getName] .] 0]
  if {[info exists level_sinks($branch,$levels,$unit)]} {
    incr level_sinks($branch,$levels,$unit)
  } else {
    set level_sinks($branch,$levels,$unit) 1
  }
  set shallowest($branch) [expr {[info exists shallowest($branch)] ? min($shallowest($branch), $levels) : $levels}]
  set deepest($branch) [expr {[info exists deepest($branch)] ? max($deepest($branch), $levels) : $levels}]
}
puts "spare registers with their clock on a tie: $spares_tied"
if {$unclocked} {
  fail "$unclocked register or macro clock pins reach no clock port"
}

# rising-edge arrival of the pin's own clock, late value
proc insertion_delay {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

proc summary {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set sorted [lsort -real $values]
  list [llength $values] [format %.3f [lindex $sorted 0]] [format %.3f [expr {$total / [llength $values]}]] [format %.3f [lindex $sorted end]]
}

proc spread {values} {
  if {![llength $values]} {
    return -
  }
  format %.3f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set branches [lsort -unique [lmap key [array names sinks] { lindex [split $key ,] 0 }]]
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  if {[lsearch -exact $branches $clock] < 0 || ![info exists sinks($clock,register)]} {
    fail "clock $clock reaches no register outside a clock gate"
  }
}
foreach branch $branches {
  if {![info exists sinks($branch,register)]} {
    fail "clock branch $branch reaches no register"
  }
  if {$shallowest($branch) == 0} {
    fail "clock branch $branch has sinks on its root net, so no tree was built there"
  }
}

set lines {}
lappend lines "clock tree of $database, propagated clocks, parasitics $parasitics, no derates"
lappend lines "insertion delay and skew in ns, skew over every sink and over registers alone"
lappend lines "levels are the buffers and inverters between a sink and its port or clock gate"
lappend lines ""
lappend lines [format "%-34s %-5s %6s %6s %6s %6s  %6s %6s %6s %6s  %6s %6s  %s" \
  branch corner regs min mean max macros min mean max "skew" "regs" levels]
foreach corner $corners {
  foreach clock $clocks {
    set clock_delays {}
    foreach branch $branches {
      if {[lindex [split $branch " "] 0] ne $clock} continue
      set delays(register) {}
      set delays(macro) {}
      foreach kind {register macro} {
        if {![info exists sinks($branch,$kind)]} continue
        foreach pin $sinks($branch,$kind) {
          set delay [insertion_delay $pin $clock $corner]
          if {$delay eq ""} {
            fail "no $clock arrival at [get_full_name $pin] ($corner)"
            continue
          }
          lappend delays($kind) $delay
        }
      }
      # the SRAM read paths use the time by which the macros are clocked ahead of the registers
      if {[llength $delays(macro)] && [llength $delays(register)]} {
        lassign [summary $delays(register)] count register_min register_mean register_max
        lassign [summary $delays(macro)] count macro_min macro_mean macro_max
        if {$macro_max > $register_max} {
          fail "clock branch $branch ($corner): an SRAM clock pin at $macro_max ns, after the latest register at $register_max ns"
        }
        if {$macro_mean >= $register_min} {
          fail "clock branch $branch ($corner): SRAM clock pins at $macro_mean ns on average, not ahead of the earliest register at $register_min ns"
        }
      }
      set all [concat $delays(register) $delays(macro)]
      lappend clock_delays {*}$all
      lappend lines [format "%-34s %-5s %6s %6s %6s %6s  %6s %6s %6s %6s  %6s %6s  %s" $branch $corner \
        {*}[summary $delays(register)] {*}[summary $delays(macro)] [spread $all] [spread $delays(register)] \
        "$shallowest($branch)-$deepest($branch)"]
    }
    if {[llength $clock_delays]} {
      lappend lines [format "%-34s %-5s %62s" "$clock, every branch" $corner [spread $clock_delays]]
    }
  }
}

# structure: sinks at each depth, by the top-level unit that holds them
lappend lines ""
lappend lines "sinks by levels and unit"
foreach branch $branches {
  for {set level $shallowest($branch)} {$level <= $deepest($branch)} {incr level} {
    set units {}
    set count 0
    foreach key [array names level_sinks "$branch,$level,*"] {
      lappend units [list [lindex [split $key ,] 2] $level_sinks($key)]
      incr count $level_sinks($key)
    }
    if {!$count} continue
    set units [lsort -integer -decreasing -index 1 $units]
    lappend lines [format "%-34s %2d %6d  %s" $branch $level $count [join [lmap unit [lrange $units 0 3] { join $unit " " }] ", "]]
  }
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match {clkbuf*} [$inst getName]] || [string match {clkload*} [$inst getName]]} {
    incr clock_buffers
  }
}
lappend lines "clock tree buffers and loads named by the tree builder: $clock_buffers"

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
if {$failures} {
  puts $report "check_clocks: $failures faults"
}
close $report

if {$failures} {
  puts "check_clocks: $failures faults in $database"
  exit 1
}
puts "check_clocks: every clock of $database reaches its registers through a tree"
