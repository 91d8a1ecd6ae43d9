source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set stage_number [lindex [split $stage _] 0]
set previous [lsearch -inline [lsort [glob -nocomplain -directory $flow_dir -tails {[1-9]_*.odb}]] "[expr {$stage_number - 1}]_*.odb"]

# up to placement the main mode is timed at the slow corner, from the clock tree on every mode at both
set all_scenes [expr {$stage_number >= $clock_tree_stage}]

if {$stage_number == 1} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
if {$all_scenes} {
  read_corners
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
if {$stage_number == 1} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design_top
} else {
  read_db $flow_dir/$previous
}
# from the clock tree on, the stages size and buffer alone and keep the placed netlist's logic
if {$stage_number >= $clock_tree_stage} {
  source $::env(PNR_KEEP_LOGIC)
}

# port budgets count from the tree's mean arrival once it is built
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
