R15: the clock trees of release 1.0
===================================

The starting point of the clock tree work, read on the routed databases of
release 1.0 (commit cac0d1d, the build of R13 with 8 threads) with the
project's own scripts: ``scripts/report_clock_tree.tcl`` for the structure,
``scripts/check_clocks.tcl`` for latency and skew (extracted wires, no
derates) and ``flow/report_clock_power.tcl`` for the power of the tree cells.
The power figures of the sign-off are those of R13.

Power
-----

Sign-off power check of R13, workload run at the typical corner with its own
gate-level activity:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Base
     - Narrowed
   * - ``power_mw``
     - 128.9
     - 129.3
   * - ``clock_power_mw`` (tree cells and clock nets)
     - 24.1
     - 24.0
   * - ``sequential_power_mw`` (registers, clock pins included)
     - 73.4
     - 73.7
   * - ``combinational_power_mw``
     - 15.3
     - 15.5
   * - ``macro_power_mw``
     - 16.1
     - 16.1

The sign-off's ``clock_power_mw`` is the sum of the tree cells' internal power
and the switching power of the nets that they drive (10.7 and 13.5 mW in the
base, from its table of instances), so the register clock pins and the leaf
wires are counted in it. ``flow/report_clock_power.tcl`` computes the same sum
at the same corner with the clocks at the workload's rate and the gated
branches counted as enabled. On the routed 1.0 databases it gives 25.2 mW
(base) and 25.0 mW (narrowed), 4.6% and 4.2% above the sign-off, whose
workload opens the FFT and CFAR gates in 96% of the cycles. The same script on
the base's tree stage, with wires estimated from placement, gives 26.1 mW.
Trials are compared with this script and confirmed by ``signoff run --only
power,ir``.

Tree by branch
--------------

Base, sclk (3,706 tree cells) and hclk (171):

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Tree cells
     - Levels below root
     - Clock wire (um)
     - Cells by size
   * - trunk (port to the gates and the free branch)
     - n/a
     - 43
     - 1 to 16
     - 9,978
     - inv_8, then inv_16 for four 300 um hops, then mixed buf_1 to buf_16
   * - free registers
     - 3,199 and 5 SRAMs
     - 1,111
     - 8 to 17
     - 74,904
     - 836 buf_2 leaves; levels 9 to 15 have fanout 1 to 2.2 (buf_8, buf_16)
   * - behind the CFAR gate (level 9)
     - 3,818 and 2 SRAMs
     - 1,160
     - 1 to 8
     - 73,260
     - inverters inv_2 to inv_8 at fanout 1.1 to 1.8 for four levels, 941 buf_2 leaves
   * - behind the FFT gate (level 8)
     - 4,641 and 2 SRAMs
     - 1,392
     - 1 to 10
     - 92,604
     - inverters at fanout 1 to 2.5 for six levels, 1,105 buf_2 leaves
   * - hclk
     - 675
     - 171
     - 1 to 6
     - 15,058
     - 116 inv_8 leaves

Leaves: 3,139 cells drive sinks alone, at a mean fanout of 3.93 (2,320 of
them drive four). The narrowed revision's tree has 2,432 sclk cells and 161
hclk cells, with 2,002 leaves at a mean fanout of 6.17 (1,794 of its cells are
buf_4), 20 levels on the free branch and 10 below the FFT gate.

Latency and skew in ns (extracted wires, no derates):

.. list-table::
   :header-rows: 1

   * - Branch
     - Base slow: registers, SRAMs
     - Base fast: registers, SRAMs
     - Narrowed slow: registers, SRAMs
     - Narrowed fast: registers, SRAMs
   * - free
     - 1.747 to 1.961, 1.238 to 1.881
     - 0.760 to 0.845, 0.553 to 0.824
     - 1.967 to 2.413, 1.426 to 2.037
     - 0.853 to 1.056, 0.628 to 0.902
   * - CFAR gate
     - 1.758 to 1.839, 1.221 to 1.320
     - 0.767 to 0.803, 0.536 to 0.578
     - 1.961 to 2.045, 1.452 to 1.613
     - 0.865 to 0.903, 0.646 to 0.715
   * - FFT gate
     - 1.686 to 1.794, 1.069 to 1.112
     - 0.767 to 0.810, 0.501 to 0.523
     - 1.930 to 2.115, 1.262 to 1.355
     - 0.863 to 0.931, 0.588 to 0.612
   * - sclk skew over registers
     - 0.275
     - 0.085
     - 0.483
     - 0.193
   * - hclk
     - 0.576 to 0.608
     - 0.261 to 0.270
     - 0.646 to 0.669
     - 0.284 to 0.296

