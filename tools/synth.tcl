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

# port registers keep an ungated clock, so that the port timing stays as the chip sees it
# the clock, reset and test inputs are left out, since they reach nearly every register
set skipped [lmap port [get_ports -quiet $::env(UNGATED_PORT_SKIP)] { get_full_name $port }]
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $skipped} continue
  foreach register [get_fanout -from $port -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $register] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach register [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $register] 1
  }
}

# gating exceptions name whole words, with any index of an array of words matched by ?
set sources {}
set words {}
foreach register [dict keys $port_registers] {
  regsub {\$_[A-Z0-9_]+_$} $register {} source
  dict set sources $source 1
  regsub {\[[0-9]+\]$} $source {} word
  dict set words [string map {[ ? ] ?} $word] 1
}
set sources [lsort [dict keys $sources]]
set listing [open $out/port_registers.txt w]
puts $listing [join $sources \n]
close $listing
set ungated [lsort [dict keys $words]]
puts "port registers kept ungated: [llength $sources] in [llength $ungated] words"

# enables become clock gates of the scan gate cell, shared by at least CLOCK_GATE_MIN_BITS registers
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) -except $ungated

# the build is timed by one period for every clock: under the SDC's clocks the enables of most units
# were taken as untimed and kept their multiplexers (R31); the layout times the full constraints
synthesize -effort $::env(SYNTH_EFFORT) -period $::env(SYNTH_PERIOD_NS) -stages $out/stages -removed $out/removed.txt

write_netlist $out/synth.v
write_register_record $out/registers.txt

# no port register may end behind a gate that synthesis made
set record [open $out/registers.txt]
set behind {}
while {[gets $record line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] in $sources && [string match "*behind the clock gate clockgate*" [lindex $fields 5]]} {
    lappend behind [lindex $fields 0]
  }
}
close $record
if {[llength $behind]} {
  error "synthesis: [llength $behind] port registers behind clock gates, such as [lindex $behind 0]"
}
write_hints $out/hints

# reports against the main mode
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
