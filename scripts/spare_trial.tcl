source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(TRIAL_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "trial: [$inst getName] is a spare already; the trial takes a layout without spares, such as release 2.0's"
  }
}

# one spare of every kind, beside the core's centre
set kinds {
  sdff sg13g2_sdfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  mux sg13g2_mux2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  xnor sg13g2_xnor2_1
  buf sg13g2_buf_8
  diode sg13g2_antennanp
  tie sg13g2_tielo
}
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2}]

# runs of abutting fill cells within 100 um of the target
set reach [expr {100 * $units}]
set fills {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {abs([$box yMin] - $target_y) > $reach || abs([$box xMin] - $target_x) > $reach} continue
  lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
}
set gaps {}
set run {}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x0 x1 inst
  if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x0} {
    lset run 2 $x1
    lset run 3 [concat [lindex $run 3] $inst]
  } else {
    if {[llength $run]} { lappend gaps $run }
    set run [list $y $x0 $x1 [list $inst]]
  }
}
lappend gaps $run
puts "trial: [llength $gaps] runs of fill near the centre"

set orients {}
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

# every spare input on the tie, outputs open
set tie_net [odb::dbNet_create $block spare_g000_low]
set placed {}
foreach {kind master_name} $kinds {
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set best -1
  set best_distance 0
  set index 0
  foreach gap $gaps {
    lassign $gap y x0 x1
    if {$x1 - $x0 >= $width} {
      set distance [expr {abs($y - $target_y) + abs($x0 - $target_x)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "trial: no room for $master_name"
  }
  lassign [lindex $gaps $best] y x0 x1 insts
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  set gaps [lreplace $gaps $best $best]
  set inst [odb::dbInst_create $block $master spare_g000_$kind]
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x0 $y
  $inst setPlacementStatus FIRM
  lappend placed $inst
  if {$kind eq "tie"} {
    [$inst findITerm L_LO] connect $tie_net
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || $kind eq "diode"} continue
    $iterm connect $tie_net
  }
}
foreach inst $placed {
  $inst setDoNotTouch 1
}
global_connect
puts "trial: [llength $placed] spares placed, [llength [$tie_net getITerms]] pins on the tie"

# wires of the tie net alone
set_routing_layers -signal $route_layers
global_route -start_incremental
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set out $::env(TRIAL_DIR)
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
