set design_top $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(CHIP_READ_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# chip top: the block in a die with this margin on every side, rounded up to a whole number of
# Metal2 and Metal3 pitches, so that the block's pins stay on the top's tracks
set margin_um 40.0
set route_layers Metal2-Metal5
set supply_layer TopMetal1

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $view_dir/$design_top.lef
read_verilog $::env(CHIP_TOP)
link_design chip_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set inst [$block findInst u_$design_top]
set master [$inst getMaster]
set width [$master getWidth]
set height [$master getHeight]

# routing layers
lassign [split $route_layers -] lowest highest
set route_layer_names {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $lowest} {
    set inside 1
  }
  if {$inside} {
    lappend route_layer_names [$layer getName]
  }
  if {[$layer getName] eq $highest} break
}

proc microns {value} {
  global units
  format %.3f [expr {$value / double($units)}]
}

# ports of the netlist against the abstract's pins
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $mterm
  } else {
    dict set signal_pins [$mterm getName] $mterm
  }
}
set ports {}
set unpinned {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {![dict exists $signal_pins [$bterm getName]]} {
    fail "[$bterm getName] of $design_top.v has no pin in $design_top.lef"
    lappend unpinned [$bterm getNet]
  }
}
# a net without a block pin has nothing to route to, and would stop the router
foreach net $unpinned {
  odb::dbNet_destroy $net
}
dict for {name mterm} $signal_pins {
  if {$name ni $ports} {
    fail "$name of $design_top.lef is not a port of $design_top.v"
  }
}
puts "ports: [llength $ports] in $design_top.v, [dict size $signal_pins] signal pins in $design_top.lef"

# supply pins: the TopMetal1 straps, counted and not routed
foreach mterm $supply_pins {
  set straps 0
  set other {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $supply_layer} {
        incr straps
      } else {
        lappend other $layer
      }
    }
  }
  puts "supply pin [$mterm getName]: $straps straps on $supply_layer"
  if {!$straps} {
    fail "supply pin [$mterm getName] has no strap on $supply_layer"
  }
  if {[llength $other]} {
    fail "supply pin [$mterm getName] has shapes on [join [lsort -unique $other]]"
  }
}
if {[llength $supply_pins] < 2} {
  fail "$design_top.lef has [llength $supply_pins] supply pins"
}

# die and tracks
set pitch_x [[$tech findLayer Metal2] getPitch]
set pitch_y [[$tech findLayer Metal3] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set step [expr {$pitch_x / [gcd $pitch_x $pitch_y] * $pitch_y}]
set margin [expr {int(ceil($margin_um * $units / double($step))) * $step}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    make_tracks [$layer getName]
  }
}
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
puts "die [microns $die_width] by [microns $die_height] um, $design_top at ([microns $margin], [microns $margin]), block [microns $width] by [microns $height] um"

# top pins: each block pin is carried straight out to the die edge nearest to it, on its own layer
set edge_pins [dict create west 0 east 0 south 0 north 0]
set block_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $signal_pins $name]} continue
  set mterm [dict get $signal_pins $name]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  if {![llength $boxes]} {
    fail "pin $name of $design_top.lef has no shape"
    continue
  }
  set layers [lsort -unique [lmap box $boxes { [lindex $box 0] getName }]]
  set outside [lmap layer $layers { if {$layer in $route_layer_names} continue; set layer }]
  if {[llength $outside]} {
    fail "pin $name of $design_top.lef is on [join $outside {, }], outside $route_layers"
    odb::dbNet_destroy [$bterm getNet]
    continue
  }
  dict set block_boxes $name $boxes
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  set distances [dict create west [expr {$x1 - $margin}] east [expr {$margin + $width - $x2}] \
    south [expr {$y1 - $margin}] north [expr {$margin + $height - $y2}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[dict get $distances $edge] > 0} {
    puts "pin $name stands [microns [dict get $distances $edge]] um inside the $edge edge"
  }
  switch $edge {
    west { set box [list 0 $y1 [expr {$x2 - $x1}] $y2] }
    east { set box [list [expr {$die_width - ($x2 - $x1)}] $y1 $die_width $y2] }
    south { set box [list $x1 0 $x2 [expr {$y2 - $y1}]] }
    north { set box [list $x1 [expr {$die_height - ($y2 - $y1)}] $x2 $die_height] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
  dict incr edge_pins $edge
}
puts "top pins: [join [lmap {edge count} $edge_pins {string cat "$count $edge"}] {, }]"

# routes
# congestion is let through, so that a pin that the router cannot reach shows as an open net or a
# violation of the detailed route and not as a stop of the global one
set_routing_layers -signal $route_layers
if {[catch {global_route -allow_congestion} message] || [catch {detailed_route -output_drc $out_dir/chip_top_drc.rpt} message]} {
  fail "the router stopped: $message"
  puts "chip_read_lef: $failures faults in the chip's reading of $view_dir/$design_top.lef"
  exit 1
}
set violations [detailed_route_num_drvs]
write_def $out_dir/chip_top.def

# shapes of a net's wire, a via counting on both of its layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      lappend shapes [list [list [$via getBottomLayer] [$via getTopLayer]] {*}$box]
    } else {
      lappend shapes [list [list [odb::dbShape_getTechLayer $shape]] {*}$box]
    }
  }
  return $shapes
}

