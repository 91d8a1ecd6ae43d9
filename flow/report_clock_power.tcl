# Power of the clock network of a database at the typical corner, the sign-off's power corner, with
# the clocks at the workload's rate: every tree cell and clock gate (internal and switching power of
# its output net, register clock pins and wire included), and the clock-pin power of the registers
# with their data held. Data activity is left out, so the figure follows the tree alone; gated
# branches are counted as enabled, as they are in nearly every cycle of the full-rate workload.
#
# REPORT_DB    the database
# PARASITICS   estimated (placement), routed (global routes) or extracted (routed wires)
# TYP_LIBS     the typical corner's Liberty files
# MODE_SDC     the main mode's constraints
# POWER_REPORT the file to write
source flow/settings.tcl
set_thread_count $thread_count

foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
switch $::env(PARASITICS) {
  estimated { estimate_parasitics -placement }
  routed { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $extraction_rules -for_timing }
  default { error "report_clock_power: PARASITICS is $::env(PARASITICS)" }
}

set clock_gate_master $::env(CLOCK_GATE_CELL)

# the clock network from the ports: tree cells, gates and the registers that they clock
set tree {}
set gates {}
set registers {}
proc follow {net} {
  global tree gates registers clock_gate_master
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set outputs [lmap out [$inst getITerms] { if {![$out isOutputSignal]} continue; set out }]
    if {[$master getName] eq $clock_gate_master} {
      lappend gates [$inst getName]
    } elseif {[$master isSequential]} {
      lappend registers [$inst getName]
      continue
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      lappend tree [$inst getName]
    } else {
      error "report_clock_power: clock net [$net getName] reaches [$inst getName] ([$master getName])"
    }
    foreach out $outputs {
      if {[$out getNet] ne "NULL"} {
        follow [$out getNet]
      }
    }
  }
}
foreach port {sclk hclk} {
  follow [[$block findBTerm $port] getNet]
}

# the workload's activity: clocks toggle twice a period (the SDC's), data is held
set_power_activity -input -activity 0.0 -duty 0.5
# a gate's output toggles as its clock: the gates open in nearly every cycle of the workload
foreach gate $gates {
  set clock_pin [get_pins $gate/CLK]
  lassign [get_property $clock_pin activity] density duty
  set_power_activity -pins [get_pins $gate/GCLK] -density [expr {$density * 1e-9}] -duty 0.5
}

proc group_power {names} {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  set scene [sta::cmd_scene]
  foreach name $names {
    set inst [sta::find_instance $name]
    lassign [sta::instance_power $inst $scene] i s l
    set internal [expr {$internal + $i}]
    set switching [expr {$switching + $s}]
    set leakage [expr {$leakage + $l}]
  }
  list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]
}

set lines {}
lappend lines "clock power of $::env(REPORT_DB), typical corner, parasitics $::env(PARASITICS), clocks at the SDC's rate, data held"
lassign [group_power $tree] internal switching total
lappend lines [format "tree cells %d: internal %.3f mW, switching %.3f mW, total %.3f mW" [llength $tree] $internal $switching $total]
lassign [group_power $gates] internal switching gate_total
lappend lines [format "clock gates %d: total %.3f mW" [llength $gates] $gate_total]
lappend lines [format "clock network (tree cells and gates): %.3f mW" [expr {$total + $gate_total}]]
lassign [group_power $registers] internal switching register_total
lappend lines [format "registers %d, clock pins alone: internal %.3f mW, total %.3f mW" [llength $registers] $internal $register_total]

set report [open $::env(POWER_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
