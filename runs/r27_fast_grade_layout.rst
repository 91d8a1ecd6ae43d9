R27: both revisions laid out for the fast grade
================================================

The fast grade runs sclk at 7.398 ns (135.168 MHz) with every other limit of
the standard grade. Release 1.2's layouts miss it by 0.193 ns (base, 100 of
25,263 endpoints) and 0.196 ns (narrowed, 158 endpoints), at the multipliers'
product registers, the corner-turn SRAMs' capture registers and the window's
output (sign-off of the fast level on release 1.2's layouts, ``--only
timing``). Four layout runs of both revisions followed, each judged by the
sign-off of the slow corner's slack and of the clocks at both grades, with
``signoff run ... --only slack,clocks,sdc,electrical -j 4`` and a folder of its
own for each level (``build/signoff/pN_std_base``, ``pN_fast_base``,
``pN_std_narrow``, ``pN_fast_narrow``). The fast levels of these runs were
configurations written by hand into the build folder, equal to the later
``signoff/dfb_fast.toml`` and ``signoff/dfb_fast_narrow.toml`` but for their
names and goals. Every layout run used 8 threads, and synthesis gave release
1.0's netlist each time (sha256 023da977...).

Run 1: the fast period from placement on
----------------------------------------

Commit 586f90d. Placement, the repair after the tree and the routed repairs
time sclk at 7.398 ns (``LAYOUT_SCLK_PERIOD_NS``), the base keeps its logic
from placement on, setup repair neither copies gates nor swaps pins, and both
tree stages apply useful skew (``flow/useful_skew.tcl``): a register that
misses setup by up to 0.10 ns at the tree stage, launches paths with 0.45 ns
or more to spare and is no port register gets a ``sg13g2_buf_2`` between its
leaf and its clock pin, in two rounds. The base moved 296 clock pins, and
setup repair at the tree stage then left one endpoint at -0.029 ns.

The sign-off read the base's fast level at -0.090 ns on two endpoints::

  setup/func/slow_1p08V_125C  -0.089546 ns, u_corner_turn.u_bank_0.u_macro/A_DOUT[54] to u_corner_turn.capture[54]$_DFF_P_/D; 2 of 25263 endpoints miss

The corner-turn SRAM's clock-to-output is 6.78 ns at the slow corner, and its
clock pin sat 0.07 ns after its capture register's, which one skew buffer did
not make up. The routed flow had read the same
path at -0.057 ns and a multiplier path at +0.05 ns that the sign-off read at
-0.03 ns. The narrowed revision met the fast grade by 0.011 ns. Its mean sclk
arrival, however, came out 0.210 ns before the base's (1.691 against 1.901 ns).

Run 2: margin and a third round of skew
---------------------------------------

The setup margin of the tree stage and of the routed repairs went from 0.05
to 0.10 ns, and useful skew took registers that miss by up to 0.20 ns, in
three rounds. These settings went into commit 8d2975b together with run 3's.
The base moved 551 clock pins and met the fast grade by 0.014 ns. The
narrowed revision missed it by 0.191 ns on one endpoint::

  setup/func/slow_1p08V_125C  -0.19139 ns, u_bin_power.out_frame[6]$_DFFE_PP0P_/Q to u_ridge.cosine_1[1]$_DFFE_PP_/D; 1 of 25263 endpoints miss

On this path a ``sg13g2_nand4_1`` drives 65 fF and a ``sg13g2_nor3_1`` 60 fF,
with 1.2 and 1.3 ns edges. The routed flow had read it at +0.276 ns, so no
repair touched it. The cause was found in the sign-off's parasitics: its slow
corner's SPEF carries ``*C_UNIT 1.12 PF`` and its fast corner's ``*C_UNIT 0.88
PF`` over one extraction, while the flow timed every corner on the nominal
capacitance. With the flow's extraction scaled by 1.12 the same path read
-0.22 ns, within 0.03 ns of the sign-off. The mean sclk arrivals of the two
revisions came out 7 ps apart (1.909 and 1.902 ns), by chance rather than by
design.

Run 3: the sign-off's corner scaling in the flow, and the narrowed latency
--------------------------------------------------------------------------

