R16: clock tree power recovery
==============================

The clock trees of both revisions were built again from the diagnosis of R15,
with the netlist of release 1.0 unchanged. Trials were judged at the tree
stage, and the two candidates that came out of them were routed and confirmed
by the sign-off's power check. The narrowed revision was then built from the
chosen base. Layout stages ran with 8 threads, trials with 4 (t01 to t06) and
3 (t07, t08).

Trials at the tree stage
------------------------

Each trial ran the base's tree stage on the placed database of release 1.0,
with the tree builder's options below and the stage's usual repair after it.
Power is that of ``flow/report_clock_power.tcl`` on wires estimated from
placement, which read 26.1 mW for the 1.0 tree. Setup is the worst slack
after repair at the slow corner, and hold cells are those that the stage
added.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew aim, cluster, buffer distance
     - sclk cells
     - Leaf fanout
     - Path depth
     - Latency (ns)
     - Power (mW)
     - Setup (ns)
     - Hold cells
   * - 1.0 (R13)
     - 84 ps, 60 um, 300 um
     - 3,706
     - 3.93
     - 13 to 19
     - 1.23 to 1.99
     - 26.1
     - +0.462
     - 203
   * - t01
     - 150 ps, 60 um, 300 um
     - 2,380
     - 6.09
     - 16 to 21
     - 1.41 to 2.26
     - 20.4
     - +0.436
     - 231
   * - t02
     - 150 ps, 120 um, 300 um
     - 1,963
     - 7.56
     - 14 to 19
     - 1.38 to 2.15
     - 20.0
     - +0.523
     - 197
   * - t03
     - as t02, gates first put at their centroids
     - 1,963
     - 7.56
     - 14 to 19
     - 1.38 to 2.16
     - 20.0
     - +0.541
     - 211
   * - t04
     - 150 ps, 120 um, 500 um
     - 1,846
     - 7.63
     - 8 to 12
     - 1.38 to 2.20
     - 19.7
     - +0.525
     - 166
   * - t05
     - 150 ps, 200 um, 300 um
     - 1,968
     - 7.71
     - 16 to 22
     - 1.46 to 2.29
     - 20.1
     - +0.530
     - 242
   * - t06
     - 180 ps, 120 um, 300 um
     - 1,954
     - 7.56
     - 14 to 19
     - 1.35 to 2.16
     - 19.4
     - +0.563
     - 194
   * - t07
     - 150 ps, 120 um, 800 um
     - 1,833
     - 7.62
     - 7 to 11
     - 1.27 to 2.09
     - 19.5
     - +0.687
     - 66
   * - t08
     - 150 ps, 120 um, 1,200 um
     - 1,837
     - 7.62
     - 5 to 10
     - 1.30 to 2.13
     - 19.5
     - +0.618
     - 164

The slew aim is what filled the leaves: at 150 ps the builder reported
``leaves of the tree aim at a slew of 150.0 ps at the registers`` and drove
seven or eight pins from most leaves. Wider clusters (t02) took the rest of
the half-empty leaves, and at 200 um (t05) the tree grew deeper again. The
buffer distance set the depth: at 500 and 800 um the repeater levels below the
gates went, the gates moved up to levels 3 and 4, and the free branch needed
less padding. Putting the gates at their centroids first (t03) changed
nothing, because the builder places them itself. A slew aim of 180 ps saved
another 0.3 mW, but leaves less room to the sign-off's 150 ps limit at the
typical corner, and was not taken.

Routed candidates
-----------------

A1 (t04's settings, buffer distance 500 um) and A2 (t07's, 800 um) were built
to GDS from the base's placed database. Both met the power goal. A2 was
chosen for its setup slack and its lower latency, which stays near release
1.0's at the port registers (commit 76fa59d).

The sign-off's own check then found, in A2, two pins behind one ``sg13g2_buf_1``
over the slew limit at the slow corner::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer2427/A 2.56 ns (at most 2.507), rebuffer4526/A 2.56 ns (at most 2.507)

The buffer drives a 2,708 um detour round the corner-turn column, with
0.354 pF of wire, where the flow's extraction read 0.31 ns of slew. The flow
misses the resistance of such long wires. The routed design now goes through
an ECO in ``10_finish`` (and in the narrowed ``9_eco``): repair on extracted
wires with the sign-off's 12% margin, every net over 1,000 um buffered, and
hold repaired after (in the base 126 buffers in 124 nets, 70 cells resized,
6 hold cells; commit 5bc3ecb). The base then passed ``electrical`` with 19 of
19 items. The narrowed revision did not::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length29454/X 317.1 fF (at most 300)

One of the ECO's own buffers had been sized on estimated wires. A second
round on the routed wires, in both revisions, now checks the new buffers'
loads (commit e197c52; 2 cells resized in the narrowed revision, 4 hold cells
in the base). Both revisions then passed ``electrical`` (19 of 19), ``slack``
(36 of 36) and ``clocks`` (16 of 16).

