# tie cells beside their loads, at most tie_fanout loads each, in place of one tie per constant that
# repair_design would otherwise buffer into a tree (1,975 buffers on the reset pins in release 2.0).
# Loads are taken in a serpentine order along bands of tie_band um and cut into runs of tie_fanout,
# a run also ending where it would span more than tie_span um. A tie that holds a port keeps it, and the
# spares keep their own ties.

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distribute_ties {} {
  global block units tie_fanout tie_band tie_span
  set masters [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]
  set loads [dict create sg13g2_tiehi {} sg13g2_tielo {}]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [dict get $masters $master]] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        dict lappend loads $master [list {*}[pin_point $iterm] $iterm]
        $iterm disconnect
      }
      # a tie that also holds a port keeps the port alone
      if {[llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  set band [expr {round($tie_band * $units)}]
  set span [expr {round($tie_span * $units)}]
  set made 0
  set pins 0
  foreach master [dict keys $masters] {
    set ordered {}
    foreach load [dict get $loads $master] {
      lassign $load x y
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] {*}$load]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set runs {}
    set run {}
    foreach load $ordered {
      lassign $load - - x y
      if {[llength $run]} {
        lassign [lindex $run 0] - - x0 y0
        if {[llength $run] == $tie_fanout || abs($x - $x0) + abs($y - $y0) > $span} {
          lappend runs $run
          set run {}
        }
      }
      lappend run $load
    }
    if {[llength $run]} {
      lappend runs $run
    }

    set cell [[ord::get_db] findMaster $master]
    set prefix [expr {$master eq "sg13g2_tiehi" ? "tie_hi" : "tie_lo"}]
    foreach run $runs {
      set name ${prefix}_$made
      set inst [odb::dbInst_create $block $cell $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [dict get $masters $master]] connect $net
      set x_sum 0
      set y_sum 0
      foreach load $run {
        lassign $load - - x y iterm
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
        incr pins
      }
      # repair_design would give every load a tie of its own
      $net setDoNotTouch 1
      set count [llength $run]
      $inst setLocation [expr {$x_sum / $count - [$cell getWidth] / 2}] [expr {$y_sum / $count - [$cell getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr made
    }
  }
  puts "ties: $removed tie cells removed, $made placed beside $pins loads"
}
