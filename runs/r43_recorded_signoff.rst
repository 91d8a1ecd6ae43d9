R43: recorded sign-off of release 2.2
=====================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 1a08def, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

1a08def holds the code of R42 with the base's ``sclk`` tree brought up to a
mean arrival of 1.94 ns in the flow. Synthesis gave the recorded netlist
(``make check-synth-netlist``: sha256 84acdd9d...), 56,071 cells by the
sign-off's count with 12,344 registers. The project's own checks passed on
both revisions: floorplan and utilization, pins, clocks and their failing
cases, the scan simulation, the four-state reset run, the views of both
grades with their capacitance scale, ``check-spares``, ``check-outline`` and
their failing cases, the crossing testbench on the RTL and on both routed
netlists, ``make equiv-narrow``, and ``make report-paths`` at both grades,
with its failing case on the base. The run took 58 minutes.

.. code-block:: none

   SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-narrow: 31 passed; not applicable: levels, faults, record

The clone stood beside the project's locked files, so the lock check ran and
passed at every level. Each run wrote its figures to ``runs/signoff.csv``.

Before and after
----------------

Release 2.1's figures are those of R38. Slack is at the slow corner, hold at
the fast one. Gating slack is the flow's, at 7.398 ns on the routes (``make
route`` and ``make narrow-reports``), hold cells are from ``make
report-clock-tree``, the farthest logic cell from ``make check-spares``,
utilization from ``scripts/check_floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 2.1
     - Base, 2.2
     - Narrowed, 2.1
     - Narrowed, 2.2
   * - synthesized cells
     - 55,973
     - 56,071
     - the base's
     - the base's
   * - placed cells, cell area (um2)
     - 67,824, 1,307,656
     - 68,851, 1,315,309
     - 68,547, 1,311,780
     - 68,271, 1,314,106
   * - utilization (sign-off, floorplan check)
     - 49.8%, 0.500
     - 50.0%, 0.502
     - 55.9%, 0.562
     - 56.0%, 0.563
   * - power, standard / fast (mW)
     - 103.4 / 113.6
     - 103.9 / 114.1
     - 103.8 / 114.0
     - 104.9 / 115.2
   * - clock tree power, standard / fast (mW)
     - 16.9 / 18.6
     - 17.2 / 18.9
     - 17.2 / 18.9
     - 17.6 / 19.2
   * - setup slack, standard / fast (ns)
     - +0.808 / +0.068
     - +0.871 / +0.131
     - +0.899 / +0.159
     - +0.829 / +0.089
   * - hold slack (ns), hold cells
     - +0.098, 644
     - +0.081, 531
     - +0.095, 514
     - +0.090, 572
   * - shift setup / hold (ns)
     - +2.500 / +0.098
     - +1.365 / +0.094
     - +2.159 / +0.095
     - +1.527 / +0.091
   * - gating checks, setup / hold (ns)
     - +1.214 / +0.226
     - +1.388 / +0.259
     - +1.252 / +0.227
     - +0.853 / +0.243
   * - port skew, sclk, functional / shift (ns)
     - 0.127 / 0.338
     - 0.119 / 0.309
     - 0.090 / 0.262
     - 0.083 / 0.321
   * - mean sclk / hclk arrival, slow corner (ns)
     - 1.854 / 0.886
     - 1.951 / 0.873
     - 1.883 / 0.904
     - 1.967 / 0.888
   * - farthest logic cell from a spare group (um)
     - 141.33
     - 141.33
     - 140.73
     - 139.77
   * - static drop, standard / fast (worst rail)
     - 0.055% / 0.060%
     - 0.062% / 0.068%
     - 0.046% / 0.051%
     - 0.069% / 0.076%

Every goal was met at all four levels: power at most 110.0 and 121.0 mW,
clock tree power at most 21.0 mW at the standard grade, setup at least
+0.354 and +0.316 ns and hold at least +0.028 and +0.018 ns at the standard
grade, and the dies at most 4,570,600 and 4,081,500 um2. The mean ``sclk``
arrivals at the slow corner lie 16 ps apart and the ``hclk`` ones 15 ps,
against 50 ps. The base's finish stage took its ``sclk`` from 1.708 to 1.908
ns in the flow with one ``sg13g2_buf_1`` ahead of the root, and its ``hclk``
from 0.526 to 0.838 ns with one ``sg13g2_buf_1`` and one ``sg13g2_buf_4``.
The narrowed ECO stage left both of its trees as they were, 1.933 and 0.868
ns in the flow, each later than the base's target. ``make report-ties`` gave
1,690 ties (12,265 um2) and no buffer or inverter behind them. The mutant
check caught 28 of 30 and 16 of 20, coverage was 100.0% of lines and 99.9% of
branches.

The worst setup path of the base at both grades is now the ``beam_valid``
input into ``u_hop_ctrl.users[6]`` (+0.872 ns standard, +0.132 ns fast,
22 levels), and that of the narrowed revision at the fast grade the
corner-turn read from ``u_bank_0`` into ``capture[52]`` (+0.089 ns). Shift
setup fell by about 1.1 ns in the base and 0.6 ns in the narrowed revision.
The narrowed gating
setup fell from +1.252 to +0.853 ns at 7.398 ns. The causes of these moves
were not traced beyond the new netlist and the new placement.

Not checked
-----------

The recorded run held each level to the figures that it wrote, so ``record``
was not applicable; the release run R44 compares them. The chip reading of
the views at both grades and both revisions ran in the same clone after the
standard levels (``doc/integration.rst``), and passed at each.
