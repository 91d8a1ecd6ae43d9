# spare groups, each in two rows on its own, placed FIRM before global placement so that the logic
# is placed around them; the base makes them, the narrowed revision places the base's again

proc spare_lines {} {
  global spare_lines
  set lines {}
  foreach line $spare_lines {
    set cells {}
    foreach {kind count} $line {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells $kind$index
      }
    }
    lappend lines $cells
  }
  return $lines
}

proc spare_master {cell} {
  global spare_kinds spare_tie_cell
  regsub {[0-9]+$} $cell {} kind
  if {$kind eq "tie"} {
    return [[ord::get_db] findMaster $spare_tie_cell]
  }
  return [[ord::get_db] findMaster [dict get $spare_kinds $kind]]
}

proc spare_line_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[spare_master $cell] getWidth]
  }
  return $width
}

# free row spans: the rows less every FIRM or fixed standard cell
proc spare_spans {} {
  global block
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set taken [expr {[dict exists $obstacles $y] ? [lsort -integer -index 0 [dict get $obstacles $y]] : {}}]
    foreach interval $taken {
      lassign $interval left right
      if {$right <= $start || $left >= [$box xMax]} continue
      if {$left > $start} {
        dict lappend spans $y [list $start $left [$row getOrient]]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      dict lappend spans $y [list $start [$box xMax] [$row getOrient]]
    }
  }
  return $spans
}

proc span_holding {spans y left right} {
  if {![dict exists $spans $y]} {
    return {}
  }
  foreach span [dict get $spans $y] {
    if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
      return $span
    }
  }
  return {}
}

# the free place for a group nearest to a point, as {x y cost}; the group's centre is the point
# between its two rows, its lines start at x
proc spare_fit {spans x y widths} {
  global units row_height site_width spare_search_rows
  set row_step [expr {round($row_height * $units)}]
  set site [expr {round($site_width * $units)}]
  set width [tcl::mathfunc::max {*}$widths]
  set best {}
  foreach bottom [dict keys $spans] {
    if {abs($bottom + $row_step - $y) > $spare_search_rows * $row_step} continue
    set top [expr {$bottom + $row_step}]
    foreach span [dict get $spans $bottom] {
      lassign $span left right
      set candidates [list [expr {$x - $width / 2}] $left [expr {$right - [lindex $widths 0]}]]
      if {[dict exists $spans $top]} {
        foreach upper [dict get $spans $top] {
          lappend candidates [lindex $upper 0] [expr {[lindex $upper 1] - [lindex $widths 1]}]
        }
      }
      foreach start $candidates {
        set start [expr {max($left, min($start, $right - [lindex $widths 0]))}]
        set start [expr {$left + (($start - $left) / $site) * $site}]
        if {$start < $left || $start + [lindex $widths 0] > $right} continue
        if {![llength [span_holding $spans $top $start [expr {$start + [lindex $widths 1]}]]]} continue
        set cost [expr {abs($start + $width / 2 - $x) + abs($top - $y)}]
        if {![llength $best] || $cost < [lindex $best 2]} {
          set best [list $start $bottom $cost]
        }
      }
    }
  }
  return $best
}

# takes a placed group's rows out of the free spans
proc spare_take {spans x bottom widths} {
  global units row_height
  set row_step [expr {round($row_height * $units)}]
  foreach y [list $bottom [expr {$bottom + $row_step}]] width $widths {
    set kept {}
    foreach span [dict get $spans $y] {
      lassign $span left right orient
      if {$right <= $x || $left >= $x + $width} {
        lappend kept $span
        continue
      }
      if {$left < $x} {
        lappend kept [list $left $x $orient]
      }
      if {$x + $width < $right} {
        lappend kept [list [expr {$x + $width}] $right $orient]
      }
    }
    dict set spans $y $kept
  }
  return $spans
}

proc spare_orient {spans y x} {
  lindex [span_holding $spans $y $x [expr {$x + 1}]] 2
}

# sets a group's cells in its two rows
proc spare_set {group x bottom spans} {
  global block units row_height
  set row_step [expr {round($row_height * $units)}]
  foreach cells [spare_lines] y [list $bottom [expr {$bottom + $row_step}]] {
    set orient [spare_orient $spans $y $x]
    set left $x
    foreach cell $cells {
      set inst [$block findInst ${group}_$cell]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
  }
}

# makes a group's cells, every input on a tie of at most spare_tie_fanout loads
proc spare_make {group} {
  global block spare_tie_fanout
  set made {}
  foreach cell [concat {*}[spare_lines]] {
    lappend made [odb::dbInst_create $block [spare_master $cell] ${group}_$cell]
  }
  set ties [lmap inst $made { if {![string match *_tie* [$inst getName]]} continue; set inst }]
  set loaded 0
  foreach inst $made {
    if {[string match *_tie* [$inst getName]] || [string match *_diode* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set tie [lindex $ties [expr {$loaded / $spare_tie_fanout}]]
      if {$tie eq ""} {
        error "spares: $group has more inputs than its ties hold"
      }
      set output [lindex [lmap pin [$tie getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$tie getName]_low]
        $output connect $net
      }
      $iterm connect $net
      incr loaded
    }
  }
  foreach inst $made {
    $inst setDoNotTouch 1
  }
}

proc spare_groups {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict set groups $group 1
    }
  }
  lsort [dict keys $groups]
}

# farthest sample of the free rows from its nearest group centre, as {distance x y}
proc spare_samples {spans} {
  global units row_height spare_sample_step spare_sample_rows
  set step [expr {round($spare_sample_step * $units)}]
  set samples {}
  set index 0
  foreach y [lsort -integer [dict keys $spans]] {
    if {[incr index] % $spare_sample_rows} continue
    foreach span [dict get $spans $y] {
      lassign $span left right
      for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
        lappend samples $x $y
      }
    }
  }
  return $samples
}

