# clocks
# both clocks come from the tester at 25 MHz during shift
create_clock -name sclk -period 40.0 [get_ports sclk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks {sclk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sclk hclk}]

# shift mode
# every register takes its scan input, both clock gates are open and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester keeps both resets released while it shifts
set_case_analysis 1 [get_ports {sresetn hresetn}]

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

# scan chains 0 to 6 on sclk, 7 on hclk, north
set_input_delay {*}$sclk_ports -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sclk_ports -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$hclk_ports -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sclk_ports -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sclk_ports -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$hclk_ports -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_ports -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# the tester holds the functional inputs while it shifts
set_case_analysis 0 [get_ports {beam_valid beam_data[*] ping_start ping_index[*] det_ready}]
set_case_analysis 0 [get_ports -filter "direction == input" {ahb_h*}]
# nothing samples the functional outputs while the chains shift, and the specification gives them no budget in this mode, so they keep only a bound
set_max_delay 8.0 -to [get_ports {beam_ready det_valid det_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# sclk and hclk crossings
# the tester runs the two shift clocks without a stated phase, so functional paths between them keep the functional bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sclk]
# the two clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks sclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sclk]
