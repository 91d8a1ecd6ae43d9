# Power of the clock network of a database at the typical corner, the sign-off's power corner, with
# the clocks at the workload's rate: every tree cell and clock gate (internal and switching power of
# its output net, register clock pins and wire included), and the clock-pin power of the registers
# with their data held. Data activity is left out, so the figure follows the tree alone. A gate's
# branch runs at the share of the workload in which its enable is high, read from the workload's
# SAIF; without one every branch is counted as enabled.
#
# REPORT_DB    the database
# PARASITICS   estimated (placement), routed (global routes) or extracted (routed wires)
# TYP_LIBS     the typical corner's Liberty files
# MODE_SDC     the main mode's constraints
# POWER_REPORT the file to write
# POWER_SAIF   the workload's activity of the same netlist (optional), POWER_SCOPE its instance
source flow/settings.tcl
source flow/saif.tcl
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

# gate enables
# the latch passes a clock pulse in the cycles whose enable is high at the falling edge, and the
# enable changes on rising edges, so the share of the time with GATE high stands for the share of
# cycles with a pulse; the output then toggles at that share of the clock's rate
set saif_nets {}
if {[info exists ::env(POWER_SAIF)] && $::env(POWER_SAIF) ne ""} {
  set saif [read_saif_nets $::env(POWER_SAIF) $::env(POWER_SCOPE)]
  dict for {name values} [dict get $saif nets] {
    dict set saif_nets [regsub -all {\\(.)} $name {\1}] $values
  }
}
set gate_lines {}
foreach gate $gates {
  set clock_pin [get_pins $gate/CLK]
  lassign [get_property $clock_pin activity] density duty
  set open 1.0
  set simulated ""
  if {[dict size $saif_nets]} {
    set enable [get_full_name [get_nets -of_objects [get_pins $gate/GATE]]]
    if {![dict exists $saif_nets $enable]} {
      error "report_clock_power: the enable $enable of $gate is not in $::env(POWER_SAIF)"
    }
    lassign [dict get $saif_nets $enable] t0 t1
    if {$t0 + $t1 == 0} {
      error "report_clock_power: the enable $enable of $gate is never known in $::env(POWER_SAIF)"
    }
    set open [expr {double($t1) / ($t0 + $t1)}]
    set output [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
    set input [get_full_name [get_nets -of_objects $clock_pin]]
    if {[dict exists $saif_nets $output] && [dict exists $saif_nets $input] && [lindex [dict get $saif_nets $input] 3] > 0} {
      set simulated [format ", simulated GCLK toggles %.2f%% of CLK's" \
        [expr {100.0 * [lindex [dict get $saif_nets $output] 3] / [lindex [dict get $saif_nets $input] 3]}]]
    }
  }
  set_power_activity -pins [get_pins $gate/GCLK] -density [expr {$density * 1e-9 * $open}] -duty [expr {0.5 * $open}]
  lappend gate_lines [format "  %s: enable high in %.2f%% of the workload%s" $gate [expr {100 * $open}] $simulated]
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
set periods [join [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }] ", "]
lappend lines "clock power of $::env(REPORT_DB), typical corner, parasitics $::env(PARASITICS), clocks at the SDC's rate ($periods), data held"
if {[dict size $saif_nets]} {
  lappend lines "gated branches at the share of the workload with their enable high, from $::env(POWER_SAIF)"
} else {
  lappend lines "gated branches counted as enabled in every cycle: no workload activity given"
}
lappend lines {*}$gate_lines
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