Commits 8d2975b and 53f4694. The routed repairs of both revisions
(``flow/9_route.tcl``, ``flow/10_finish.tcl``, ``flow/narrow/9_route.tcl``,
``flow/narrow/9_eco.tcl``) and the flow's timing reports read the extraction
through ``read_extracted`` (``flow/timing.tcl``), which writes it once and
reads it for each scene with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one. The base's finish stage then measures its
mean sclk arrival at the slow corner, and the narrowed routed ECO puts
buffers ahead of its own tree's root until its mean arrival lies within
0.025 ns of the base's, choosing the size of each buffer by trial. A later
narrowed tree would be left as it is, since nothing there can make it
earlier. In this run the narrowed tree read 1.689 ns against the base's 1.874
ns in the flow, and one ``sg13g2_buf_2`` brought it to 1.885 ns.

Both revisions met both grades at the sign-off::

  base    setup/func/slow_1p08V_125C  0.009903 ns, u_corner_turn.u_bank_0.u_macro/A_DOUT[54] to u_corner_turn.capture[54]$_DFF_P_/D
  narrow  setup/func/slow_1p08V_125C  0.14055 ns, u_corner_turn.u_bank_1.u_macro/A_DOUT[54] to u_corner_turn.capture[118]$_DFF_P_/D

The base's worst path is the corner-turn SRAM read of run 1, whose capture
register now has three skew buffers. Useful skew moved 551 clock pins in the
base (248 in round 1, 165 in round 2, 138 in round 3) and 423 in the
narrowed revision (251, 165, 7). Each ``sg13g2_buf_2`` adds about 0.14 ns at
the slow corner.

Run 3 went on to a whole recorded sign-off from a clean checkout of commit
24a77fc, which reproduced its layouts file for file (``final.def`` sha256
e0ac4333... and 6705cf3b...). ``dfb-base`` passed every check, but the
narrowed revision's sign-off stopped at ``make equiv-release``: both routed
netlists differed from release 1.0's at 10,163 points, every scan output
among them::

  equiv_netlists: build/flow/base/final.v differs from build/release/cac0d1d/build/flow/base/final.v
  equiv_netlists: build/flow/narrow/final.v differs from build/release/cac0d1d/build/flow/base/final.v

The scan stitch orders each chain by the registers' places after global
placement, and a global placement at 7.398 ns put them elsewhere than
release 1.0's at 8.138 ns, so the chains were stitched in another order. The
functional logic was untouched (the sign-off's own ``equiv`` and ``frozen``
checks passed), but the netlist was no longer release 1.0's.

Run 4: release 1.0's placement
------------------------------

Commits 34b843f and 90f9b3e. Synthesis and the stages up to placement keep
the standard period and run as release 1.0's did, so that
``7_detail_place.def`` is release 1.0's file (sha256 d30f3645...) with its
scan chains. The fast period drives the tree, its repair and the routed
repairs, and the logic is kept from the tree on. ``make equiv-release``
then proved both routed netlists equal to release 1.0's.

Useful skew moved 450 clock pins in the base (238, 137 and 75 in the three
rounds) and 425 in the narrowed revision (153, 142, 130). The narrowed tree
read 1.585 ns of mean arrival against the base's 1.822 ns in the flow, and
one ``sg13g2_buf_1`` ahead of its root brought it to 1.798 ns. Both
revisions met both grades with more margin than in run 3::

  base    setup/func/slow_1p08V_125C  0.16398 ns, u_corner_turn.u_bank_0.u_macro/A_DOUT[54] to u_corner_turn.capture[54]$_DFF_P_/D
  narrow  setup/func/slow_1p08V_125C  0.081272 ns, u_corner_turn.u_bank_1.u_macro/A_DOUT[2] to u_corner_turn.capture[66]$_DFF_P_/D

Run 4 is kept.

Figures
-------

The highest closing sclk is 1 / (7.398 ns less the fast level's worst setup
slack), since every setup check in the functional mode moves one for one with
the period: the port budgets and the crossing bound are fixed times within
it. Area counts against release 1.2's layout of the same revision
(``scripts/area_change.py``). Release 1.2's figures are R24's, and its fast
grade's are the sign-off of the fast level on its layouts. Power was not run
on these layouts, and the logs of the narrowed runs 1 and 2 were overwritten
before their skew counts and cell area were read, so those cells are empty.

