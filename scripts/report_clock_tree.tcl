# Structure of the clock trees of a database: tree cells by branch and level with their sizes,
# fanouts and clock wire, the clock gates against the registers they clock, and the hold and tie
# cells by the pins that they serve. It reads the database alone (no timing); latency and skew
# come from scripts/check_clocks.tcl.
#
# CHECK_DB       the database
# CLOCK_REPORT   the report file to write
# CLOCK_PORTS    the clock ports to follow (default: sclk hclk)
source flow/settings.tcl

set database $::env(CHECK_DB)
set report_file $::env(CLOCK_REPORT)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {sclk hclk}}]
set clock_gate_master $::env(CLOCK_GATE_CELL)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global units
  expr {$value / double($units)}
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc signal_pins {inst direction} {
  lmap pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
    set pin
  }
}

# wire of a net: routed length where it is routed, else the half perimeter of its pins
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [um [$wire getLength]]
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] ok x y
    if {!$ok} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a walk of the clock network from each port. A tree cell is a buffer or inverter on a clock net;
# its level counts the tree cells from its root (the port or a clock gate) down to it, itself included.
# Each tree cell gets the kinds of sink below it: free registers, registers behind a gate, macros.
array set cell_level {}
array set cell_root {}
array set cell_port {}
array set cell_kinds {}
array set cell_fanout {}
array set cell_wire {}
array set gate_port {}
array set gate_level {}
array set sink_count {}
set gates {}
set clock_nets 0
set undecided 0

proc walk {net root level port} {
  global cell_level cell_root cell_port cell_kinds cell_fanout cell_wire gate_port gate_level gates clock_gate_master sink_count undecided clock_nets
  incr clock_nets
  set kinds {}
  set fanout 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    incr fanout
    if {[$master getName] eq $clock_gate_master && [[$pin getMTerm] getName] eq "CLK"} {
      set name [$inst getName]
      lappend gates $name
      set gate_port($name) $port
      set gate_level($name) $level
      set output [[lindex [signal_pins $inst output] 0] getNet]
      walk $output $name 0 $port
      lappend kinds "gate"
    } elseif {[$master isBlock]} {
      lappend kinds "macro"
      incr sink_count($port,$root,macro)
    } elseif {[$master isSequential]} {
      lappend kinds "register"
      incr sink_count($port,$root,register)
    } elseif {[is_repeater $master] && [llength [signal_pins $inst input]] == 1} {
      set name [$inst getName]
      set cell_level($name) [expr {$level + 1}]
      set cell_root($name) $root
      set cell_port($name) $port
      set output [[lindex [signal_pins $inst output] 0] getNet]
      lappend kinds {*}[walk $output $root [expr {$level + 1}] $port]
    } else {
      incr undecided
      fail "clock net [$net getName] reaches [$inst getName] ([$master getName]), which is no tree cell, register, macro or clock gate"
    }
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [[$pin getInst] getName]
    }
  }
  if {$driver ne "" && [info exists cell_level($driver)]} {
    set cell_fanout($driver) $fanout
    set cell_wire($driver) [net_wire $net]
    set cell_kinds($driver) [lsort -unique $kinds]
  }
  return [lsort -unique $kinds]
}

set root_wire {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
    continue
  }
  set net [$bterm getNet]
  walk $net $port 0 $port
  dict set root_wire $port [net_wire $net]
}
foreach gate $gates {
  set inst [$block findInst $gate]
  set output [[lindex [signal_pins $inst output] 0] getNet]
  dict set root_wire $gate [net_wire $output]
}

# a tree cell's branch: below a gate, that gate; above the gates, the sinks that it serves
proc branch_of {cell} {
  global cell_root cell_kinds clock_ports
  set root $cell_root($cell)
  if {$root ni $clock_ports} {
    return $root
  }
  set kinds $cell_kinds($cell)
  if {[llength $kinds] > 1 || "gate" in $kinds} {
    return "$root trunk"
  }
  return "$root $kinds"
}

set lines {}
lappend lines "clock tree structure of $database"
lappend lines "levels count tree cells (buffers, inverters) from the root, a clock port or a clock gate; wire is routed length, else half perimeter"
lappend lines "branch: below a gate, the gate; above the gates, trunk (cells that serve a gate and more), register (free registers alone), macro (macros alone)"
lappend lines ""

# cells by master
array set master_count {}
foreach cell [array names cell_level] {
  set master [[[$block findInst $cell] getMaster] getName]
  incr master_count($cell_port($cell),$master)
}
foreach port $clock_ports {
  set total 0
  set parts {}
  foreach key [lsort [array names master_count "$port,*"]] {
    set master [lindex [split $key ,] 1]
    lappend parts "$master $master_count($key)"
    incr total $master_count($key)
  }
  lappend lines "$port: $total tree cells: [join $parts {, }]"
}
lappend lines ""

