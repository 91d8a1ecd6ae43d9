# late change in metal alone: the new cells of a netlist patch take the spares that scripts/eco_map.py
# chose for them, their nets are routed incrementally, and no cell is added, moved or removed
source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
# the kit's fanout limit
set max_fanout 8
file mkdir $out

proc stop {message} {
  puts "metal_eco: STOP $message"
  puts "metal_eco: the release database is left as it was, and nothing is written"
  exit 1
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  stop "no instance $name in [file tail $::env(ECO_START)]"
}

proc find_pin {reference} {
  set split [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
  set pin [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$pin eq "NULL"} {
    stop "no pin $reference"
  }
  return $pin
}

proc output_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# the net at the top of a buffer tree, and whether the net below it is inverted
proc tree_top {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $net $inverted]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

# a net of the same buffer tree and polarity as a named one, with room for one more load, whose
# nearest scan register on the same pin lies nearest the spare; a clock or reset leaf so taken keeps
# its slew and fanout, where the named register's own leaf may be far off and full
proc tree_net_near {named pin_name spare} {
  global max_fanout
  lassign [tree_top $named] top polarity
  set box [$spare getBBox]
  set best {}
  set waiting [list [list $top 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net inverted
    set nearest {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [list [$output getNet] [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]]
        }
      } elseif {[[$pin getMTerm] getName] eq $pin_name && [$inst findITerm SCD] ne "NULL"} {
        # a clock leaf must hold a register that the new one can join the chain ahead of
        if {$pin_name eq "CLK" && [[$inst findITerm SCD] getNet] eq [[$inst findITerm D] getNet]} continue
        set other [$inst getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {![llength $nearest] || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$inverted != $polarity || ![llength $nearest] || [loads_of $net] >= $max_fanout} continue
    if {![llength $best] || $nearest < [lindex $best 0]} {
      set best [list $nearest $net]
    }
  }
  if {![llength $best]} {
    stop "no net of the tree of [$named getName] has room for [$spare getName]/$pin_name"
  }
  return [lindex $best 1]
}

# patch and mapping
set new_nets {}
set cells {}
set moves {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  regsub {#.*} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    net { lappend new_nets [lindex $words 1] }
    cell { lappend cells [lrange $words 1 end] }
    move { lappend moves [lrange $words 1 end] }
    default { stop "cannot read '$line'" }
  }
}
close $handle
set mapping {}
set handle [open $::env(ECO_MAP)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name kind spare
  dict set mapping $name $spare
}
close $handle

# nets of the patch, resolved before any connection changes
set resolved {}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    stop "net $name exists already"
  }
}
proc net_of {name} {
  global block new_nets resolved
  if {[dict exists $resolved $name]} {
    return [dict get $resolved $name]
  }
  if {[string index $name 0] eq "@"} {
    set net [[find_pin [string range $name 1 end]] getNet]
    if {$net eq "NULL"} {
      stop "pin [string range $name 1 end] is on no net"
    }
  } elseif {$name in $new_nets} {
    set net [odb::dbNet_create $block $name]
  } else {
    stop "net $name is neither new nor a pin's"
  }
  dict set resolved $name $net
  return $net
}
foreach cell $cells {
  foreach word [lrange $cell 2 end] {
    net_of [lindex [split $word =] 1]
  }
}
foreach move $moves {
  find_pin [lindex $move 0]
  net_of [lindex $move 1]
}

# every net whose pins change is rerouted
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

set_routing_layers -signal $route_layers
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental

# new cells on their spares
set used {}
foreach cell $cells {
  set pins [lassign $cell name kind]
  if {![dict exists $mapping $name]} {
    stop "$name has no spare in $::env(ECO_MAP)"
  }
  set spare [find_inst [dict get $mapping $name]]
  if {![string match *_$kind* [$spare getName]]} {
    stop "[$spare getName] is no $kind spare"
  }
  $spare setDoNotTouch 0
  set given {}
  foreach word $pins {
    lassign [split $word =] pin_name net_name
    set pin [$spare findITerm $pin_name]
    if {$pin eq "NULL"} {
      stop "$name: [[$spare getMaster] getName] has no pin $pin_name"
    }
    set net [net_of $net_name]
    if {$kind eq "sdff" && $pin_name in {CLK RESET_B} && [string index $net_name 0] eq "@"} {
      set net [tree_net_near $net $pin_name $spare]
      puts "metal_eco: $name takes $pin_name from [$net getName], of the tree of [[net_of $net_name] getName]"
    }
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
    dict set given $pin_name 1
  }
  # a register joins the scan chain just ahead of the nearest register on its own clock net
  if {$kind eq "sdff"} {
    set clock [[$spare findITerm CLK] getNet]
    set box [$spare getBBox]
    set nearest {}
    foreach pin [$clock getITerms] {
      set inst [$pin getInst]
      if {$inst eq $spare || [[$pin getMTerm] getName] ne "CLK" || [$inst findITerm SCD] eq "NULL"} continue
      # a link that is also the register's data, as into a synchronizer's second stage, stays whole
      if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm D] getNet]} continue
      set other [$inst getBBox]
      set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    if {![llength $nearest]} {
      stop "$name: no scan register on clock net [$clock getName] to join the chain beside"
    }
    set follower [lindex $nearest 1]
    set link [[$follower findITerm SCD] getNet]
    set enable [tree_net_near [[$follower findITerm SCE] getNet] SCE $spare]
    foreach pin_name {SCD SCE} net [list $link $enable] {
      set pin [$spare findITerm $pin_name]
      touch [$pin getNet]
      $pin disconnect
      $pin connect $net
      touch $net
    }
    set output [[$spare findITerm Q] getNet]
    [$follower findITerm SCD] disconnect
    [$follower findITerm SCD] connect $output
    touch $output
    set source [driver_of $link]
    puts [format "metal_eco: %s joins the chain after %s and ahead of %s" [$spare getName] \
      [expr {$source eq "NULL" ? "a port" : [[$source getInst] getName]}] [$follower getName]]
    dict set given SCD 1
    dict set given SCE 1
  }
  foreach pin [$spare getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal] && ![dict exists $given [[$pin getMTerm] getName]]} {
      stop "$name: input [[$pin getMTerm] getName] of [$spare getName] is left on its tie"
    }
  }
  $spare setDoNotTouch 1
  dict set used $name [$spare getName]
  puts "metal_eco: $name on [$spare getName]"
}

