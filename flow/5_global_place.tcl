source flow/load.tcl

set_routing_layers -signal $signal_layers

# read capture registers at the macro pins
# every macro output feeds one register with no logic between, and the slow clock-to-output leaves
# well under a nanosecond for that wire, so each register is put in one of the two rows just outside
# the halo, right at its pin, and held there while the rest is placed
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orients]]
set halo [expr {round($macro_halo * $units)}]
set site [expr {round($site_width * $units)}]
set core_box [$block getCoreArea]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap other [[$iterm getNet] getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} continue
      set other
    }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential]} continue
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] $register]
  }
  if {![llength $pins]} continue
  set facing_south [expr {[lindex $pins 0 1] - [$box yMin] < [$box yMax] - [lindex $pins 0 1]}]
  if {$facing_south} {
    set rows [lrange [lreverse [lmap y $row_ys { expr {$y + round($row_height * $units) <= [$box yMin] - $halo ? $y : [continue]} }]] 0 1]
  } else {
    set rows [lrange [lmap y $row_ys { expr {$y >= [$box yMax] + $halo ? $y : [continue]} }] 0 1]
  }
  if {[llength $rows] != 2} {
    error "capture: no two rows beside [$macro getName]"
  }
  set rank 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x - register
    set y [lindex $rows [expr {$rank % 2}]]
    set width [[$register getMaster] getWidth]
    set x [expr {[$core_box xMin] + (($x - $width / 2 - [$core_box xMin]) / $site) * $site}]
    $register setOrient [dict get $row_orients $y]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend captured $register
    incr rank
  }
}
puts "capture: [llength $captured] registers placed at their macro pins"

# spare groups
source flow/spares.tcl
spare_place

# ties beside their loads, made once in the base from a first placement, because the timing-driven
# placement repairs the netlist and would buffer a tie of thousands of loads
source flow/ties.tcl
if {$::env(VARIANT) eq "base"} {
  global_placement -density $place_density -random_seed $place_seed
  distribute_ties
}

# the new spares and ties on the supply nets
global_connect

global_placement -timing_driven -density $place_density -random_seed $place_seed

# slew, capacitance and fanout repair on estimated wires
estimate_parasitics -placement
repair_design

# the capture registers may move again in legalization
foreach register $captured {
  $register setPlacementStatus PLACED
}

save_stage