# places for groups: a checkerboard of at most spare_pitch between rows and columns, with its outer rows
# and columns on the core's edges, so that every place lies within the pitch (x plus y) of a point, and
# more places where the macros leave a place farther than spare_reach_target from every group
proc spare_targets {spans samples widths} {
  global block units row_height spare_pitch spare_reach_target
  set core [$block getCoreArea]
  set row_step [expr {round($row_height * $units)}]
  set width [tcl::mathfunc::max {*}$widths]
  set columns [expr {int(ceil([$core dx] / ($spare_pitch * $units)))}]
  set lines [expr {int(ceil([$core dy] / ($spare_pitch * $units)))}]
  set pitch [expr {round($spare_pitch * $units)}]
  set fits {}
  set centres {}
  set points 0
  for {set j 0} {$j <= $lines} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
      incr points
      set x [expr {[$core xMin] + $i * [$core dx] / $columns}]
      set y [expr {[$core yMin] + $j * [$core dy] / $lines}]
      set fit [spare_fit $spans $x $y $widths]
      if {![llength $fit] || [lindex $fit 2] > $pitch / 2} continue
      lappend fits [lrange $fit 0 1]
      lappend centres [list [expr {[lindex $fit 0] + $width / 2}] [expr {[lindex $fit 1] + $row_step}]]
      set spans [spare_take $spans [lindex $fit 0] [lindex $fit 1] $widths]
    }
  }
  puts "spares: [llength $fits] places on the checkerboard of $points points"
  set reach [expr {round($spare_reach_target * $units)}]
  while {1} {
    lassign [spare_farthest $samples $centres] distance x y
    if {$distance <= $reach} break
    set fit [spare_fit $spans $x $y $widths]
    if {![llength $fit]} {
      error "spares: no room for a group near [expr {$x / $units}] [expr {$y / $units}]"
    }
    lappend fits [lrange $fit 0 1]
    lappend centres [list [expr {[lindex $fit 0] + $width / 2}] [expr {[lindex $fit 1] + $row_step}]]
    set spans [spare_take $spans [lindex $fit 0] [lindex $fit 1] $widths]
    puts [format "spares: a place added at %.1f %.1f for a place %.1f um from every group" [expr {[lindex $fit 0] / double($units)}] [expr {[lindex $fit 1] / double($units)}] [expr {$distance / double($units)}]]
  }
  return $fits
}

proc spare_place {} {
  global block units row_height base_core_width
  set row_step [expr {round($row_height * $units)}]
  set widths [lmap cells [spare_lines] { spare_line_width $cells }]
  set width [tcl::mathfunc::max {*}$widths]
  set core [$block getCoreArea]
  set groups [spare_groups]
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  set spans [spare_spans]
  set samples [spare_samples $spans]
  set fits [spare_targets $spans $samples $widths]

  if {![llength $groups]} {
    set made 0
    foreach fit $fits {
      set group [format spare_g%03d $made]
      spare_make $group
      spare_set $group {*}$fit $spans
      incr made
    }
  } else {
    # the base's groups go to the places nearest to where they stood, as far across the narrowed core
    # as across the base's, nearest pairs first; a group left over keeps that scaled place
    if {[llength $groups] < [llength $fits]} {
      error "spares: the base has [llength $groups] groups and the narrowed core needs [llength $fits]"
    }
    set scale [expr {[$core dx] / ($base_core_width * $units)}]
    set wanted {}
    foreach group $groups centre [spare_centres] {
      lassign $centre x y
      dict set wanted $group [list [expr {round([$core xMin] + ($x - [$core xMin]) * $scale)}] $y]
    }
    set pairs {}
    foreach group $groups {
      lassign [dict get $wanted $group] x y
      set index 0
      foreach fit $fits {
        lassign $fit fit_x fit_bottom
        lappend pairs [list [expr {abs($fit_x + $width / 2 - $x) + abs($fit_bottom + $row_step - $y)}] $group $index]
        incr index
      }
    }
    set placed {}
    set filled {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair - group index
      if {[dict exists $placed $group] || [dict exists $filled $index]} continue
      spare_set $group {*}[lindex $fits $index] $spans
      dict set placed $group 1
      dict set filled $index 1
    }
    foreach fit $fits {
      set spans [spare_take $spans {*}$fit $widths]
    }
    foreach group $groups {
      if {[dict exists $placed $group]} continue
      lassign [dict get $wanted $group] x y
      set fit [spare_fit $spans $x $y $widths]
      if {![llength $fit]} {
        error "spares: no room for $group near [expr {$x / $units}] [expr {$y / $units}]"
      }
      spare_set $group [lindex $fit 0] [lindex $fit 1] $spans
      set spans [spare_take $spans [lindex $fit 0] [lindex $fit 1] $widths]
    }
    puts "spares: [llength $groups] groups of the base placed again, [expr {[llength $groups] - [llength $fits]}] beyond the places needed"
  }

  set centres [spare_centres]
  lassign [spare_farthest $samples $centres] distance x y
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    incr cells
  }
  puts [format "spares: %d groups, %d cells, %.0f um2; free rows reach a group within %.1f um (at %.1f %.1f)" \
    [llength $centres] $cells $area [expr {$distance / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc spare_centres {} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lmap group [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}

proc spare_farthest {samples centres} {
  set worst {0 0 0}
  foreach {x y} $samples {
    set nearest -1
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}
