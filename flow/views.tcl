source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir

# one corner a session, because with several corners loaded a model takes the slow corner's
# clock-to-output at the fast corner too and hides hold misses at the chip
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# modes
# the models are written without the port drivers of the constraints, because write_timing_model
# counts an input's driving cell into every arc from that input
set modes {}
foreach sdc $::env(MODE_SDCS) {
  set mode [file rootname [file tail $sdc]]
  set source [open $sdc]
  set target [open $work_dir/$mode.sdc w]
  foreach line [split [read -nonewline $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $::env(VIEW_LIBS)
  lappend modes $mode
}

# parasitics
# the capacitance is scaled as the sign-off scales it at the slow and fast corners, and the delivered
# file is read back, so that the models stand on exactly its values. The scenes are made first,
# because a scene made after read_spef is timed without wires.
set spef $view_dir/${design_top}_$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.nominal
set capacitance_scale 1
if {[info exists extraction_scale($corner)]} {
  set capacitance_scale $extraction_scale($corner)
}
set source [open $spef.nominal]
set target [open $spef.tmp w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    if {![regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+([A-Za-z]+)\s*$} $line -> unit_value unit_name]} {
      error "views: unreadable capacitance unit in the extraction: $line"
    }
    set line "*C_UNIT [expr {$unit_value * $capacitance_scale}] $unit_name"
    incr scaled
  }
  puts $target $line
}
close $source
close $target
if {$scaled != 1} {
  error "views: the extraction has $scaled capacitance units"
}
file delete $spef.nominal
file rename -force $spef.tmp $spef
read_spef $spef

# port budgets count from the tree's mean arrival on the extracted wires
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $work_dir/$mode.sdc
}
set_mode [lindex $modes 0]

# timing of each scene
set summary [open $work_dir/timing_$corner.summary w]
foreach mode $modes {
  set scene ${mode}_$corner
  set line [format "views %-10s setup WNS %7.3f TNS %9.3f hold WNS %7.3f TNS %9.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts $line
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end > $work_dir/timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $work_dir/timing_$scene.rpt
}
close $summary

# operating conditions of the corner's cell library
set source [open [lindex $::env(VIEW_LIBS) 0]]
set header ""
while {[gets $source line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
  append header $line \n
}
close $source
if {![regexp {default_operating_conditions\s*:\s*"?([^";\s]+)} $header -> conditions_name]} {
  error "views: the $corner corner's cell library has no default operating conditions"
}
if {![regexp "operating_conditions\\s*\\(\\s*\"?$conditions_name\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $header -> body]} {
  error "views: operating conditions $conditions_name not found"
}
foreach name {process temperature voltage} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $body -> condition($name)]} {
    error "views: operating conditions $conditions_name give no $name"
  }
}

# timing models
# a model has no operating conditions and takes its nominal values from one of its libraries (an
# SRAM's -55 C at the fast corner), so both are set to those of the corner's cell library
foreach mode $modes {
  set library ${design_top}_${mode}_$corner
  write_timing_model -scene ${mode}_$corner -library_name $library -cell_name $design_top $work_dir/$library.lib
  set source [open $work_dir/$library.lib]
  set text [read $source]
  close $source
  set conditions "  operating_conditions ($conditions_name) {\n"
  foreach name {process temperature voltage} {
    if {![regsub "\n(\\s*nom_$name\\s*:\\s*)\[^;\n\]+;" $text "\n\\1$condition($name);" text]} {
      error "views: $library.lib has no nom_$name"
    }
    append conditions "    $name : $condition($name);\n"
  }
  append conditions "  }\n  default_operating_conditions : $conditions_name;\n"
  regexp -indices "\n\\s*nom_voltage\[^\n\]*\n" $text place
  set text [string replace $text [lindex $place 1] [lindex $place 1] "\n$conditions"]
  set target [open $view_dir/$library.lib.tmp w]
  puts -nonewline $target $text
  close $target
  file rename -force $view_dir/$library.lib.tmp $view_dir/$library.lib
}

# constraints for the chip
# written in the slow session, whose delays pick the reference pins of the port budgets, and
# without driving cells, which a chip session with several corners would take from the slow library
if {$corner eq "slow"} {
  foreach mode $modes {
    write_sdc -mode $mode $view_dir/${design_top}_$mode.sdc.tmp
    file rename -force $view_dir/${design_top}_$mode.sdc.tmp $view_dir/${design_top}_$mode.sdc
  }
}
