source flow/settings.tcl
set_thread_count $thread_count

# one corner and one mode a session, on the sign-off's extracted wires
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set side $::env(PATHS_SIDE)
set report $::env(PATHS_REPORT)
set fields {input_pin slew cap fanout}

# worst paths of every group
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 4 > $report

# worst path of each port group, inputs from their ports and outputs to theirs
foreach {group direction pattern} $::env(PATHS_PORT_GROUPS) {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    error "report_paths: port group $group has no $direction port"
  }
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set handle [open $report a]
  puts $handle "port group $group $direction"
  close $handle
  report_checks -path_delay $side $way $ports -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 4 >> $report
}
