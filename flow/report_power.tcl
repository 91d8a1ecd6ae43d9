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
extract_parasitics -ext_model_file $extraction_rules -for_timing

# workload activity
# read_saif matches the file's names to pins of the scope's instance, which in a flat netlist are
# the ports alone, so every net of the scope then gives its own activity to each pin on it
set saif_path $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set saif [read_saif_nets $saif_path $scope]
read_saif -scope $scope $saif_path
set duration [dict get $saif duration_ns]
set matched 0
set unmatched {}
set applied [dict create]
dict for {name values} [dict get $saif nets] {
  lassign $values t0 t1 tx tc
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    lappend unmatched $name
    continue
  }
  incr matched
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  # the share of time high is taken over the time that the net was known, since the netlist
  # starts from X
  set known [expr {$t0 + $t1}]
  set duty [expr {$known > 0 ? double($t1) / $known : 0.0}]
  set_power_activity -pins $pins -density [expr {$tc / $duration}] -duty $duty
  dict set applied [get_full_name $net] [list [expr {$tc / $duration * 1e9}] $duty]
}
puts "report_power: [dict size [dict get $saif nets]] nets in $scope of $saif_path over [format %.3f [expr {$duration / 1e3}]] us, $matched on nets of the design"
if {!$matched} {
  error "report_power: no net of $scope in $saif_path is a net of the design"
}

# instances and pins
set table_dir $::env(POWER_TABLES)
file mkdir $table_dir
set scene [sta::cmd_scene]
set instances [open $table_dir/instances.tsv.tmp w]
set pins [open $table_dir/pins.tsv.tmp w]
puts $instances [join {instance master internal_w switching_w leakage_w total_w} \t]
puts $pins [join {instance pin direction net density_per_s duty origin} \t]
set pin_count 0
set annotated 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  puts $instances [join [list $name $master {*}[sta::instance_power $inst $scene]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set net_name [get_full_name $net]
    lassign [get_property $pin activity] density pin_duty origin
    incr pin_count
    # the property rounds the duty to three places, too coarse for a hold share near a bin's edge
    if {$origin eq "user" && [dict exists $applied $net_name]} {
      incr annotated
      lassign [dict get $applied $net_name] density pin_duty
    }
    puts $pins [join [list $name [get_property $pin lib_pin_name] $direction $net_name $density $pin_duty $origin] \t]
  }
}
close $instances
close $pins

# the report must not stand on activity that the timer made up
set least_share 0.95
set share [expr {$pin_count ? double($annotated) / $pin_count : 0.0}]
puts [format "report_power: %d of %d signal pins (%.2f%%) take the workload's activity" $annotated $pin_count [expr {100 * $share}]]
if {$share < $least_share} {
  file delete $table_dir/instances.tsv.tmp $table_dir/pins.tsv.tmp
  error [format "report_power: only %.2f%% of the signal pins take activity from %s (at least %.0f%% needed); first names not in the design: %s" \
    [expr {100 * $share}] $saif_path [expr {100 * $least_share}] [lrange $unmatched 0 4]]
}
file rename -force $table_dir/instances.tsv.tmp $table_dir/instances.tsv
file rename -force $table_dir/pins.tsv.tmp $table_dir/pins.tsv
set summary [open $table_dir/activity.txt w]
puts $summary "saif\t$saif_path"
puts $summary "scope\t$scope"
puts $summary "duration_ns\t$duration"
puts $summary "saif_nets\t[dict size [dict get $saif nets]]"
puts $summary "design_nets\t$matched"
close $summary
puts "report_power: wrote $table_dir/instances.tsv, pins.tsv and activity.txt"
