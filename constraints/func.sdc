# clocks
# sclk runs at the standard grade's 8.138 ns unless SCLK_PERIOD_NS names a faster grade's period, as a
# Tcl or an environment variable: the sign-off's fast levels set it by their modes' vars, and the layout
# stages, views and path reports by the environment; synthesis leaves it unset
if {[info exists ::SCLK_PERIOD_NS]} {
  set sclk_period $::SCLK_PERIOD_NS
} elseif {[info exists ::env(SCLK_PERIOD_NS)]} {
  set sclk_period $::env(SCLK_PERIOD_NS)
} else {
  set sclk_period 8.138
}
create_clock -name sclk -period $sclk_period [get_ports sclk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks sclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {sclk hclk}]

# functional mode
# scan multiplexers, clock gate test enables and the reset bypass stay on their functional legs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester leaves the scan inputs low outside shift, and with scan_en low they reach no register
set_case_analysis 0 [get_ports {scan_in[*]}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set sclk_ports [at_mean_arrival sclk]
set hclk_ports [at_mean_arrival hclk]

# beam input, west
set_input_delay {*}$sclk_ports -max 3.3 [get_ports {beam_valid beam_data[*]}]
set_input_delay {*}$sclk_ports -min 0.0 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$sclk_ports -max 3.3 [get_ports beam_ready]
set_output_delay {*}$sclk_ports -min 0.0 [get_ports beam_ready]

# ping, east
set_input_delay {*}$sclk_ports -max 3.7 [get_ports {ping_start ping_index[*]}]
set_input_delay {*}$sclk_ports -min 0.0 [get_ports {ping_start ping_index[*]}]

# detections, south
set_input_delay {*}$sclk_ports -max 4.1 [get_ports det_ready]
set_input_delay {*}$sclk_ports -min 0.0 [get_ports det_ready]
set_output_delay {*}$sclk_ports -max 4.1 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$sclk_ports -min 0.0 [get_ports {det_valid det_data[*]}]

# control, south
set_input_delay {*}$hclk_ports -max 10.0 [get_ports -filter "direction == input" {ahb_h* hresetn}]
set_input_delay {*}$hclk_ports -min 0.0 [get_ports -filter "direction == input" {ahb_h* hresetn}]
set_output_delay {*}$hclk_ports -max 10.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_ports -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# scan outputs, north
# outside shift nothing samples the scan outputs and the specification gives them no budget, so they keep only a bound
set_max_delay 8.0 -to [get_ports {scan_out[*]}]

# sclk reset
# sresetn is asynchronous and only enters the reset synchronizer, so its arrival needs a bound and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports sresetn]
set_false_path -hold -from [get_ports sresetn]

# sclk and hclk crossings
# the configuration and status handshakes pass through sync_2ff and hold their data until acknowledged, so a bound of one sclk period is enough;
# the bound is the shorter of the specification's 8.0 ns and that period, so that it stays within one period at every grade
set crossing_bound [expr {min(8.0, $sclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sclk]
# the two clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks sclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sclk]
