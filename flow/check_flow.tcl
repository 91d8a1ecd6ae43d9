source flow/settings.tcl
set_thread_count $thread_count

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# a query of the constraints that finds nothing is a fault
namespace eval ::matched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::matched::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::matched::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# ports that a set_max_delay bounds need no port delay
set bounded_ports {}
rename ::set_max_delay ::matched::set_max_delay
proc ::set_max_delay {args} {
  foreach flag {-from -to} {
    set at [lsearch -exact $args $flag]
    if {$at < 0} continue
    foreach object [lindex $args $at+1] {
      if {![catch {get_full_name $object} name]} {
        lappend ::bounded_ports $name
      }
    }
  }
  ::matched::set_max_delay {*}$args
}

set mode_sdc $::env(MODE_SDC)
read_sdc $mode_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# an unused spare register keeps its clock pin on a tie
proc tied_spare_clock {name} {
  global block
  if {![regexp {^(spare_[^/]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# unconstrained ports and endpoints, loops and clocks
set report $flow_dir/check_setup.[file rootname [file tail $mode_sdc]].txt
check_setup -verbose > $report
set stream [open $report]
set kind ""
set spare_clocks 0
foreach line [split [read $stream] "\n"] {
  if {[string match "Warning:*" $line]} {
    set kind $line
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*missing set_*_delay*" $kind] && $name in $bounded_ports} continue
  if {[string match "*unclocked register*" $kind] && [tied_spare_clock $name]} {
    incr spare_clocks
    continue
  }
  fail "$mode_sdc: $kind $name"
}
close $stream
puts "$mode_sdc: $spare_clocks unused spare registers with their clock on a tie"

# supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_pins
      if {$open_pins <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$open_pins > 20} {
  fail "$open_pins supply pins are off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

# scan enable tree, of buffers and inverter pairs
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set waiting [list [list $scan_enable 0]]
set reached 0
set widest 0
while {[llength $waiting]} {
  set waiting [lassign $waiting item]
  lassign $item net inverted
  set loads [lmap pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set pin
  }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach pin $loads {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend waiting [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend waiting [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[[$pin getMTerm] getName] eq "SCE" && !$inverted} {
      incr reached
    } else {
      fail "$scan_enable_port reaches [$inst getName]/[[$pin getMTerm] getName] past its buffer tree"
    }
  }
}
# an unused spare register keeps its scan enable on a tie, with its clock
set enables 0
set spare_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} continue
  if {[tied_spare_clock "[$inst getName]/CLK"]} {
    incr spare_enables
  } else {
    incr enables
  }
}
puts "scan enable tree: $reached of $enables enable pins, widest fanout $widest; $spare_enables unused spares left out"
if {$reached != $enables} {
  fail "$scan_enable_port reaches $reached of $enables scan enable pins"
}
if {$widest > 8} {
  fail "$scan_enable_port tree has a fanout of $widest"
}

if {$failures} {
  puts "check_flow: $failures faults with $mode_sdc"
  exit 1
}
puts "check_flow: clean with $mode_sdc"
