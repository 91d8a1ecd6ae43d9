# every stage
set design_top $::env(DESIGN_TOP)
set flow_dir $::env(FLOW_DIR)
set thread_count $::env(THREADS)
set signal_layers Metal1-Metal5
set supply_top_layer TopMetal1
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# floorplan: outline
# utilization counts cells and macros over the core less the keep-out, fill and decap excluded
set target_utilization 0.50
# standard-cell area grows by the scan flops (counted exactly at the floorplan) and by the
# clock tree, hold buffers and timing repair, allowed for by this factor, measured on release 1.3's
# routed base
set tree_repair_growth 1.07
set aspect_ratio 1.4
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set outline_step 10.0
# the base outline is fixed from the first routed run of the gated netlist, which reached 0.498 on
# the core derived here (R32); empty, the core is derived
set base_core_width 2520.00
set base_core_height 1799.28

# floorplan: keep-out for the top's process monitor, northwest corner of the die
set keepout_size 150.0

# floorplan: macros
# the eastern 15% of the die holds standard cells only
set macro_east_limit 0.85
set macro_halo 10.0
set minimum_channel 50.0
set fft_channel 60.0
# band under the CFAR buffers for the detection FIFO and the south pins
set cfar_band 120.0
set cfar_channel 60.0
set corner_turn_master RM_IHPSG13_1P_512x64_c2_bm_bist
set fft_master RM_IHPSG13_1P_64x64_c2_bm_bist
set cfar_master RM_IHPSG13_1P_256x32_c2_bm_bist

# floorplan: tracks, IHP pitches on Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
# north and south pins stay west of this share of the base die, so that they fall outside the
# eastern tenth of the narrowed outline too
set pin_east_limit 0.78
set narrowing 0.107
set pin_edge_clearance 20.0
set north_pin_pitch 10.0
set south_pin_pitch_max 8.0
set west_pin_pitch_max 5.0
set east_pin_pitch 10.0
# east pins keep this distance from the south edge in every revision
set east_pin_offset 300.0

# power grid
set rail_width 0.44
set topmetal1_strap_width 2.2
# the first strap stands at the core's west edge, because the rails' west ends in the channels
# between corner-turn banks hold dense repeaters, which a first VDD strap 51 um in left 1.4% down
set topmetal1_strap_pitch 37.8
set topmetal1_strap_offset 1.9
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
# the drop is analysed at the slow corner's supply
set supply_volts 1.08

# scan
set scan_chains_sclk 7
set scan_chain_hclk 7
set scan_enable_port scan_en
set scan_band 20.0
array set scan_master {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# spares
# groups of spare cells for late changes in metal, the kinds and counts of each group by line
set spare_kinds {
  sdff sg13g2_sdfrbpq_1
  aoi sg13g2_a21oi_1
  nand sg13g2_nand2_1
  mux sg13g2_mux2_1
  buf sg13g2_buf_8
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  diode sg13g2_antennanp
}
set spare_lines {
  {sdff 1 aoi 1 nand 1}
  {mux 1 buf 1 nor 1 inv 2 diode 1 tie 3}
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# a checkerboard of this pitch puts every place within that distance (x plus y) of a point, and
# groups are added where the macros leave a place farther than the target from every group
set spare_pitch 140.0
set spare_reach_target 140.0
set spare_search_rows 40
set spare_sample_step 10.0
set spare_sample_rows 2

# ties
# the kit's default fanout limit
set tie_fanout 8
set tie_band 40.0
set tie_span 80.0

# global placement
set place_density 0.60
set place_seed 1

# ports
set held_inputs {test_mode scan_en scan_in[*]}
set port_buffer_cell sg13g2_buf_2

# clock tree
set clock_tree_stage 8
# the cells' fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
# leaves fill to eight only with a slew aim above the library's default (84 ps) and clusters wider
# than 60 um; 150 ps at the slow corner is about 100 ps at the typical one, where the limit is 150
set cts_cluster_diameter 120.0
set cts_sink_slew 0.150
# buf_16 cells 800 um apart take the gates to level 3 and 4 and the free branch to 10 levels,
# against 8, 9 and 17 at 300 um
set cts_buffer_distance 800.0
# a clock gate that the tree builder leaves without a tree drives its registers through this buffer
set gate_buffer_cell sg13g2_buf_2
# the sign-off's slow corner read up to 0.08 ns less setup slack than the routed flow (R27, run 1)
set setup_margin 0.10
# setup repair sizes and buffers alone: it copies no gate and swaps no pin, so that every stage after
# placement keeps the synthesized netlist's logic in both revisions
set setup_repair_options {-skip_gate_cloning -skip_pin_swap}
# useful skew after the tree: a register that misses setup by up to skew_capture_slack while the paths
# that it launches keep skew_launch_slack or more gets a later clock, one buffer of skew_buffer_cell
# ahead of its clock pin for each round; port registers keep the tree's arrival, which the port budgets
# count from, and the hold at the register's data pin must keep skew_hold_slack after the move
set skew_buffer_cell sg13g2_buf_2
set skew_capture_slack 0.20
set skew_launch_slack 0.45
set skew_hold_slack 0.20
set skew_rounds 3
# the SRAM inputs ask the longest hold times of the block (about 1 ns at the slow corner), so hold is
# repaired with margin
set hold_margin 0.10

# routing
# Metal1 carries the rails and cell pins, so signals are routed from Metal2 up
set route_layers Metal2-Metal5
array set route_adjustment {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set routed_hold_margin 0.05
# setup on extracted wires is repaired with the margin of the tree stage, since the sign-off's slow corner
# sees more capacitance than the flow's nominal extraction
set routed_setup_margin 0.10
# the sign-off scales the extracted capacitance by these factors at the slow and the fast corner
array set extraction_scale {slow 1.12 fast 0.88}
# the narrowed revision's mean sclk arrival is brought within this of the base's by buffers at its root
set latency_tolerance 0.025
set latency_pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set latency_pads_most 4
# the base's hclk tree is brought up to this mean arrival, above what either revision's tree reaches
# alone (0.739 and 0.805 ns in the flow's extraction), so that both revisions can meet it
set hclk_arrival_target 0.84
# the same for sclk, whose narrowed tree came out 0.225 ns later than the base's on release 2.2's
# netlist (1.933 against 1.708 ns in the flow's extraction)
set sclk_arrival_target 1.94
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# finish
# decap cells break the Metal1 spacing rule M1.b, so the rows are filled with plain fill cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
