read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# moves a pin's shape to a point on an edge, in um from the die's south-west corner
proc move_pin {name edge along} {
  global block die units
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set at [expr {round($along * $units)}]
  switch $edge {
    north { set x [expr {[$die xMin] + $at - $width / 2}]; set y [expr {[$die yMax] - $height}] }
    south { set x [expr {[$die xMin] + $at - $width / 2}]; set y [$die yMin] }
    west { set x [$die xMin]; set y [expr {[$die yMin] + $at - $height / 2}] }
    east { set x [expr {[$die xMax] - $width}]; set y [expr {[$die yMin] + $at - $height / 2}] }
  }
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}

proc centre {name axis} {
  global block die units
  set box [[$block findBTerm $name] getBBox]
  if {$axis eq "x"} {
    expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $units}
  } else {
    expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $units}
  }
}

set width [expr {[$die dx] / double($units)}]

# a test pin on the south edge
move_pin scan_en south [expr {0.3 * $width}]

# a south pin at 0.85 of the width
move_pin det_valid south [expr {0.85 * $width}]

# a west pin one track off
move_pin beam_valid west [expr {[centre beam_valid y] + 0.42}]

# two east pins swapped and a third raised
set low [centre ping_index\[0\] y]
set high [centre ping_start y]
move_pin ping_index\[0\] east $high
move_pin ping_start east $low
move_pin ping_index\[7\] east [expr {[centre ping_index\[7\] y] + 10.0}]

write_db $::env(BAD_DB)
