source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set stage_number [lindex [split $stage _] 0]

# up to placement the main mode is timed at the slow corner, from the clock tree on every mode at both
set all_scenes [expr {$stage_number >= $clock_tree_stage}]

if {$all_scenes} {
  read_corners
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(STAGE_INPUT)

if {$all_scenes} {
  set ::clock_tree_built [expr {$stage_number > $clock_tree_stage}]
  read_modes
} else {
  read_sdc $::env(SYNTH_SDC)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc save_stage {} {
  global flow_dir stage
  write_db $flow_dir/$stage.odb.tmp
  write_def $flow_dir/$stage.def
  file rename -force $flow_dir/$stage.odb.tmp $flow_dir/$stage.odb
}
