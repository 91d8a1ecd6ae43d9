source flow/settings.tcl

# targets of the floorplan and scan plan
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set utilization_target [dict get {base 0.50 narrow 0.56} $variant]
set utilization_floor 0.40
set keepout_target 150.0
set pin_limit_target 0.78
set narrowing_target 0.107
set macro_limit_target 0.85
set channel_target 50.0
set chain_count_target 8
set signal_top_target Metal5
set chip_layer TopMetal2
set edges {
  west {beam_valid beam_data beam_ready}
  east {ping_start ping_index}
  north {test_mode scan_en scan_in scan_out}
}

read_db $::env(CHECK_DB)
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
  format %.2f [expr {$value / double($units)}]
}

proc layer_of {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx]}]
set die_left [$die xMin]
set die_top [$die yMax]
set keepout [list $die_left [expr {$die_top - round($keepout_target * $units)}] [expr {$die_left + round($keepout_target * $units)}] $die_top]

# flow settings against the targets
if {$target_utilization > $utilization_target} {
  fail "settings: target utilization $target_utilization is above $utilization_target"
}
if {$keepout_size < $keepout_target} {
  fail "settings: keep-out of $keepout_size um is under $keepout_target um"
}
if {$pin_east_limit > $pin_limit_target} {
  fail "settings: north and south pins may reach $pin_east_limit of the width"
}
if {$macro_east_limit > $macro_limit_target} {
  fail "settings: macros may reach $macro_east_limit of the width"
}
if {$minimum_channel < $channel_target} {
  fail "settings: channels of $minimum_channel um are under $channel_target um"
}
if {[lindex [split $signal_layers -] end] ne $signal_top_target} {
  fail "settings: signals reach [lindex [split $signal_layers -] end], not $signal_top_target"
}
if {$scan_chains_sclk + 1 != $chain_count_target} {
  fail "settings: [expr {$scan_chains_sclk + 1}] scan chains"
}

# utilization, fill and decap excluded, keep-out taken from the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {max(0, min([lindex $keepout 2], [$core xMax]) - max([lindex $keepout 0], [$core xMin])) * double(max(0, min([lindex $keepout 3], [$core yMax]) - max([lindex $keepout 1], [$core yMin])))}]
set free_area [expr {[$core dx] * double([$core dy]) - $keepout_in_core}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" $utilization [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] [expr {$free_area / $units / $units}]]
# the specification gives utilization in whole percent, so the figure is compared rounded to one.
# A routed design must be at its target; a placed one, before the tree and repair, may be below it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {round(100 * $utilization) != round(100 * $utilization_target)} {
    fail [format "utilization %.3f is not the %s revision's %d%%" $utilization $variant [expr {round(100 * $utilization_target)}]]
  }
} elseif {round(100 * $utilization) > round(100 * $utilization_target) || $utilization < $utilization_floor} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $utilization_floor $utilization_target]
}
# the base outline is about 1.4:1, and the narrowed one keeps its height and west edge
set base_die_width [expr {round(($base_core_width + 2 * $core_margin_x) * $units)}]
set base_die_height [expr {round(($base_core_height + 2 * $core_margin_y) * $units)}]
if {$variant eq "base"} {
  set ratio [expr {[$die dx] / double([$die dy])}]
  if {$ratio < 1.3 || $ratio > 1.5} {
    fail [format "outline is %.2f:1, not about 1.4:1" $ratio]
  }
} elseif {[$die dy] != $base_die_height || $die_left != 0} {
  fail "outline is [um [$die dx]] x [um [$die dy]] um, not the base's height from the base's west edge"
}

# keep-out
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    fail "keep-out holds [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$keepout]} {
        fail "keep-out holds pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        fail "keep-out holds a [$net getName] wire on [[layer_of $box] getName]"
        break
      }
    }
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    fail "keep-out is open to wires on [$layer getName]"
  }
}

# pins by edge
# north and south pins are measured against the base width in every revision
set narrow_width [expr {$base_die_width * (1 - $narrowing_target)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[layer_of $shape] getName] ne $supply_top_layer} {
          fail "supply pin $name has a shape on [[layer_of $shape] getName]"
          break
        }
      }
    }
    continue
  }
  set edge south
  regsub {\[.*} $name {} base
  dict for {side names} $edges {
    if {$base in $names} {
      set edge $side
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name has no shape"
    continue
  }
  set box [$bterm getBBox]
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      if {[[layer_of $shape] getName] eq $chip_layer} {
        fail "pin $name is on $chip_layer"
      }
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $die_left}]
  set placed [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$placed ne $edge} {
    fail "pin $name is on the $placed edge, not the $edge"
    continue
  }
  if {$edge in {north south}} {
    if {$x > $pin_limit_target * $base_die_width} {
      fail "pin $name at x [um $x] is east of $pin_limit_target of the width"
    }
    if {$x > 0.9 * $die_width || $x > 0.9 * $base_die_width || $x > 0.9 * $narrow_width} {
      fail "pin $name at x [um $x] is in the eastern tenth of an outline"
    }
  }
}

