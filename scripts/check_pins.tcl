# pin rules
set pin_limit 0.78
set narrowing 0.107
set eastern_share 0.10
set edges {
  west {beam_valid beam_data beam_ready}
  east {ping_start ping_index}
  north {test_mode scan_en scan_in scan_out}
  south {det_valid det_data det_ready ahb_* sclk sresetn hclk hresetn}
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc wanted_edge {name} {
  global edges
  regsub {\[.*} $name {} base
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $edge
      }
    }
  }
  return ""
}

proc read_table {path} {
  set rows {}
  set file [open $path]
  set header [gets $file]
  if {$header ne "pin,edge,layer,x_um,y_um"} {
    close $file
    error "check_pins: $path is not a pin table"
  }
  while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line ,] name edge layer x y
    dict set rows $name [dict create edge $edge layer $layer x $x y $y]
  }
  close $file
  return $rows
}

set table_file $::env(PIN_TABLE)
set checked {}

if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # a narrowed revision keeps the west edge, so its base is found from its own width
  set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
  set die_width [expr {[$die dx] / double($units)}]
  set base_width [expr {$variant eq "narrow" ? $die_width / (1 - $narrowing) : $die_width}]
  set narrow_width [expr {$base_width * (1 - $narrowing)}]
  set east_limit [expr {min($pin_limit * $base_width, (1 - $eastern_share) * $base_width, (1 - $eastern_share) * $narrow_width)}]
  puts [format "die %.2f by %.2f um, %s outline, base width %.2f um, north and south pins end west of %.2f um" \
    $die_width [expr {[$die dy] / double($units)}] $variant $base_width $east_limit]

  proc layer_of {box} {
    if {![$box isVia]} {
      return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
  }

  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      fail "pin $name has no shape"
      continue
    }
    set layers [lsort -unique [lmap box $boxes { layer_of $box }]]
    set box [$bterm getBBox]
    set placed [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $units}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $units}]
    set east_end [expr {([$box xMax] - [$die xMin]) / double($units)}]
    dict set rows $name [dict create edge $placed layer [join $layers /] x [format %.3f $x] y [format %.3f $y]]

    set edge [wanted_edge $name]
    if {$edge eq ""} {
      fail "pin $name has no edge rule"
    } elseif {$placed ne $edge} {
      fail "pin $name is on the $placed edge, not the $edge"
    }
    if {$placed in {north south} && $east_end > $east_limit} {
      fail [format "pin %s ends at x %.3f um, east of %.2f um (0.78 of the base width, and the eastern tenth of both outlines)" $name $east_end $east_limit]
    }
  }
  # the pins edge by edge, in order along each edge
  foreach edge {west south east north inside} {
    set listed [lmap name [dict keys $rows] {
      if {[dict get $rows $name edge] ne $edge} continue
      list $name [dict get $rows $name x] [dict get $rows $name y]
    }]
    if {![llength $listed]} continue
    puts "$edge edge: [llength $listed] pins"
    foreach row [lsort -real -index [expr {$edge in {west east} ? 2 : 1}] $listed] {
      lassign $row name x y
      puts [format "  %-20s %-8s x %9.3f y %9.3f" $name [dict get $rows $name layer] $x $y]
    }
  }

  file mkdir [file dirname $table_file]
  set file [open $table_file w]
  puts $file "pin,edge,layer,x_um,y_um"
  foreach name [lsort -dictionary [dict keys $rows]] {
    puts $file [join [list $name {*}[dict values [dict get $rows $name]]] ,]
  }
  close $file
  puts "pin table written to $table_file"
  lappend checked "the pins of $::env(CHECK_DB) meet the edge rules"
}

# comparison with an earlier revision's table
if {[info exists ::env(REFERENCE_TABLE)] && $::env(REFERENCE_TABLE) ne ""} {
  set reference [read_table $::env(REFERENCE_TABLE)]
  set current [read_table $table_file]
  foreach name [lsort -dictionary -unique [concat [dict keys $reference] [dict keys $current]]] {
    if {![dict exists $current $name]} {
      fail "pin $name of $::env(REFERENCE_TABLE) is missing"
      continue
    }
    if {![dict exists $reference $name]} {
      fail "pin $name is not in $::env(REFERENCE_TABLE)"
      continue
    }
    set old [dict get $reference $name]
    set new [dict get $current $name]
    if {[dict get $old edge] ne [dict get $new edge]} {
      fail "pin $name moved from the [dict get $old edge] edge to the [dict get $new edge]"
      continue
    }
    if {[dict get $old layer] ne [dict get $new layer]} {
      fail "pin $name moved from [dict get $old layer] to [dict get $new layer]"
    }
    # east pins follow the east edge, so only their height is kept
    set axes [expr {[dict get $new edge] eq "east" ? {y} : {x y}}]
    foreach axis $axes {
      if {abs([dict get $old $axis] - [dict get $new $axis]) > 0.0005} {
        fail "pin $name moved in $axis from [dict get $old $axis] to [dict get $new $axis] um"
      }
    }
  }
  set order {}
  foreach table [list $reference $current] {
    set east [lmap name [dict keys $table] { if {[dict get $table $name edge] ne "east"} continue; list $name [dict get $table $name y] }]
    lappend order [lmap row [lsort -real -index 1 $east] { lindex $row 0 }]
  }
  if {[lindex $order 0] ne [lindex $order 1]} {
    fail "east pins are in the order [join [lindex $order 1]], not [join [lindex $order 0]]"
  }
  lappend checked "$table_file keeps the pins of $::env(REFERENCE_TABLE)"
}

if {![llength $checked]} {
  fail "neither a database (CHECK_DB) nor a reference table (REFERENCE_TABLE) was given"
}
if {$failures} {
  puts "check_pins: $failures faults"
  exit 1
}
foreach line $checked {
  puts "check_pins: $line"
}