proc touch {first second} {
  lassign $first layers_a ax1 ay1 ax2 ay2
  lassign $second layers_b bx1 by1 bx2 by2
  if {![llength [lmap layer $layers_a { if {$layer ni $layers_b} continue; set layer }]]} {
    return 0
  }
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# a net is joined when its wire links one of its top pin's shapes to one of the block pin's
proc joined {shapes top_shapes block_shapes} {
  set nodes [concat $top_shapes $shapes $block_shapes]
  set count [llength $nodes]
  set reached [lrepeat $count 0]
  set queue {}
  for {set index 0} {$index < [llength $top_shapes]} {incr index} {
    lset reached $index 1
    lappend queue $index
  }
  while {[llength $queue]} {
    set queue [lassign $queue current]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} continue
      if {[touch [lindex $nodes $current] [lindex $nodes $index]]} {
        lset reached $index 1
        lappend queue $index
      }
    }
  }
  for {set index [expr {$count - [llength $block_shapes]}]} {$index < $count} {incr index} {
    if {[lindex $reached $index]} {
      return 1
    }
  }
  return 0
}

set routed 0
set length 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $block_boxes $name]} continue
  set net [$bterm getNet]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    fail "net $name has no wire: the router did not reach pin $name"
    continue
  }
  set top_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend top_shapes [list [list [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set block_shapes [lmap box [dict get $block_boxes $name] { lassign $box layer x1 y1 x2 y2; list [list $layer] $x1 $y1 $x2 $y2 }]
  if {![joined $shapes $top_shapes $block_shapes]} {
    fail "net $name is open: its wire does not join the top pin to pin $name of $design_top"
    continue
  }
  incr routed
  set length [expr {$length + [[$net getWire] getLength]}]
}
puts "routed: $routed of [dict size $block_boxes] nets joined, [microns $length] um of wire, $violations router violations"

# violations, with the pins whose nets they touch
if {$violations > 0} {
  set source [open $out_dir/chip_top_drc.rpt]
  set text [read $source]
  close $source
  set listed 0
  foreach {all kind sources x1 y1 layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \([^)]*\) on Layer (\S+)} $text] {
    set nets [lmap item [regexp -all -inline {net:\S+} $sources] { string range $item 4 end }]
    set where [expr {[llength $nets] ? "pin [join $nets {, }]" : "no net"}]
    fail [format "%s: the router left a %s on %s at (%.3f, %.3f) um" $where [string trim $kind] $layer $x1 $y1]
    incr listed
  }
  if {$listed != $violations} {
    fail "the router left $violations violations, of which chip_top_drc.rpt lists $listed"
  }
}

if {$failures} {
  puts "chip_read_lef: $failures faults in the chip's reading of $view_dir/$design_top.lef"
  exit 1
}
puts "chip_read_lef: every signal pin of $design_top.lef was routed to its top pin on $route_layers"