Before and after, base and narrowed revisions. Tree figures are from the
routed databases with extracted wires; slack is the sign-off's
(``signoff run --only electrical,slack,clocks`` on the local builds of commit
e197c52 for 1.1); power is the sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base A1
     - Base 1.1
     - Narrowed 1.0
     - Narrowed 1.1
   * - tree cells, sclk and hclk
     - 3,706 and 171
     - 1,846 and 104
     - 1,833 and 103
     - 2,432 and 161
     - 1,843 and 109
   * - sclk tree levels: free branch, below the CFAR and the FFT gate
     - 8 to 17, 1 to 8, 1 to 10
     - 6 to 12, 1 to 6, 1 to 7
     - 6 to 10, 1 to 6, 1 to 6
     - 9 to 20, 1 to 7, 1 to 10
     - 5 to 10, 1 to 5, 1 to 6
   * - levels of the CFAR and the FFT gate below the port
     - 9, 8
     - 5, 4
     - 4, 3
     - 11, 9
     - 3, 3
   * - leaves, mean fanout
     - 3,139, 3.93
     - 1,618, 7.63
     - 1,619, 7.62
     - 2,002, 6.17
     - 1,622, 7.61
   * - sclk register latency, slow corner (ns)
     - 1.686 to 1.961
     - 1.805 to 2.046
     - 1.668 to 1.863
     - 1.930 to 2.413
     - 1.758 to 1.971
   * - SRAM clock latency, slow corner (ns)
     - 1.069 to 1.881
     - 1.186 to 1.936
     - 1.101 to 1.720
     - 1.262 to 2.037
     - 1.058 to 1.806
   * - sclk register skew, slow and fast (ns)
     - 0.275, 0.085
     - 0.241, 0.109
     - 0.195, 0.084
     - 0.483, 0.193
     - 0.213, 0.178
   * - tree power, ``flow/report_clock_power.tcl`` (mW)
     - 25.2
     - 18.7
     - 18.4
     - 25.0
     - 19.1
   * - ``clock_power_mw``, sign-off (mW)
     - 24.1 (R13)
     - 17.8
     - 17.6 (A2 before the ECO); R17
     - 24.0 (R13)
     - R17
   * - ``power_mw``, sign-off (mW)
     - 128.9 (R13)
     - 121.8
     - 121.7 (A2 before the ECO); R17
     - 129.3 (R13)
     - R17
   * - hold cells
     - 355
     - 335
     - 410
     - 402
     - 306
   * - utilization
     - 0.501
     - 0.497
     - 0.498
     - 0.561
     - 0.559
   * - setup, hold, sign-off (ns)
     - +0.404, +0.078 (R13)
     - not run
     - +0.547, +0.083
     - +0.366, +0.068 (R13)
     - +0.484, +0.089
   * - sclk clock slew at the typical corner, sign-off (ps)
     - 54.7 (R13)
     - not run
     - 94.0
     - 54.8 (R13)
     - 96.2
   * - first global route, gcell edges over capacity
     - 563, by 1,557 tracks
     - not kept
     - 615, by 1,571 tracks
     - not kept
     - 1,828, by 2,820 tracks
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

The tree power fell by a quarter, as the power table of the sign-off shows:
in A1 the tree cells took 17.8 mW against 24.1 mW, and the registers 72.7 mW
against 73.4 mW, since their clock pins see slower edges but fewer leaf cells
load the tree. The 150 ps aim leaves the registers' own clock power nearly
unchanged (30.7 mW against 31.1 mW by the script, clock pins alone).

Hold repair did not take back what the tree saved. The base's hold cells rose
from 355 to 410, 330 of them added on extracted wires after routing, and
most of them (197 pins) serve SRAM write data. In the sign-off's table of
instances the hold cells of A2 took 0.054 mW, against 0.076 mW in release
1.0, and the narrowed revision has 96 fewer than before.

The gates stand 252 um (FFT) and 272 um (CFAR) from their registers'
centroids in the base, at levels 3 and 4 below the port, and at level 3 in
the narrowed revision. The trunk is built of ``sg13g2_buf_16``
cells, and no inverter is left in either tree. The SRAM clock pins stay ahead
of their registers in both revisions, which ``make check-clocks`` now checks.

Netlist
-------

The placed database before the tree is the same file as release 1.0's:
``build/flow/base/7_detail_place.odb`` has sha256 5507471378...6362 and
``7_detail_place.def`` d30f3645b9...e80c, in the 1.0 build and in every
build of this record. The base's sign-off configuration now holds logic and
pin order frozen against that DEF, and the check passed (``frozen``, 2 of 2
items). The routed 1.1 base netlist of commit e197c52 (``final.v`` sha256
2fb4417...51e2) was proved equal to release 1.0's (6840a00...c3ec, the
netlist of R13's build, whose ``final.def`` is the 8ff72cd0... that R13's
sign-off recorded), register by register, scan included::

  make equiv-release RELEASE_NETLIST=<release 1.0 build>/build/flow/base/final.v
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
  equiv_netlists: build/flow/base/final.v equals .../final.v

The narrowed revision is proved against the 1.1 base by ``make equiv-narrow``
in every sign-off (equal, in this build too).

Not checked here
----------------

A1 was routed without the ECO, its route log was not kept, and its slack was
not signed off. The sign-off's power of the final 1.1 layouts of both
revisions is that of the whole sign-off, R17.