# macros
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "macro $name is turned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMax] - $die_left > $macro_limit_target * $die_width} {
    fail "macro $name reaches into the eastern [expr {round(100 * (1 - $macro_limit_target))}]% of the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }

  # the pin edge (south in R0, north in MX) faces a channel up to the next macro or the core edge
  if {$orient eq "R0"} {
    set channel [expr {[$box yMin] - [$core yMin]}]
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMax] <= [$box yMin]} {
        set channel [expr {min($channel, [$box yMin] - [$near yMax])}]
      }
    }
  } else {
    set channel [expr {[$core yMax] - [$box yMax]}]
    if {[$box xMin] < [lindex $keepout 2]} {
      set channel [expr {min($channel, [lindex $keepout 1] - [$box yMax])}]
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] >= [$box yMax]} {
        set channel [expr {min($channel, [$near yMin] - [$box yMax])}]
      }
    }
  }
  puts "macro $name [[$inst getMaster] getName] $orient, channel [um $channel] um"
  if {$channel < $channel_target * $units} {
    fail "macro $name faces a channel of [um $channel] um"
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
}

# routing layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[layer_of $box] getName] eq $chip_layer} {
        fail "supply net [$net getName] uses $chip_layer"
        break
      }
    }
  }
}
set top_level [[[ord::get_db_tech] findLayer $signal_top_target] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer_fault 0
  set keepout_fault 0
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  # next returns the opcode as a number, so it is compared with the constants
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {!$layer_fault && $layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      set layer_fault 1
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set segment [expr {$last eq "" ? [concat $point $point] : [concat $last $point]}]
      lassign $segment x1 y1 x2 y2
      if {!$keepout_fault && min($x1, $x2) <= $keepout_x2 && max($x1, $x2) >= $keepout_x1 && min($y1, $y2) <= $keepout_y2 && max($y1, $y2) >= $keepout_y1} {
        fail "keep-out holds a wire of [$net getName]"
        set keepout_fault 1
      }
      set last $point
    }
  }
}

# scan chains
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [lindex [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
    }
    set net [$clock getNet]
  }
  return ""
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set source ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set source [$pin getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[$source findITerm SCD] ne "NULL"} {
      return [expr {[clock_of $source] ne [clock_of $inst]}]
    }
    if {![string match {sg13g2_[bi][un][fv]_*} $master]} {
      return 0
    }
    set net [[lindex [lmap pin [$source getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0] getNet]
  }
  return 0
}

# the next scan register or the scan output on a chain, through the port and hold buffers and the
# inverter pairs of timing repair that the layout adds between links
proc scan_successor {net scan_out} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {[$scan_out getNet] eq $net} {
        return out
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SCD"} {
          return $inst
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
          lappend following [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return ""
}

# a spare register whose scan input is still tied waits for a late change, outside the chains
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_registers 0
set plain_registers 0
set spare_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL" && [unused_spare $inst]} {
    incr spare_registers
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_registers
  }
}
if {$plain_registers} {
  fail "$plain_registers registers have no scan input"
}
puts "scan registers: $scan_registers, and $spare_registers unused spares"
set chained 0
set chains 0
for {set index 0} {$index < $chain_count_target} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan port $index is missing"
    continue
  }
  set net [$scan_in getNet]
  set members {}
  set ended 0
  while {[llength $members] <= $scan_registers} {
    set next [scan_successor $net $scan_out]
    if {$next eq "out"} {
      set ended 1
      break
    }
    if {$next eq ""} break
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended || ![llength $members]} {
    fail "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    continue
  }
  incr chains
  incr chained [llength $members]
  set clocks [lsort -unique [lmap inst $members { clock_of $inst }]]
  set wanted [expr {$index == $scan_chain_hclk ? "hclk" : "sclk"}]
  puts "scan chain $index: [llength $members] registers on $clocks"
  if {$clocks ne $wanted} {
    fail "scan chain $index runs on $clocks, not $wanted alone"
  }
  if {[first_stage [lindex $members end]]} {
    fail "scan chain $index ends on the synchronizer first stage [[lindex $members end] getName]"
  }
}
if {$chains != $chain_count_target} {
  fail "$chains scan chains, not $chain_count_target"
}
if {$chained != $scan_registers} {
  fail "the chains hold $chained of $scan_registers scan registers"
}

if {$failures} {
  puts "check_floorplan: $failures faults in $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DB) meets the floorplan and scan targets"