# moved pins
foreach move $moves {
  lassign $move reference net_name
  set pin [find_pin $reference]
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$pin getNet]
  $pin disconnect
  $pin connect [net_of $net_name]
  touch [net_of $net_name]
  $inst setDoNotTouch $held
  puts "metal_eco: $reference moved to $net_name"
}

# no touched net may hold more loads than the kit's fanout limit
foreach net [dict values $touched] {
  if {[loads_of $net] > $max_fanout} {
    stop "net [$net getName] would hold [loads_of $net] loads, over the limit of $max_fanout"
  }
}

# wires of the touched nets are routed again
set rerouted 0
foreach net [dict values $touched] {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $held
  incr rerouted
}
puts "metal_eco: [dict size $used] spares taken, $rerouted nets to route again"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/eco_drc.rpt -verbose 1

# a wire that breaks the antenna rules takes a free spare diode of the nearest group; a base-layer
# diode would be a new cell
proc antenna_nets {} {
  global out
  set count [check_antennas -report_file $out/antenna.rpt]
  if {![string is integer -strict $count]} {
    stop "the antenna check gave no count ($count)"
  }
  set nets {}
  set handle [open $out/antenna.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  set nets [lsort -unique $nets]
  if {($count > 0) != ([llength $nets] > 0)} {
    stop "the antenna check counts $count faults and its report names [llength $nets] nets"
  }
  return $nets
}
# a failing case cuts the kit's antenna ratios in the session, after routing, to make a fault that
# the router would otherwise avoid; the release flow leaves them as they are
if {[info exists ::env(ECO_ANTENNA_RATIO_SCALE)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {$rule eq "NULL"} continue
    $rule setCAR [expr {[$rule getCAR] * $::env(ECO_ANTENNA_RATIO_SCALE)}]
    $rule setPAR [expr {[$rule getPAR] * $::env(ECO_ANTENNA_RATIO_SCALE)}]
  }
  puts "metal_eco: antenna ratios scaled by $::env(ECO_ANTENNA_RATIO_SCALE) for a failing case"
}
set diodes_used {}
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violating [antenna_nets]
  if {![llength $violating]} break
  global_route -start_incremental
  foreach name $violating {
    set net [$block findNet $name]
    if {![dict exists $touched $name]} {
      stop "antenna fault on $name, which the change did not touch"
    }
    set sink {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set sink [$pin getBBox]
        break
      }
    }
    set best {}
    foreach inst [$block getInsts] {
      if {![string match spare_g*_diode* [$inst getName]] || [$inst getName] in $diodes_used} continue
      if {[[$inst findITerm A] getNet] ne "NULL"} continue
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$sink xMin]) + abs([$box yMin] - [$sink yMin])}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {![llength $best]} {
      stop "antenna fault on $name and no free spare diode"
    }
    set diode [lindex $best 1]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    lappend diodes_used [$diode getName]
    odb::dbWire_destroy [$net getWire]
    puts [format "metal_eco: %s takes %s, %.1f um from its first input" $name [$diode getName] [expr {[lindex $best 0] / double($units)}]]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/eco_drc.rpt -verbose 1
}
set violating [antenna_nets]
if {[llength $violating]} {
  stop "antenna faults left on [join $violating {, }] after $::env(ECO_ANTENNA_ROUNDS) rounds of spare diodes"
}

# routing faults stop the stage too
set faults 0
if {[file exists $out/eco_drc.rpt]} {
  set handle [open $out/eco_drc.rpt]
  set faults [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
if {$faults} {
  stop "$faults routing faults after the change, in $out/eco_drc.rpt"
}

# timing of the changed design on extracted wires
read_extracted
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  puts [format "metal_eco: %-10s setup %7.3f ns, hold %7.3f ns" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "metal_eco: [dict size $used] spares taken, [llength $diodes_used] spare diodes, $rerouted nets routed again"
