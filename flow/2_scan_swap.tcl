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

save_stage
