source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

read_corners
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers

if {$::env(PARASITICS) eq "extracted"} {
  read_extracted
} else {
  estimate_parasitics -placement
}
# the reference pins of the port budgets are chosen again on timed wires
read_modes

set report_dir $flow_dir/reports
file mkdir $report_dir
set stem $report_dir/$::env(REPORT_NAME)

set summary [open $stem.summary w]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  set line [format "%s %-10s setup WNS %7.3f TNS %9.3f hold WNS %7.3f TNS %9.3f" $::env(REPORT_NAME) $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts $line

  report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end > $stem.$scene.max.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $stem.$scene.max.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end > $stem.$scene.min.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $stem.$scene.min.rpt
}

# gating checks at the clock gates' enable pins
set enable_pins [get_pins -hierarchical */GATE]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -to $enable_pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "report_timing: no gating check in $scene ($delay)"
    }
    lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  }
  set line [format "%s %-10s gating setup %7.3f hold %7.3f at %d enables" $::env(REPORT_NAME) $scene {*}$slacks [llength $enable_pins]]
  puts $summary $line
  puts $line
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
