set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(MACRO_LEFS)]

set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
# every register keeps its name and polarity, so that the equivalence and sign-off checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options [list -top $::env(DESIGN_TOP)]
foreach parameter $::env(DESIGN_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

# clock gates stay even where an enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

write_netlist $out/synth.v
write_register_record $out/registers.txt

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
