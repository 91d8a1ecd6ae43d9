read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# a signal wire on Metal2 through the keep-out and one on TopMetal2
proc add_wire {net layer x1 y1 x2 y2} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend nets $net
  }
  if {[llength $nets] == 2} break
}
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
set top [expr {[$die yMax] - 50000}]
add_wire [lindex $nets 0] [$tech findLayer Metal2] [expr {[$die xMin] + 40000}] $top [expr {[$die xMin] + 40000}] [expr {$top - 200000}]
add_wire [lindex $nets 1] [$tech findLayer TopMetal2] 1000000 1000000 1100000 1000000

write_db $::env(BAD_DB)
