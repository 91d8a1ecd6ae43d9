R20: worst paths of release 1.2
===============================

The worst paths of both revisions, from the whole sign-off of release 1.2
(R24). ``make report-paths`` ran after each revision's sign-off, as part of
``make signoff``, with one timing session a mode and corner: the routed
database, the sign-off's own SPEF of that corner, the mode's constraints and
the corner's Liberty, setup at the slow corner and hold at the fast one.
``scripts/path_table.py`` tabulated the reports and held each session's worst
slack to the sign-off's own (``timing/MODE/CORNER/sta.tsv``)::

  base:
  func setup: worst slack +0.5460 ns here, +0.5465 ns by the sign-off
  func hold: worst slack +0.0830 ns here, +0.0830 ns by the sign-off
  shift setup: worst slack +1.3958 ns here, +1.3964 ns by the sign-off
  shift hold: worst slack +0.0830 ns here, +0.0830 ns by the sign-off
  narrowed:
  func setup: worst slack +0.5432 ns here, +0.5436 ns by the sign-off
  func hold: worst slack +0.1015 ns here, +0.1011 ns by the sign-off
  shift setup: worst slack +1.7483 ns here, +1.7485 ns by the sign-off
  shift hold: worst slack +0.1015 ns here, +0.1012 ns by the sign-off

The two differ by 0.5 ps at most. The sign-off reads its own copies of the
SRAM models and the session the kit's, and the difference was not traced
further. ``make report-paths-fails`` shows the table
rejecting a report whose worst path is not the sign-off's and a line that it
cannot read.

In the tables the launch and capture arrivals carry the 5% derates, late at
launch and early at capture, and the common clock path credit gives back the
part of that difference that both clock paths share. Logic levels count the
cells between the launching pin and the endpoint, without the launching
register or macro. Cell delay includes the clock-to-output of the launching
register, and wire delay is the sum of the delays from each driver to the
next pin. The tables below were written by ``scripts/path_table.py``.

