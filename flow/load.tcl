source flow/settings.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set stage_number [lindex [split $stage _] 0]
set previous [lsearch -inline [lsort [glob -nocomplain -directory $flow_dir -tails {[1-9]_*.odb}]] "[expr {$stage_number - 1}]_*.odb"]

if {$stage_number == 1} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {$stage_number == 1} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design_top
} else {
  read_db $flow_dir/$previous
}

read_sdc $::env(SYNTH_SDC)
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
