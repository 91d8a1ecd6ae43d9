source flow/narrow/load.tcl

# the netlist may change by sizing and buffering alone, by a setting of the place-and-route tool that
# stays in the database for the later stages
source $::env(PNR_KEEP_LOGIC)

proc pins_of {inst direction} {
  lmap pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
    set pin
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# the register or port that feeds each scan input, through repeaters
proc scan_sources {} {
  global block
  set sources {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set source [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "open"}]
        break
      }
      set source [[$driver getInst] getName]
      if {![is_repeater [$driver getInst]]} break
      set net [[lindex [pins_of [$driver getInst] input] 0] getNet]
    }
    dict set sources [$inst getName] $source
  }
  return $sources
}

set scan_before [scan_sources]
set registers_before [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isSequential]} continue; set inst }]]
proc spare_cells {} {
  global block
  lsort [lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; list [$inst getName] [[$inst getMaster] getName] }]
}
set spares_before [spare_cells]

# base layout: fill, antenna diodes, wires and the supply grid
remove_fillers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_cell && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
# the tie nets stay under dont_touch, which only their wires leave
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# clock trees, port buffers and repair buffers
remove_buffers

# the trees and setup repair also built pairs of inverters (clkbuf* and rebuffer*), which are removed
# pair by pair. An inverter whose loads are not all such inverters stays.
proc removable {inst} {
  expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [regexp {^(clkbuf|rebuffer)} [$inst getName]]}
}
set pairs 0
set changed 1
while {$changed} {
  set changed 0
  set removed {}
  foreach first [$block getInsts] {
    if {[dict exists $removed $first] || ![removable $first]} continue
    set input [[lindex [pins_of $first input] 0] getNet]
    set middle [[lindex [pins_of $first output] 0] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]]} continue
    set seconds {}
    foreach pin [$middle getITerms] {
      set second [$pin getInst]
      if {$second eq $first} continue
      if {![removable $second] || [llength [[[lindex [pins_of $second output] 0] getNet] getBTerms]]} {
        set seconds {}
        break
      }
      lappend seconds $second
    }
    if {![llength $seconds]} continue
    foreach second $seconds {
      set output [[lindex [pins_of $second output] 0] getNet]
      foreach pin [$output getITerms] {
        if {[$pin getInst] eq $second} continue
        $pin disconnect
        $pin connect $input
      }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $output
      dict set removed $second 1
      incr pairs
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    dict set removed $first 1
    set changed 1
  }
}
set tree_left [llength [lmap inst [$block getInsts] { if {![string match clkbuf* [$inst getName]]} continue; set inst }]]
puts "outline: $pairs inverter pairs removed, $tree_left clock tree cells left"
if {$tree_left} {
  error "outline: $tree_left cells of the base's clock trees are left"
}

# every register and scan link as in the base
set registers [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isSequential]} continue; set inst }]]
if {$registers != $registers_before} {
  error "outline: $registers registers, the base has $registers_before"
}
set scan_after [scan_sources]
foreach name [dict keys $scan_before] {
  if {[dict get $scan_after $name] ne [dict get $scan_before $name]} {
    error "outline: the scan input of $name comes from [dict get $scan_after $name], in the base from [dict get $scan_before $name]"
  }
}
puts "outline: $registers registers, [dict size $scan_after] scan links kept"
if {[spare_cells] ne $spares_before} {
  error "outline: the base's spare cells were not all kept ([llength [spare_cells]] of [llength $spares_before])"
}
puts "outline: [llength $spares_before] spare cells kept"
# the spare groups are placed again over the narrowed core before global placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# narrowed outline on the site grid
set base_die [$block getDieArea]
set base_die_width [microns [$base_die dx]]
set die_height [microns [$base_die dy]]
set core_width [expr {round(($base_die_width * (1 - $narrowing) - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, %.2f um narrower" $core_width $core_height $die_width $die_height [expr {$base_die_width - $die_width}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# the corner-turn column stays on the west edge, and the other macros keep their places relative to
# the line at 0.85 of the width, which moves west with the east edge
set shift [expr {$macro_east_limit * ($die_width - $base_die_width)}]
set moving [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $corner_turn_master} continue
  list $inst [[$inst getBBox] xMin]
}]
foreach inst [lmap entry [lsort -integer -index 1 $moving] { lindex $entry 0 }] {
  set x [microns [[$inst getBBox] xMin]]
  set y [microns [[$inst getBBox] yMin]]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $shift}] $y] -orientation [$inst getOrient]
  puts [format "outline: %s moved from x %.2f to %.2f um" [$inst getName] $x [microns [[$inst getBBox] xMin]]]
}

# east pins follow the east edge at their height, every other pin stays
set edge_shift [expr {round(($die_width - $base_die_width) * $units)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[$bterm getBBox] xMax] < [$base_die xMax]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [expr {[$box xMin] + $edge_shift}] [$box yMin] [expr {[$box xMax] + $edge_shift}] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$corners
    }
  }
}

# rows around the macros and out of the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_right [expr {round($keepout_size * $units)}]
set keepout_bottom [expr {round(($die_height - $keepout_size) * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_right} continue
  set site [$row getSite]
  set site_step [$row getSpacing]
  set first [expr {int(ceil(($keepout_right - [$box xMin]) / double($site_step)))}]
  set count [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $first * $site_step}] [lindex $origin 1] $orient HORIZONTAL $count $site_step
  }
}
# the beam input registers keep their places beside their pins, because the west edge, its pins and
# the corner-turn column are the base's. Placed afresh they came to rest 300 um south of the pins,
# where the tree hung one of their leaves on a branch 230 um away and clocked it late.
set held 0
foreach inst [$block getInsts] {
  if {![string match u_beam_in.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst setPlacementStatus FIRM
  incr held
}
puts "outline: $held beam input registers held at the base's places"

if {![llength [$block getBlockages]] || [llength [$block getObstructions]] < [llength [lmap layer [$tech getLayers] { if {[$layer getType] ne "ROUTING"} continue; set layer }]]} {
  error "outline: the base's keep-out blockages are missing"
}

save_stage