.. list-table:: Base revision, sign-off at the slow corner unless named
   :header-rows: 1

   * - Figure
     - 1.2 (R24)
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - worst setup, fast grade (ns)
     - -0.193
     - -0.090
     - +0.014
     - +0.010
     - +0.164
   * - worst setup, standard grade (ns)
     - +0.547
     - +0.650
     - +0.754
     - +0.750
     - +0.904
   * - highest closing sclk (MHz)
     - 131.7
     - 133.6
     - 135.4
     - 135.4
     - 138.2
   * - worst hold, fast corner (ns)
     - +0.083
     - +0.092
     - +0.086
     - +0.096
     - +0.095
   * - clock pins moved by useful skew
     - 0
     - 296
     - 551
     - 551
     - 450
   * - cells sized up, down
     - n/a
     - 2,137, 1,241
     - 2,327, 1,246
     - 2,346, 1,246
     - 1,256, 694
   * - area added, recovered by sizing (um2)
     - n/a
     - 6,151, 4,037
     - 6,927, 4,032
     - 6,995, 4,028
     - 4,926, 3,121
   * - cell area against 1.2 (um2)
     - 0
     - +2,564
     - +3,603
     - +4,193
     - +1,682
   * - utilization
     - 0.498
     - 0.4986
     - 0.4988
     - 0.499
     - 0.499
   * - hold cells
     - 410
     -
     -
     - 406
     - 477
   * - port skew, ``sclk`` (ns)
     - 0.103
     - 0.149
     - 0.166
     - 0.171
     - 0.086
   * - mean ``sclk`` arrival (ns)
     - 1.886
     - 1.901
     - 1.909
     - 1.909
     - 1.853

.. list-table:: Narrowed revision, sign-off at the slow corner unless named
   :header-rows: 1

   * - Figure
     - 1.2 (R24)
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - worst setup, fast grade (ns)
     - -0.196
     - +0.011
     - -0.191
     - +0.141
     - +0.081
   * - worst setup, standard grade (ns)
     - +0.544
     - +0.751
     - +0.549
     - +0.881
     - +0.821
   * - highest closing sclk (MHz)
     - 131.7
     - 135.4
     - 131.8
     - 137.8
     - 136.7
   * - worst hold, fast corner (ns)
     - +0.101
     - +0.088
     - +0.089
     - +0.096
     - +0.102
   * - clock pins moved by useful skew
     - 0
     -
     -
     - 423
     - 425
   * - cells sized up, down
     - n/a
     - 2,018, 1,824
     - 1,918, 1,654
     - 2,825, 1,677
     - 2,823, 1,898
   * - area added, recovered by sizing (um2)
     - n/a
     - 4,396, 4,915
     - 4,687, 4,102
     - 7,428, 4,349
     - 6,617, 5,545
   * - cell area against 1.2 (um2)
     - 0
     - +7,898
     - +6,405
     - +13,133
     - +6,682
   * - utilization
     - 0.558
     - 0.5602
     - 0.5598
     - 0.561
     - 0.559
   * - hold cells
     - 324
     -
     -
     - 404
     - 438
   * - port skew, ``sclk`` (ns)
     - 0.097
     - 0.076
     - 0.130
     - 0.134
     - 0.177
   * - mean ``sclk`` arrival (ns)
     - 2.055
     - 1.691
     - 1.902
     - 1.941
     - 1.857

The mean sclk arrivals of run 4 differ by 0.004 ns at the slow corner (1.853
and 1.857 ns), 0.018 ns at the typical corner (1.179 and 1.197 ns) and 0.023
ns at the fast corner (0.797 and 0.820 ns); those of run 3 by 0.032, 0.006 and
0.006 ns. Both revisions keep their outlines' utilization of 50%
and 56% as ``scripts/check_floorplan.tcl`` holds it.

What was not done
-----------------

Both revisions' worst fast-grade path is a corner-turn SRAM read, which only
clock skew can move; a fourth round of skew was not tried. Global placement
no longer sees the fast period, so its gain on the multipliers' paths was not
kept; run 4 met the grade without it. Power at either grade, the chip reading
and the whole sign-off of run 4's layouts follow in R28.