# branch by level
lappend lines [format "%-34s %5s %6s %8s %9s  %s" branch level cells fanout "wire um" "cells by size"]
set branches [lsort -unique [lmap cell [array names cell_level] { branch_of $cell }]]
array set branch_cells {}
array set branch_wire {}
foreach branch $branches {
  set by_level {}
  foreach cell [array names cell_level] {
    if {[branch_of $cell] ne $branch} continue
    dict lappend by_level $cell_level($cell) $cell
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set cells [dict get $by_level $level]
    set fanout 0
    set wire 0.0
    array unset sizes
    array set sizes {}
    foreach cell $cells {
      incr fanout $cell_fanout($cell)
      set wire [expr {$wire + $cell_wire($cell)}]
      set master [[[$block findInst $cell] getMaster] getName]
      regsub {^sg13g2_} $master {} master
      incr sizes($master)
    }
    set size_text [join [lmap master [lsort [array names sizes]] { list $master $sizes($master) }] ", "]
    lappend lines [format "%-34s %5d %6d %8.2f %9.0f  %s" $branch $level [llength $cells] [expr {double($fanout) / [llength $cells]}] $wire $size_text]
    incr branch_cells($branch) [llength $cells]
    set branch_wire($branch) [expr {([info exists branch_wire($branch)] ? $branch_wire($branch) : 0.0) + $wire}]
  }
}
lappend lines ""
lappend lines [format "%-34s %6s %9s %6s" branch cells "wire um" levels]
foreach branch $branches {
  set levels [lsort -integer -unique [lmap cell [array names cell_level] { if {[branch_of $cell] ne $branch} continue; set cell_level($cell) }]]
  lappend lines [format "%-34s %6d %9.0f %6s" $branch $branch_cells($branch) $branch_wire($branch) "[lindex $levels 0]-[lindex $levels end]"]
}
dict for {root wire} $root_wire {
  lappend lines [format "root net of %-22s %16.0f um" $root $wire]
}

# leaves: tree cells that drive sinks
set leaf_fanouts {}
set leaf_count 0
foreach cell [array names cell_level] {
  if {[llength [lsearch -all -inline -not $cell_kinds($cell) {}]] == 0} continue
  set inst [$block findInst $cell]
  set output [[lindex [signal_pins $inst output] 0] getNet]
  set sinks 0
  set repeaters 0
  foreach pin [$output getITerms] {
    if {![$pin isInputSignal]} continue
    if {[info exists cell_level([[$pin getInst] getName])]} {
      incr repeaters
    } else {
      incr sinks
    }
  }
  if {$sinks && !$repeaters} {
    incr leaf_count
    lappend leaf_fanouts $sinks
  }
}
array set histogram {}
foreach fanout $leaf_fanouts {
  incr histogram($fanout)
}
set total 0
foreach fanout $leaf_fanouts {
  incr total $fanout
}
lappend lines ""
if {$leaf_count} {
  lappend lines [format "leaf cells (driving sinks alone): %d, mean fanout %.2f, fanouts %s" $leaf_count [expr {double($total) / $leaf_count}] \
    [join [lmap fanout [lsort -integer [array names histogram]] { format "%d:%d" $fanout $histogram($fanout) }] " "]]
}

