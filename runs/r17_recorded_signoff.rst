R17: recorded sign-off of release 1.1
=====================================

The whole sign-off of both revisions with the new clock trees, built by
``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit e197c52 with an empty build folder and an empty home folder. The flow
reached the base's GDS in 5 minutes and the narrowed revision's in 10, and the
project's own checks passed ahead of each sign-off command. The sign-off of
the base ended 46 minutes after the start, that of the narrowed revision 50
minutes after it::

  SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, which is committed as
they left it.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Base
     - Narrowed
   * - ``clock_power_mw``
     - at most 21.0
     - 17.6
     - 18.3
   * - ``setup_slack_ns``
     - at least 0.354 (base), 0.316 (narrowed)
     - +0.547
     - +0.484
   * - ``hold_slack_ns``
     - at least 0.028 (base), 0.018 (narrowed)
     - +0.083
     - +0.089
   * - ``power_mw``
     - none, recorded
     - 121.7
     - 123.0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0 (R13)
     - Base 1.1
     - Narrowed 1.0 (R13)
     - Narrowed 1.1
   * - ``power_mw`` (mW)
     - 128.9
     - 121.7
     - 129.3
     - 123.0
   * - ``clock_power_mw`` (mW)
     - 24.1
     - 17.6
     - 24.0
     - 18.3
   * - ``sequential_power_mw`` (mW)
     - 73.4
     - 72.7
     - 73.7
     - 73.0
   * - ``combinational_power_mw`` (mW)
     - 15.3
     - 15.3
     - 15.5
     - 15.6
   * - ``macro_power_mw`` (mW)
     - 16.1
     - 16.1
     - 16.1
     - 16.1
   * - setup, func slow (ns)
     - +0.404
     - +0.547
     - +0.366
     - +0.484
   * - hold, func fast (ns)
     - +0.078
     - +0.083
     - +0.068
     - +0.089
   * - shift setup slow, hold fast (ns)
     - +2.599, +0.078
     - +1.396, +0.083
     - +1.745, +0.068
     - +2.071, +0.089
   * - sclk arrival at the port registers, slow, typical, fast (ns)
     - 1.879, n/a, n/a
     - 1.886, 1.195, 0.803
     - 2.144, 1.371, 0.944
     - 1.912, 1.208, 0.802
   * - clock slew at the typical corner (ps), limit 150
     - 54.7
     - 94.0
     - 54.8
     - 96.2
   * - clock skew, port skew (ns)
     - 0.271, 0.180
     - 0.203, 0.103
     - 0.497, 0.309
     - 0.328, 0.273
   * - static drop, VDD and VSS (%)
     - 0.050, 0.046
     - 0.049, 0.050
     - 0.050, 0.050
     - 0.045, 0.045
   * - utilization, ``scripts/check_floorplan.tcl``
     - 0.501
     - 0.498
     - 0.561
     - 0.559
   * - placed cells besides fill, cell area (um2)
     - 78,345, 1,369,676
     - 77,300, 1,355,431
     - 77,199, 1,366,171
     - 77,313, 1,356,768
   * - wire length (um), vias
     - 4,074,818, 588,016
     - 4,051,363, 585,927
     - 4,230,040, 592,135
     - 4,214,245, 597,008
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - 267,522 instances, 77,922 nets, 227 ports, no fault
     - clean
     - 234,153 instances, 77,934 nets, 227 ports, no fault
   * - frozen logic and pin order
     - n/a
     - 0 changes, 0 changes (against the placed base)
     - 0 changes, 0 changes
     - 0 changes, 0 changes (against the 1.1 base)
   * - coverage, lines and branches (%)
     - 100.0, 99.9
     - 100.0, 99.9
     - 100.0, 99.9
     - 100.0, 99.9
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The tree saved 6.5 mW in the base and 5.7 mW in the narrowed revision, and
the registers another 0.7 mW, so the block takes 7.2 and 6.3 mW less on the
workload run. The base's scan shift lost 1.2 ns of setup slack at the slow
corner, all of it still in hand against the 40 ns shift period. The slower
leaf edges (94 ps at the typical corner) stay well inside the sign-off's
150 ps.

The worst drop in the base lies at a tree leaf on VSS
(``clkbuf_leaf_30_sclk``, 0.601 mV) and at a hold cell on VDD
(``hold16728``, 0.588 mV).

Checks of the project
---------------------

Ahead of each sign-off command, ``make signoff`` ran and passed the floorplan
and scan check on the routed database (utilization 0.498 and 0.559, eight
chains), its failing routed case and its new failing case below the
utilization target (0.473 and 0.530), the pin check (the narrowed table
against the base's), the clock check with the SRAM clock rule and its failing
case (an SRAM clocked at 5.02 ns after registers at up to 1.86 ns), the tree
and power report, the scan shift of all eight chains in the simulator, the
four-state reset run, the view check of each revision, and the proof that the
narrowed netlist equals the base's, register by register. The proof that the
base equals release 1.0's is in R16; it is not part of ``make signoff``,
because it needs a build of the 1.0 tag.

Not run
-------

The ``levels`` and ``faults`` checks had nothing to judge, and ``record`` was
written rather than compared. The sign-off's power of the figures in
``doc/layout.rst`` is that of this run. The views of this run were read at the
chip in R19.
