source flow/settings.tcl
set_thread_count $thread_count

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir
set mode [file rootname [file tail $::env(MODE_SDC)]]
set stem $report_dir/placed_$mode

# slack by clock, slow corner, estimated wires
set stream [open $stem.summary w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  puts $stream "setup_slack $name $slack"
}
puts $stream "setup_wns [sta::worst_slack -max]"
puts $stream "setup_tns [sta::total_negative_slack -max]"
puts $stream "hold_wns [sta::worst_slack -min]"
close $stream

file delete $stem.max.rpt
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 20 -endpoint_path_count 1 -format end >> $stem.max.rpt
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $stem.max.rpt
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $stem.min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

puts [exec cat $stem.summary]
