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
