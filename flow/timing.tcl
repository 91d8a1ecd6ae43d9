# timing scenes: every mode at the slow and the fast corner, named MODE_CORNER
set modes [lmap sdc $::env(MODE_SDCS) { file rootname [file tail $sdc] }]
set main_mode [lindex $modes 0]

proc read_corners {} {
  global main_mode
  define_corners ${main_mode}_slow ${main_mode}_fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner ${main_mode}_slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ${main_mode}_fast $lib
  }
}

# each mode gets its scenes before its constraints, which look at them for the tree's arrivals;
# a later call reads the constraints again
set scenes_made 0
proc read_modes {} {
  global modes main_mode scenes_made
  if {!$scenes_made} {
    set_mode $main_mode
    foreach mode [lrange $modes 1 end] {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    }
    set scenes_made 1
  }
  foreach mode $modes sdc $::env(MODE_SDCS) {
    read_sdc -mode $mode $sdc
  }
  set_mode $main_mode
}

# extracted wires for every scene, with the capacitance scaled by the scene's corner as the sign-off
# scales it; the nominal extraction read a weak cell on a 60 fF net 0.47 ns faster than the sign-off (R27)
proc read_extracted {} {
  global extraction_rules extraction_scale flow_dir
  set folder $flow_dir/parasitics
  file mkdir $folder
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $folder/nominal.spef
  foreach corner [array names extraction_scale] {
    set input [open $folder/nominal.spef]
    set output [open $folder/$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $extraction_scale($corner) PF"
      }
      puts $output $line
    }
    close $input
    close $output
  }
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set corner [lindex [split $scene _] end]
    if {![info exists extraction_scale($corner)]} {
      error "read_extracted: scene $scene has no corner of the extraction scale"
    }
    read_spef -corner $scene $folder/$corner.spef
  }
  file delete $folder/nominal.spef
}
