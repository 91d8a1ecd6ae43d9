# tie cells and the repeaters behind them, with their area and loads, in a routed database
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area {inst} {
  global units
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($units * $units)}
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

set ties 0
set tie_area 0.0
set spare_ties 0
set repeaters 0
set repeater_area 0.0
set loads 0
set most 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_ties
    continue
  }
  incr ties
  set tie_area [expr {$tie_area + [area $inst]}]
  set reached 0
  set waiting [list [output_net $inst]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} continue
    incr reached [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        incr repeaters
        set repeater_area [expr {$repeater_area + [area $load]}]
        lappend waiting [output_net $load]
      } else {
        incr reached
      }
    }
  }
  incr loads $reached
  set most [expr {max($most, [llength [[output_net $inst] getITerms]] - 1)}]
}
puts [format "ties: %d tie cells (%.0f um2) hold %d constant loads through %d buffers and inverters (%.0f um2); at most %d pins on a tie's own net; %d tie cells of spares" \
  $ties $tie_area $loads $repeaters $repeater_area $most $spare_ties]
