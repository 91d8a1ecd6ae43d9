R38: recorded sign-off of release 2.1
=====================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 0e31611, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

0e31611 holds the code of e20f960, the commit that mended the flow check
which failed on R37's commit; between the two only records and notes
changed. A first start of this run, on e20f960, was cut off by the machine's
shutdown after the two standard levels had passed. It was started again on
a new machine from a new clone of 0e31611, and its standard levels wrote the
same ``runs/signoff.csv`` lines, figure for figure, as the first start had.

Synthesis gave release 2.0's netlist (``make check-synth-netlist``: sha256
994eb4e5...). The project's own checks passed on both revisions: floorplan and
utilization, pins, clocks and their failing cases, the scan simulation, the
four-state reset run, the views of both grades, ``check-spares``,
``check-outline`` and their failing cases, ``make equiv-narrow``, and
``make report-paths`` at both grades, with its failing case on the base. The base's
``final.def`` has sha256 b03874ee..., the narrowed one's d64fb9c6....

.. code-block:: none

   SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-narrow: 31 passed; not applicable: levels, faults, record

The clone stood beside the project's locked files, so the lock check ran and
passed at every level. Each run wrote its figures to ``runs/signoff.csv``.

Before and after
----------------

Release 2.0's figures are those of R34. Slack is at the slow corner, hold at
the fast one. Gating slack is the flow's, at 7.398 ns on the routes
(``make route`` and ``make narrow-reports``). Tie figures are from ``make
report-ties``, hold cells from ``make report-clock-tree``, the farthest
logic cell from ``make check-spares``.

.. list-table:: Base revision
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - spare groups, cells, area (um2)
     - none
     - 141, 1,692, 23,536
   * - spares by kind
     - none
     - 141 ``sdfrbpq_1``, 141 ``nand2_1``, 141 ``nor2_1``, 282 ``inv_1``,
       141 ``mux2_1``, 141 ``a21oi_1``, 141 ``buf_8``, 141 ``antennanp``,
       423 ``tielo``
   * - farthest logic cell from a group (um)
     - none
     - 141.33
   * - tie cells, buffers and inverters behind them
     - 1,674, 1,984 (13,220 um2)
     - 1,690 (12,265 um2), none
   * - placed cells, cell area (um2)
     - 67,809, 1,298,267
     - 67,824, 1,307,656
   * - utilization (sign-off, floorplan check)
     - 49.8%, 0.498
     - 49.8%, 0.500
   * - power, standard / fast (mW)
     - 104.2 / 114.4
     - 103.4 / 113.6
   * - clock tree power, standard / fast (mW)
     - 17.8 / 19.5
     - 16.9 / 18.6
   * - setup slack, standard / fast (ns)
     - +0.848 / +0.108
     - +0.808 / +0.068
   * - hold slack (ns), hold cells
     - +0.083, 523
     - +0.098, 644
   * - gating checks, setup / hold (ns)
     - +1.357 / +0.241
     - +1.214 / +0.226
   * - port skew, sclk, functional / shift (ns)
     - 0.120 / 0.258
     - 0.127 / 0.338
   * - mean sclk / hclk arrival (ns)
     - 1.828 / 0.694
     - 1.854 / 0.886
   * - static drop, standard / fast (worst rail)
     - 0.056% / 0.062%
     - 0.055% / 0.060%

.. list-table:: Narrowed revision
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - spare groups, cells, area (um2)
     - none
     - the base's 141, 1,692, 23,536
   * - farthest logic cell from a group (um)
     - none
     - 140.73
   * - tie cells, buffers and inverters behind them
     - 1,682, 1,892 (12,755 um2)
     - 1,690 (12,265 um2), none
   * - placed cells, cell area (um2)
     - 67,795, not recorded here
     - 68,547, 1,311,780
   * - utilization (sign-off, floorplan check)
     - 55.8%, 0.558
     - 55.9%, 0.562
   * - power, standard / fast (mW)
     - 103.1 / 113.2
     - 103.8 / 114.0
   * - clock tree power, standard / fast (mW)
     - 16.6 / 18.3
     - 17.2 / 18.9
   * - setup slack, standard / fast (ns)
     - +0.791 / +0.106
     - +0.899 / +0.159
   * - hold slack (ns), hold cells
     - +0.097, 439
     - +0.095, 514
   * - gating checks, setup / hold (ns)
     - +1.093 / +0.270
     - +1.252 / +0.227
   * - port skew, sclk, functional / shift (ns)
     - 0.114 / 0.327
     - 0.090 / 0.262
   * - mean sclk / hclk arrival (ns)
     - 1.836 / 0.835
     - 1.883 / 0.904
   * - static drop, standard / fast (worst rail)
     - 0.052% / 0.057%
     - 0.046% / 0.051%

Every goal was met at all four levels: power at most 110.0 and 121.0 mW,
clock tree power at most 21.0 mW at the standard grade, setup at least
+0.354 and +0.316 ns and hold at least +0.028 and +0.018 ns at the standard
grade, and the dies at most 4,570,600 um2, the locked ceiling, and 4,081,500
um2. The mean ``sclk`` arrivals at the slow corner lie 29 ps apart and the
``hclk`` ones 18 ps, against 50 ps. The base's finish stage brought its
``hclk`` from 0.742 to 0.863 ns in the flow with one ``sg13g2_buf_4`` ahead
of the root. The narrowed ECO stage took its ``sclk`` from 1.644 to 1.840 ns
with one ``sg13g2_buf_1``, and its ``hclk`` from 0.552 to 0.867 ns with one
``sg13g2_buf_1`` and one ``sg13g2_buf_4``, to the base's figures.

Against R37, the fix of e20f960 joined the spares and ties to the supply
nets before placement in both revisions; the base layout differs in the
names and places of a few hold buffers and one fill cell, and the narrowed
revision, placed again from it, came out with 1.1 mW less clock tree power
(17.2 against 18.3 mW) and 1.1 mW less power (103.8 against 104.9 mW). Its clock tree still draws
0.6 mW more than release 2.0's at the standard grade. The cause was not
traced. Both revisions' worst path at the fast grade is the corner-turn
read from an SRAM to a ``capture`` register (``u_bank_1`` to
``capture[125]``, +0.067 ns, base; ``u_bank_0`` to ``capture[54]``, +0.159
ns, narrowed), which only the clock skew moves. The spares' 23,536 um2,
less the 13,220 um2 of buffers that the ties freed, raised the base's cell
area by 9,389 um2, and its utilization stayed at 49.8%.

Not checked
-----------

The recorded run held each level to the figures that it wrote, so the check
``record`` was not applicable; the release run R40 compares them. The chip
reading of the views at both grades and both revisions ran in the same clone
after the sign-off (``doc/integration.rst``).
