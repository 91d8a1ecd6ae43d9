source flow/load.tcl

# every flop becomes its scan twin under the same name, with the scan enable on the port
# and the scan data input left open until the chains are stitched after placement
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists scan_master([$master getName])]} continue
  set name [$inst getName]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master([$master getName])] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"

# the test enable of every clock gate moves to the scan enable, so that shift clocks every register;
# synthesis ties the enables of the gates that it makes low
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  incr gates
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  if {$tied eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  # a tie cell left without loads goes with its net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}
puts "scan swap: $gates clock gates, $moved of them moved to $scan_enable_port"

save_stage