# clock gates against their registers
set gate_distances {}
set gate_sinks {}
set summary {}
lappend lines ""
lappend lines "clock gates: place, level below the port, registers and their centroid and extent"
foreach gate $gates {
  set inst [$block findInst $gate]
  lassign [center $inst] gx gy
  set xs {}
  set ys {}
  foreach cell [array names cell_root] {
    if {$cell_root($cell) ne $gate} continue
    set output [[lindex [signal_pins [$block findInst $cell] output] 0] getNet]
    foreach pin [$output getITerms] {
      if {![$pin isInputSignal]} continue
      set sink [$pin getInst]
      if {![[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock]} continue
      lassign [center $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {!$count} {
    fail "clock gate $gate clocks nothing through a tree"
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
  lappend gate_distances $distance
  lappend gate_sinks $count
  lappend lines [format "  %s at (%.0f, %.0f) um, level %d below %s; %d sinks, centroid (%.0f, %.0f) um, %.0f um from the gate, extent x %.0f-%.0f y %.0f-%.0f um" \
    $gate $gx $gy $gate_level($gate) $gate_port($gate) $count $cx $cy $distance \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# gates in sum: distance to their sinks' centroid, and tree levels behind gates against free branches
if {[llength $gate_distances]} {
  set sorted [lsort -real $gate_distances]
  set count [llength $sorted]
  lappend summary [format "clock gates with a tree: %d, %d sinks; distance from gate to sink centroid: median %.0f um, 90th percentile %.0f um, largest %.0f um" \
    $count [tcl::mathop::+ {*}$gate_sinks] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end]]
}
foreach kind {gated free} {
  set levels {}
  foreach cell [array names cell_level] {
    set gated [expr {$cell_root($cell) ni $clock_ports}]
    if {($kind eq "gated") != $gated} continue
    if {![llength [lsearch -all -inline -not $cell_kinds($cell) gate]]} continue
    if {[llength $cell_kinds($cell)] == 1 && $cell_kinds($cell) eq "gate"} continue
    dict incr levels $cell_level($cell)
  }
  if {[dict size $levels]} {
    lappend summary [format "%s branches: tree cells by level from their root: %s" $kind \
      [join [lmap level [lsort -integer [dict keys $levels]] { format "%d:%d" $level [dict get $levels $level] }] " "]]
  }
}
set lines [linsert $lines 4 {*}$summary ""]

# sinks by root
lappend lines ""
foreach key [lsort [array names sink_count]] {
  lassign [split $key ,] port root kind
  lappend lines [format "  sinks of %s through %s: %d %ss" $port $root $sink_count($key) $kind]
}

# the pins that a cell's output reaches through buffers and inverters
set repeaters_walked 0
proc served_pins {inst} {
  global repeaters_walked
  set repeaters_walked 0
  set pins {}
  set nets [lmap pin [signal_pins $inst output] { $pin getNet }]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      set master [$load getMaster]
      if {[is_repeater $master] && [regexp {^(hold|rebuffer|fanout|split|wire|max_cap|max_length|place)} [$load getName]]} {
        lappend nets {*}[lmap out [signal_pins $load output] { $out getNet }]
        incr repeaters_walked
      } else {
        lappend pins [list $load [[$pin getMTerm] getName]]
      }
    }
  }
  return $pins
}

# the kind of pin that a hold or tie cell serves
proc pin_class {load pin_name} {
  if {$load eq "port"} {
    return "output port"
  }
  set master [$load getMaster]
  if {[$master isBlock]} {
    regsub {\[.*$} $pin_name {} base
    regsub {^[AB]_} $base {} base
    switch -regexp -- $base {
      {^ADDR$} { return "SRAM address" }
      {^DIN$} { return "SRAM write data" }
      {^(MEN|WEN|REN|BM)$} { return "SRAM enable or mask" }
      {^DLY$} { return "SRAM delay select" }
      {^(BIST|TP)} { return "SRAM test pin" }
      default { return "SRAM $base" }
    }
  }
  if {[$master isSequential]} {
    switch -- $pin_name {
      D { return "register data" }
      SCD { return "register scan data" }
      SCE { return "register scan enable" }
      RESET_B { return "register reset" }
      default { return "register $pin_name" }
    }
  }
  if {[$master getName] eq $::clock_gate_master} {
    return "clock gate $pin_name"
  }
  return "logic input"
}

set hold_pins {}
set hold_cells {}
set tie_pins {}
set tie_cells {}
set tie_repeaters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name]} {
    dict incr hold_cells $master
    foreach served [served_pins $inst] {
      dict incr hold_pins [pin_class {*}$served]
    }
  } elseif {[regexp {^sg13g2_tie(lo|hi)$} $master -> level]} {
    set served_list [served_pins $inst]
    set kinds [lsort -unique [lmap served $served_list { pin_class {*}$served }]]
    dict incr tie_cells "$master: [join $kinds { and }]"
    dict incr tie_repeaters "$master: [join $kinds { and }]" $repeaters_walked
    foreach served $served_list {
      dict incr tie_pins "$master [pin_class {*}$served]"
    }
  }
}
lappend lines ""
set total 0
dict for {master count} $hold_cells {
  incr total $count
}
lappend lines "hold cells (named hold by repair): $total: [join [lmap {master count} $hold_cells { list $master $count }] {, }]"
dict for {class count} [lsort -stride 2 -index 0 $hold_pins] {
  lappend lines [format "  %6d %s pins behind hold cells" $count $class]
}
set total 0
dict for {kind count} $tie_cells {
  incr total $count
}
lappend lines "tie cells: $total"
dict for {kind count} [lsort -stride 2 -index 0 $tie_cells] {
  lappend lines [format "  %6d %s, %d buffers behind them" $count $kind [dict get $tie_repeaters $kind]]
}
dict for {class count} [lsort -stride 2 -index 0 $tie_pins] {
  lappend lines [format "  %6d %s pins tied" $count $class]
}
lappend lines ""
lappend lines "clock nets walked: $clock_nets"

if {![array size cell_level]} {
  fail "no tree cell on the clocks $clock_ports"
}

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
if {$failures} {
  puts $report "report_clock_tree: $failures faults"
}
close $report
if {$failures} {
  error "report_clock_tree: $failures faults"
}
puts "report_clock_tree: wrote $report_file"
