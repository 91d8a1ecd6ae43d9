source flow/settings.tcl
set_thread_count $thread_count

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules -for_timing

set report_dir $flow_dir/reports
file mkdir $report_dir
report_power > $report_dir/power.rpt
puts [exec cat $report_dir/power.rpt]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts

  # fed along the TopMetal1 straps, which are the block's supply pins
  analyze_power_grid -net $net -source_type STRAPS

  # fed only at both ends of each TopMetal1 strap, as by a ring round the block
  set sources $report_dir/$net.vsrc
  set stream [open $sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_top_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set half [expr {[$box getDX] / 2.0 / $units}]
      foreach y [list [expr {[$box yMin] / double($units) + $half}] [expr {[$box yMax] / double($units) - $half}]] {
        puts $stream "$x, $y, [expr {2 * $half}], $volts"
      }
    }
  }
  close $stream
  analyze_power_grid -net $net -vsrc $sources
}