The sign-off's own report of the worst base path
(``timing/func/slow_1p08V_125C/setup.rpt``) ends::

  Startpoint: u_fft.u_stage_6.out_sample[2]$_DFF_P_
  Endpoint: u_fft.u_twiddle_6.imaginary_product[29]$_DFF_P_
     8   35.8011    0.1273    0.2015    9.9679 ^ clkbuf_leaf_150__000526_/X (sg13g2_buf_2)
                    0.1273    0.0025    9.9704 ^ u_fft.u_twiddle_6.imaginary_product[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500    9.7204   clock uncertainty
                              0.1466    9.8669   clock reconvergence pessimism
                             -0.3217    9.5452   library setup time
                                        9.5452   data required time
                                       -8.9987   data arrival time
                                        0.5465   slack (MET)

What limits them
----------------

Every one of the five worst setup paths of the base, and four of the
narrowed revision's five, ends at the product register of a multiplier:
the twiddle multipliers of FFT stages 2, 4 and 6, the CFAR's threshold
product (``digit_product``) and, in the narrowed revision, the Hann window.
They cross 31 to 37 cells in 6.8 to 7.0 ns, mostly ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_nor2_1`` and ``sg13g2_xor2_1`` of the partial
product sums and the carry chain, with 0.02 to 0.04 ns of wire, so neither
placement nor routing limits them. Their clocks are balanced: the derated
launch stands 0.12 to 0.26 ns after the derated capture, and the common path
credit gives 0.10 to 0.16 ns of that back. What limits each is one
multiplier's depth in one cycle, which the frozen RTL sets.

The narrowed revision's third path, ``u_corner_turn.captured_bank[0]`` to
``u_corner_turn.out_sample[27]``, is the corner turn's read selection behind
its captured SRAM data, 10 cells with 0.31 ns of wire, where the read data
crosses from the corner-turn column on the west edge.

The worst hold paths run from registers into the data and address pins of
the SRAMs (FFT delay lines, CFAR buffers, corner-turn banks), through the
hold cells that repair put there or none. The tree clocks the SRAMs 0.2 to
0.3 ns ahead of their registers for the read paths, and the SRAMs' hold
requirement is 0.39 ns at the fast corner, so repair left these paths
+0.08 to +0.11 ns, above the goals.

Of the port groups the beam inputs have the least setup margin in both
revisions: ``beam_valid`` reaches the hop control's counters through 20 to 21
cells after its 3.3 ns budget. The AHB-Lite inputs have the least hold margin
(+0.112 and +0.113 ns), the detection outputs the next (+0.120 ns in both). In shift mode the worst setup path is an AHB-Lite
read data output under the 8 ns bound of the limits, which has no capture
clock, and the scan ports have more than 25 ns to spare.

What would be tried next
------------------------

For the two worst paths, the stage-6 twiddle product and the CFAR threshold
product:

1. Size the carry chain. The cells on both paths are almost all of size 1,
   and the routed ECO repairs only slew, load and hold. A setup repair on
   the routed database with a margin above the present slack would size
   these chains up, within the [frozen] table, which allows sizing and
   buffering.
2. Delay the product registers' clock. Their leaves could be delayed by the
   slack of the paths that leave those registers (into the sum of the
   complex product) with ``insert_buffer -load_pins`` on the leaf nets after
   the tree, as useful skew. This needs those paths' slack first.
3. A deeper pipeline of the multipliers, which would give the most, is an
   RTL change and is out of reach while the RTL is frozen.

The picture shows the two paths over the routed base, the stage-6 twiddle
product in red and the CFAR threshold product in blue, with a square at each
end (``make paths-picture``).

.. image:: ../doc/images/dfb_paths.png
   :width: 600

Base revision
-------------

.. list-table:: Base, func, setup, worst 5
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_fft.u_stage_6.out_sample[2]$_DFF_P_``
     - ``u_fft.u_twiddle_6.imaginary_product[29]$_DFF_P_``
     - ``u_fft.u_twiddle_6``
     - 32
     - 6.956
     - 0.029
     - 2.014
     - 1.832
     - 0.146
     - +0.546
   * - ``u_cfar.total[4]$_DFF_P_``
     - ``u_cfar.digit_product[1][39]$_DFF_P_``
     - ``u_cfar``
     - 36
     - 6.891
     - 0.036
     - 1.988
     - 1.808
     - 0.135
     - +0.590
   * - ``u_fft.u_twiddle_4.cosine_ahead[1]$_DFF_P_``
     - ``u_fft.u_twiddle_4.real_product[27]$_DFF_P_``
     - ``u_fft.u_twiddle_4``
     - 37
     - 6.812
     - 0.032
     - 2.030
     - 1.797
     - 0.102
     - +0.592
   * - ``u_fft.u_stage_6.out_sample[2]$_DFF_P_``
     - ``u_fft.u_twiddle_6.imaginary_product[30]$_DFF_P_``
     - ``u_fft.u_twiddle_6``
     - 32
     - 6.897
     - 0.029
     - 2.014
     - 1.832
     - 0.146
     - +0.601
   * - ``u_fft.u_twiddle_4.cosine_ahead[1]$_DFF_P_``
     - ``u_fft.u_twiddle_4.real_product[29]$_DFF_P_``
     - ``u_fft.u_twiddle_4``
     - 37
     - 6.796
     - 0.031
     - 2.030
     - 1.795
     - 0.102
     - +0.604

.. list-table:: Base, func, setup, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - beam inputs
     - 3.3
     - ``beam_valid``
     - ``u_hop_ctrl.users[3]$_DFFE_PP0P_``
     - ``u_hop_ctrl``
     - 20
     - 3.083
     - 0.120
     - 1.979
     - 1.780
     - 0.000
     - +0.853
   * - beam outputs
     - 3.3
     - ``u_hop_ctrl.beam_ready$_DFF_PP0_``
     - ``beam_ready``
     - ``u_hop_ctrl``
     - 5
     - 2.240
     - 0.089
     - 1.981
     - 1.585
     - 0.045
     - +2.113
   * - ping inputs
     - 3.7
     - ``ping_index[0]``
     - ``u_hop_ctrl.ping_index_late[0]$_DFF_P_``
     - ``u_hop_ctrl``
     - 2
     - 1.282
     - 0.054
     - 1.979
     - 1.732
     - 0.000
     - +2.104
   * - det inputs
     - 4.1
     - ``det_ready``
     - ``u_det_out.entry[2][53]$_DFFE_PP_``
     - ``u_det_out``
     - 13
     - 2.010
     - 0.024
     - 1.979
     - 1.706
     - 0.000
     - +1.144
   * - det outputs
     - 4.1
     - ``u_det_out.entry[0][24]$_DFFE_PP_``
     - ``det_data[24]``
     - ``u_det_out``
     - 1
     - 0.868
     - 0.012
     - 1.926
     - 1.585
     - 0.045
     - +2.818
   * - ahb inputs
     - 10.0
     - ``ahb_hwdata[0]``
     - ``u_cfg_sync.snapshot[286]$_DFFE_PP_``
     - ``u_cfg_sync``
     - 14
     - 2.459
     - 0.026
     - 0.767
     - 0.696
     - 0.000
     - +6.613
   * - ahb outputs
     - 10.0
     - ``u_ahb_regs.data_word[9]$_DFFE_PN0P_``
     - ``ahb_hrdata[2]``
     - ``u_ahb_regs``
     - 14
     - 5.792
     - 0.047
     - 0.765
     - 0.250
     - 0.056
     - +3.646
   * - hresetn inputs
     - 10.0
     - ``hresetn``
     - ``u_ahb_regs.regs[60]$_DFFE_PN0P_``
     - ``u_ahb_regs``
     - 10
     - 1.957
     - 0.044
     - 0.767
     - 0.690
     - 0.000
     - +7.120

.. list-table:: Base, func, hold, worst 5
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.write_data[21]$_DFFE_PP_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 2
     - 0.249
     - 0.001
     - 0.755
     - 0.525
     - 0.044
     - +0.083
   * - ``u_fft.u_stage_2.g_delay_sram.u_delay.write_data[51]$_DFFE_PP_``
     - ``u_fft.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.u_macro``
     - ``u_fft.u_stage_2``
     - 1
     - 0.222
     - 0.002
     - 0.765
     - 0.528
     - 0.035
     - +0.085
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.write_data[22]$_DFFE_PP_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 2
     - 0.247
     - 0.001
     - 0.755
     - 0.525
     - 0.044
     - +0.085
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.write_data[13]$_DFFE_PP_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 2
     - 0.244
     - 0.001
     - 0.763
     - 0.525
     - 0.044
     - +0.086
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.write_data[9]$_DFFE_PP_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 2
     - 0.244
     - 0.001
     - 0.762
     - 0.525
     - 0.044
     - +0.086

.. list-table:: Base, func, hold, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - beam inputs
     - 0.0
     - ``beam_data[17]``
     - ``u_beam_in.pair_data[17]$_DFFE_PP_``
     - ``u_beam_in``
     - 3
     - 0.174
     - 0.008
     - 0.763
     - 0.849
     - 0.000
     - +0.135
   * - beam outputs
     - 0.0
     - ``u_hop_ctrl.beam_ready$_DFF_PP0_``
     - ``beam_ready``
     - ``u_hop_ctrl``
     - 5
     - 0.679
     - 0.064
     - 0.747
     - 0.873
     - 0.020
     - +0.617
   * - ping inputs
     - 0.0
     - ``ping_index[6]``
     - ``u_hop_ctrl.ping_index_late[6]$_DFF_P_``
     - ``u_hop_ctrl``
     - 2
     - 0.198
     - 0.024
     - 0.763
     - 0.820
     - 0.000
     - +0.225
   * - det inputs
     - 0.0
     - ``det_ready``
     - ``u_det_out.valid[0]$_DFF_PP0_``
     - ``u_det_out``
     - 4
     - 0.151
     - 0.008
     - 0.763
     - 0.807
     - 0.000
     - +0.165
   * - det outputs
     - 0.0
     - ``u_det_out.valid[0]$_DFF_PP0_``
     - ``det_valid``
     - ``u_det_out``
     - 1
     - 0.261
     - 0.002
     - 0.730
     - 0.873
     - 0.020
     - +0.120
   * - ahb inputs
     - 0.0
     - ``ahb_hwrite``
     - ``u_ahb_regs.data_read$_DFF_PN0_``
     - ``u_ahb_regs``
     - 2
     - 0.097
     - 0.002
     - 0.297
     - 0.328
     - 0.000
     - +0.112
   * - ahb outputs
     - 0.0
     - ``u_ahb_regs.data_read$_DFF_PN0_``
     - ``ahb_hrdata[0]``
     - ``u_ahb_regs``
     - 3
     - 0.293
     - 0.004
     - 0.297
     - 0.361
     - 0.018
     - +0.233
   * - hresetn inputs
     - 0.0
     - ``hresetn``
     - ``u_ahb_regs.regs[154]$_DFFE_PN0P_``
     - ``u_ahb_regs``
     - 3
     - 0.157
     - 0.013
     - 0.297
     - 0.328
     - 0.000
     - +0.156

.. list-table:: Base, shift, setup, worst 1
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_ahb_regs.data_word[9]$_DFFE_PN0P_``
     - ``ahb_hrdata[2]``
     - ``u_ahb_regs``
     - 14
     - 5.792
     - 0.047
     - 0.765
     - none
     - 0.000
     - +1.396

.. list-table:: Base, shift, setup, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - scan_in inputs
     - 10.0
     - ``scan_in[7]``
     - ``u_cfg_sync.snapshot[53]$_DFFE_PP_``
     - ``u_cfg_sync``
     - 2
     - 1.440
     - 0.098
     - 0.767
     - 0.697
     - 0.000
     - +27.343
   * - scan_out outputs
     - 10.0
     - ``u_cfar.capture_1[18]$_DFF_P_``
     - ``scan_out[2]``
     - ``u_cfar``
     - 5
     - 3.436
     - 0.116
     - 2.013
     - 1.395
     - 0.105
     - +25.830

.. list-table:: Base, shift, hold, worst 1
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.write_data[21]$_DFFE_PP_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 2
     - 0.249
     - 0.001
     - 0.755
     - 0.525
     - 0.044
     - +0.083

.. list-table:: Base, shift, hold, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - scan_in inputs
     - 0.0
     - ``scan_in[0]``
     - ``u_fft.u_stage_2.g_delay_sram.u_delay.capture[0]$_DFF_P_``
     - ``u_fft.u_stage_2``
     - 1
     - 0.174
     - 0.005
     - 0.763
     - 0.861
     - 0.000
     - +0.130
   * - scan_out outputs
     - 0.0
     - ``u_ahb_regs.data_word[4]$_DFFE_PN0P_``
     - ``scan_out[7]``
     - ``u_ahb_regs``
     - 4
     - 0.685
     - 0.085
     - 0.295
     - 0.368
     - 0.011
     - +0.697

Narrowed revision
-----------------

.. list-table:: Narrowed, func, setup, worst 5
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_fft.u_stage_6.out_sample[1]$_DFF_P_``
     - ``u_fft.u_twiddle_6.imaginary_product[29]$_DFF_P_``
     - ``u_fft.u_twiddle_6``
     - 31
     - 6.938
     - 0.031
     - 2.161
     - 1.961
     - 0.148
     - +0.543
   * - ``u_cfar.alpha_1[10]$_DFF_P_``
     - ``u_cfar.digit_product[2][39]$_DFF_P_``
     - ``u_cfar``
     - 34
     - 6.902
     - 0.026
     - 2.176
     - 1.965
     - 0.152
     - +0.573
   * - ``u_corner_turn.captured_bank[0]$_DFFE_PP0P_``
     - ``u_corner_turn.out_sample[27]$_DFFE_PP_``
     - ``u_corner_turn``
     - 10
     - 6.660
     - 0.313
     - 2.184
     - 2.089
     - 0.090
     - +0.585
   * - ``u_window.sample[2]$_DFFE_PP_``
     - ``u_window.out_sample[15]$_DFFE_PP_``
     - ``u_window``
     - 37
     - 6.968
     - 0.027
     - 2.139
     - 2.019
     - 0.155
     - +0.590
   * - ``u_fft.u_stage_2.out_sample[1]$_DFF_P_``
     - ``u_fft.u_twiddle_2.shared[28]$_DFF_P_``
     - ``u_fft.u_twiddle_2``
     - 31
     - 6.832
     - 0.024
     - 2.219
     - 1.961
     - 0.148
     - +0.595

.. list-table:: Narrowed, func, setup, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - beam inputs
     - 3.3
     - ``beam_valid``
     - ``u_hop_ctrl.pending[1]$_DFFE_PP0P_``
     - ``u_hop_ctrl``
     - 21
     - 2.938
     - 0.172
     - 2.158
     - 1.962
     - 0.000
     - +0.958
   * - beam outputs
     - 3.3
     - ``u_hop_ctrl.beam_ready$_DFF_PP0_``
     - ``beam_ready``
     - ``u_hop_ctrl``
     - 4
     - 2.872
     - 0.126
     - 2.168
     - 1.771
     - 0.068
     - +1.443
   * - ping inputs
     - 3.7
     - ``ping_index[3]``
     - ``u_hop_ctrl.ping_index_late[3]$_DFF_P_``
     - ``u_hop_ctrl``
     - 2
     - 1.356
     - 0.058
     - 2.158
     - 1.946
     - 0.000
     - +2.082
   * - det inputs
     - 4.1
     - ``det_ready``
     - ``u_det_out.entry[2][56]$_DFFE_PP_``
     - ``u_det_out``
     - 11
     - 1.922
     - 0.020
     - 2.158
     - 1.884
     - 0.000
     - +1.232
   * - det outputs
     - 4.1
     - ``u_det_out.valid[0]$_DFF_PP0_``
     - ``det_valid``
     - ``u_det_out``
     - 2
     - 0.975
     - 0.006
     - 2.142
     - 1.771
     - 0.068
     - +2.685
   * - ahb inputs
     - 10.0
     - ``ahb_hwdata[0]``
     - ``u_cfg_sync.snapshot[85]$_DFFE_PP_``
     - ``u_cfg_sync``
     - 16
     - 2.888
     - 0.041
     - 0.816
     - 0.744
     - 0.000
     - +6.178
   * - ahb outputs
     - 10.0
     - ``u_ahb_regs.data_word[1]$_DFFE_PN0P_``
     - ``ahb_hrdata[3]``
     - ``u_ahb_regs``
     - 13
     - 5.366
     - 0.066
     - 0.820
     - 0.299
     - 0.060
     - +4.047
   * - hresetn inputs
     - 10.0
     - ``hresetn``
     - ``u_ahb_regs.regs[117]$_DFFE_PN0P_``
     - ``u_ahb_regs``
     - 9
     - 2.214
     - 0.053
     - 0.816
     - 0.745
     - 0.000
     - +6.918

.. list-table:: Narrowed, func, hold, worst 5
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_cfar.address_1[5]$_DFF_P_``
     - ``u_cfar.u_buffer_1.u_macro``
     - ``u_cfar.u_buffer_1``
     - 1
     - 0.245
     - 0.003
     - 0.807
     - 0.648
     - 0.053
     - +0.102
   * - ``u_corner_turn.entries[92]$_DFFE_PP_``
     - ``u_corner_turn.u_bank_4.u_macro``
     - ``u_corner_turn.u_bank_4``
     - 2
     - 0.261
     - 0.003
     - 0.836
     - 0.608
     - 0.047
     - +0.102
   * - ``u_fft.u_stage_1.g_delay_sram.u_delay.address[1]$_DFF_PP0_``
     - ``u_fft.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.u_macro``
     - ``u_fft.u_stage_1``
     - 0
     - 0.144
     - 0.001
     - 0.808
     - 0.537
     - 0.045
     - +0.102
   * - ``u_cfar.address_0[4]$_DFF_P_``
     - ``u_cfar.u_buffer_0.u_macro``
     - ``u_cfar.u_buffer_0``
     - 1
     - 0.187
     - 0.001
     - 0.818
     - 0.566
     - 0.047
     - +0.106
   * - ``u_fft.u_stage_2.g_delay_sram.u_delay.write_data[43]$_DFFE_PP_``
     - ``u_fft.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.u_macro``
     - ``u_fft.u_stage_2``
     - 0
     - 0.178
     - 0.003
     - 0.826
     - 0.544
     - 0.045
     - +0.106

.. list-table:: Narrowed, func, hold, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - beam inputs
     - 0.0
     - ``beam_data[0]``
     - ``u_beam_in.pair_data[32]$_DFFE_PP_``
     - ``u_beam_in``
     - 5
     - 0.296
     - 0.003
     - 0.813
     - 0.960
     - 0.000
     - +0.199
   * - beam outputs
     - 0.0
     - ``u_hop_ctrl.beam_ready$_DFF_PP0_``
     - ``beam_ready``
     - ``u_hop_ctrl``
     - 4
     - 0.774
     - 0.089
     - 0.818
     - 0.922
     - 0.027
     - +0.759
   * - ping inputs
     - 0.0
     - ``ping_start``
     - ``u_hop_ctrl.ping_start_late$_DFF_PP0_``
     - ``u_hop_ctrl``
     - 1
     - 0.154
     - 0.023
     - 0.813
     - 0.867
     - 0.000
     - +0.202
   * - det inputs
     - 0.0
     - ``det_ready``
     - ``u_det_out.valid[1]$_DFF_PP0_``
     - ``u_det_out``
     - 4
     - 0.179
     - 0.008
     - 0.813
     - 0.896
     - 0.000
     - +0.154
   * - det outputs
     - 0.0
     - ``u_det_out.entry[0][17]$_DFFE_PP_``
     - ``det_data[17]``
     - ``u_det_out``
     - 1
     - 0.230
     - 0.002
     - 0.811
     - 0.922
     - 0.027
     - +0.120
   * - ahb inputs
     - 0.0
     - ``ahb_haddr[9]``
     - ``u_ahb_regs.data_word[7]$_DFFE_PN0P_``
     - ``u_ahb_regs``
     - 2
     - 0.101
     - 0.001
     - 0.311
     - 0.349
     - 0.000
     - +0.113
   * - ahb outputs
     - 0.0
     - ``u_ahb_regs.regs[281]$_DFFE_PN0P_``
     - ``ahb_hrdata[21]``
     - ``u_ahb_regs``
     - 2
     - 0.293
     - 0.002
     - 0.308
     - 0.382
     - 0.012
     - +0.222
   * - hresetn inputs
     - 0.0
     - ``hresetn``
     - ``u_ahb_regs.regs[164]$_DFFE_PN0P_``
     - ``u_ahb_regs``
     - 3
     - 0.202
     - 0.016
     - 0.311
     - 0.351
     - 0.000
     - +0.202

.. list-table:: Narrowed, shift, setup, worst 1
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_ahb_regs.data_word[1]$_DFFE_PN0P_``
     - ``ahb_hrdata[3]``
     - ``u_ahb_regs``
     - 13
     - 5.366
     - 0.066
     - 0.820
     - none
     - 0.000
     - +1.748

.. list-table:: Narrowed, shift, setup, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - scan_in inputs
     - 10.0
     - ``scan_in[7]``
     - ``u_cfg_sync.snapshot[53]$_DFFE_PP_``
     - ``u_cfg_sync``
     - 2
     - 1.648
     - 0.168
     - 0.816
     - 0.742
     - 0.000
     - +27.052
   * - scan_out outputs
     - 10.0
     - ``u_det_out.entry[0][46]$_DFFE_PP_``
     - ``scan_out[4]``
     - ``u_det_out``
     - 6
     - 3.723
     - 0.647
     - 2.123
     - 1.521
     - 0.068
     - +25.028

.. list-table:: Narrowed, shift, hold, worst 1
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - ``u_cfar.address_1[5]$_DFF_P_``
     - ``u_cfar.u_buffer_1.u_macro``
     - ``u_cfar.u_buffer_1``
     - 1
     - 0.245
     - 0.003
     - 0.807
     - 0.648
     - 0.053
     - +0.102

.. list-table:: Narrowed, shift, hold, worst path of each port group
   :header-rows: 1

   * - Port group
     - Port delay (ns)
     - Start
     - End
     - Unit
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Common path credit (ns)
     - Slack (ns)
   * - scan_in inputs
     - 0.0
     - ``scan_in[1]``
     - ``u_fft.u_stage_2.g_delay_sram.u_delay.write_data[5]$_DFFE_PP_``
     - ``u_fft.u_stage_2``
     - 2
     - 0.161
     - 0.003
     - 0.813
     - 0.908
     - 0.000
     - +0.115
   * - scan_out outputs
     - 0.0
     - ``u_hop_ctrl.settings[502]$_DFFE_PP_``
     - ``scan_out[1]``
     - ``u_hop_ctrl``
     - 3
     - 0.627
     - 0.108
     - 0.807
     - 0.922
     - 0.027
     - +0.620