Hold cells and tie cells
------------------------

Repair added 355 hold cells in the base (249 buf_1, 98 delay cells, 8
larger buffers) and 402 in the narrowed revision. By the pins behind them in
the base: 183 SRAM write data, 29 SRAM address, 33 output ports, 19 register
data, 45 register scan data and 51 logic inputs that share a net with such a
pin. The narrowed revision: 223, 38, 19, 24, 91 and 15, and 2 SRAM enables.

The routed base holds 1,151 ``tielo`` and 523 ``tiehi`` cells:

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Pins
   * - SRAM test and BIST inputs held low
     - 1,142 tielo
     - 1,142
   * - SRAM bit masks held high
     - 512 tiehi
     - 512
   * - SRAM delay selects (``A_DLY``) held high
     - 9 tiehi
     - 9
   * - constant output ports
     - 8 tielo, 1 tiehi
     - 9
   * - constant register data
     - 1 tielo
     - 7
   * - reset pins of the registers without a reset, and 3 data pins
     - 1 tiehi, behind it 1,965 buffers
     - 10,829

The last row costs area rather than power: the tie net never switches, yet
repair gave it a tree of 1,965 buffers (about 14,000 um2) for the fanout
limit of 8. It is kept, because the netlist is frozen; a tie cell at each
group of eight pins would save most of that area.

Utilization by ``scripts/check_floorplan.tcl``: 0.501 (base) and 0.561
(narrowed).

Diagnosis
---------

The tree builder reported (``8_clock_tree.log`` of R13)::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers ...
  [INFO CTS-0018]     Created 3706 clock buffers.
  [INFO CTS-0100]  Leaf buffers 2997
  [INFO CTS-0102]  Path depth 13 - 19
  [INFO CTS-0901]  Latency 1225.3 - 1993.0 ps, skew 767.6 ps, largest slew at a register 85.9 ps, wire 238257 um

Leaves. The leaves hold four registers, not eight. The fanout limit allows
eight, but the builder aims at the library's default slew of 83.6 ps at the
register clock pins, which a buf_2 meets at about four pins, and clusters of
60 um hold eight registers only where they are dense. Leaves are 85% of the
tree cells. The sign-off's clock slew limit is 150 ps at the typical corner
(1.0 measured 55 ps), so the aim has room.

Gated branches. Below the FFT gate the first six levels are inverters at a
fanout of 1 to 2.5, and below the CFAR gate four. They are repeaters, not
branching: the gated registers span 1,700 by 1,150 um (FFT) and 1,200 by
920 um (CFAR), and with 300 um between buffers the way from a gate to the far
leaves needs four to six hops before the tree spreads. Each gate stands 363 um
(FFT) and 309 um (CFAR) from the centroid of its registers, where the builder
placed it. A trial that put both gates at their centroids before the tree
built a tree of the same size and depth (1,963 sclk cells, path depth 14 to
19, trials t02 and t03 of R16), because the builder places the gates itself. Fanout
alone would need five levels for 4,641 registers and four or five for 3,818.

Trunk. The builder drove the trunk with an inv_8 at the port and inv_16
cells at 300 um steps (five cells up to the middle of the die), then mixed
buf_1 to buf_16 cells at fanouts of 1 to 2 down to the gates at levels 8 and
9. The buffer distance sets the trunk's depth as it does the gated branches'.

Free branch. The free registers hang from the trunk at level 8, next to the
gates. Their five levels of fanout end near level 13, so the builder pads the
branch with chains of buf_8 and buf_16 at a fanout of 1 to 2.2 (levels 9 to
15, about 100 cells) until it meets the gated branches' 17 and 18 levels. It
balances by delay cells at the root of a branch, never by moving the tap, and
the tap lies early because the trunk forks before the gates.

Design
------

From this diagnosis the tree is built with a slew aim of 150 ps at the slow
corner (about 100 ps at the typical one), clusters of up to 120 um and a
longer buffer distance, so that leaves fill to eight, the gated branches lose
their repeater levels and the free branch needs less padding. The trials and
the routed attempts are in R16.
