R32: layouts of the gated netlist
=================================

Both revisions were laid out from R31's netlist (sha256 994eb4e5...) at 8
threads and judged by the sign-off's ``--only`` groups at both grades
(``slack,clocks,sdc,electrical,power``, each level with a folder of its own
and ``-j 4``). Three runs followed, the first two deciding the period of the
stages up to placement and the third the end of the scan chains.

Outline
-------

The outline is derived again from the netlist by ``flow/1_floorplan.tcl``:
cells and scan swap grown by the tree and repair factor, macros, the target of
50% over the core less the keep-out, 1.4:1, rounded up to 10 um and then to
the site and row grid. The growth factor is now 1.07, measured on release
1.3's routed base (1,362,400 um2 of routed cells against 1,273,326 um2 of
synthesized cells with the scan swap). The derived core of the first run,
2,520.00 by 1,799.28 um, gave 0.498 after routing, which the floorplan check
takes as 50%, so it was fixed as the base core (``base_core_width`` and
``base_core_height``). The die is 2,529.60 by 1,806.84 um (4,570,582 um2),
against 2,560.80 by 1,829.52 um in release 1.3, with the keep-out, pin edges,
grid and macro arrangement from the same scripts. The narrowed revision moves
the east edge in by 270.72 um to a die of 2,258.88 by 1,806.84 um
(4,081,435 um2) and reaches 0.559.

Gates and tree
--------------

The scan stage moves the test enable of the 625 gates of synthesis from its
tie cell to ``scan_en`` and removes the tie cells (the two gates of the RTL
already take it)::

  scan swap: 627 clock gates, 625 of them moved to scan_en

The tree builder built a tree behind all but 10 gates in the base and 6 in
the narrowed revision, and the tree stage put one ``sg13g2_buf_2`` behind each
of those (``flow/gate_buffers.tcl``). The tree report of run 3's routed
databases gives the gates beside their registers and the levels of each kind
of branch (base first, then the narrowed revision)::

  clock gates with a tree: 627, 11185 sinks; distance from gate to sink centroid: median 5 um, 90th percentile 11 um, largest 483 um
  gated branches: tree cells by level from their root: 1:627 2:228 3:12 4:26 5:94 6:375 7:520 8:17 9:4 10:2
  free branches: tree cells by level from their root: 1:2 2:5 3:15 4:88 5:4 6:13 7:17 8:33 9:117 10:121 11:13 12:6 13:6

  clock gates with a tree: 627, 11185 sinks; distance from gate to sink centroid: median 5 um, 90th percentile 11 um, largest 479 um
  gated branches: tree cells by level from their root: 1:627 2:300 3:15 4:48 5:143 6:442 7:507 8:13 9:4 10:3
  free branches: tree cells by level from their root: 1:2 2:7 3:14 4:89 5:5 6:6 7:8 8:9 9:20 10:93 11:62 12:24 13:22

The largest distances are those of the RTL's idle gates, which serve
thousands of registers. A gate's registers sit at most four levels below it
in the many small branches, and the free branches, which reach the port
registers and the SRAMs, run 9 to 13 levels deep.

Useful skew counts the gates' enable pins as endpoints. With the standard
period up to placement (run 1) no enable came within 0.20 ns at the tree
stage. With every stage at 7.398 ns (run 3), five enables of the base and one
of the narrowed revision did, before setup repair, and three of the base's
gates moved later with all their registers; the others lacked launch or hold
slack behind them::

  useful skew round 1: 124 registers and clock gate enables miss by up to 0.200 ns (5 enables); 12 at ports, 1 without launch slack, 1 without hold slack; 110 clock pins (3 of gates) on 35 leaves get a sg13g2_buf_2

The setup repair that follows brought every enable clear. The timing reports
of the flow give the gating checks at 7.398 ns (run 3 base, after the tree,
placement parasitics)::

  clock_tree func_slow  gating setup   0.956 hold   0.702 at 627 enables
  clock_tree func_fast  gating setup   4.561 hold   0.253 at 627 enables

Setup repair at the tree stage and on the routed database counts the enable
pins as it counts data pins, since the timer takes a gate's enable check as
an endpoint. No enable was left on its multiplexer for lateness.

Run 1: the standard period up to placement
------------------------------------------

As in release 1.3, synthesis took one period and the stages up to placement
the standard period, with the fast period from the tree on. Sign-off figures
(slow corner for setup, fast corner for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, standard
     - base, fast
     - narrowed, standard
     - narrowed, fast
   * - power (mW)
     - 103.59
     - 113.74
     - 104.01
     - 114.19
   * - clock tree power (mW)
     - 17.26
     - 18.93
     - 17.22
     - 18.86
   * - setup slack (ns)
     - +0.902
     - +0.162
     - +0.941
     - +0.201
   * - hold slack (ns)
     - +0.093
     - +0.093
     - +0.092
     - +0.092
   * - port skew (ns)
     - 0.117
     - 0.117
     - 0.096
     - 0.096
   * - mean sclk, hclk arrival (ns)
     - 1.917, 0.728
     - 1.917, 0.728
     - 1.893, 0.799
     - 1.893, 0.799

Every group passed at all four levels. The power goals (110.0 and 121.0 mW)
were met at the first layout.

Run 2: the fast period in every stage
-------------------------------------

Placement at the fast period would have changed release 1.0's scan chains,
which bound release 1.3. The new netlist has no such tie, so every stage took
7.398 ns. The base's fast level gained 71 ps, at the same power::

  figures: power_mw=113.79 period_ns=7.398 setup_slack_ns=0.23312 hold_slack_ns=0.087573

All stages now take the fast period (``layout_stages`` in the ``Makefile``).

Run 3: chain ends
-----------------

The floorplan check of run 2's routed base failed three chains::

  FAIL scan chain 0 ends on the synchronizer first stage u_hop_ctrl.settings\[40\]$_DFFE_PP_

Gated, the settings registers of hop control load straight from the hclk
snapshot, with no multiplexer between, so the scan stitch counts them as
synchronizer first stages. They come in rows, and swapping the last two
members of a chain left another one at the end. The stitch now closes a chain
with its last register that is neither a first stage nor kept behind one.
The check passed, and the scan simulation shifted every chain of both
revisions (``SCAN PASS: 8 chains``), with the gated registers of every unit on
complete chains::

  gated registers of u_cfar: 3818 of 3818 on complete chains
  gated registers of u_hop_ctrl: 1070 of 1070 on complete chains
  ...

Run 3's layouts are those of the first recorded sign-off (R33). The fix that
R33 called for changed the tree stage on, and R34 gives those layouts.
