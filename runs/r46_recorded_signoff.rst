R46: recorded sign-off of release 2.3
=====================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 01007c6, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

01007c6 holds the mended settings transfer of commit 1511f66 (run R45) and
its documents. Synthesis gave the recorded netlist (``make
check-synth-netlist``: sha256 b23828de...), 55,993 cells by the synthesis
tool and 55,984 by the sign-off's count, with 12,344 registers as before and
1,041 port registers in 36 words kept ungated. The project's own checks
passed on both revisions: floorplan and utilization, pins, clocks and their
failing cases, the scan simulation, the four-state reset run, the views of
both grades, ``check-spares``, ``check-outline`` and their failing cases,
the crossing testbench on the RTL (four runs, ``sreset_twice`` also at
7.398 ns) and its three port-level runs on both routed netlists, ``make
equiv-narrow``, and ``make report-paths`` at both grades. The run took
60 minutes.

.. code-block:: none

   SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-base: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dfb-fast-narrow: 31 passed; not applicable: levels, faults, record

The clone stood beside the project's locked files, so the lock check ran and
passed at every level. Each run wrote its figures to ``runs/signoff.csv``,
committed with the pictures drawn from this build in 39dfc41.

An earlier whole run of the same layouts in the working tree (not recorded)
failed only the ``record`` check at the standard levels, against R43's
record: ``excepted_endpoints: 2735, recorded as 2733``. The two new
endpoints are the registers of ``u_sreset_hclk_sync``, which the bound of
8 ns on ``sresetn`` now reaches.

Before and after
----------------

Release 2.2's figures are those of R43. Slack is at the slow corner, hold at
the fast one. Gating slack is the flow's timing report
(``flow/report_timing.tcl``) at 7.398 ns on the routed databases, run on
R46's databases after the run, hold cells are from ``make report-clock-tree``, the farthest logic cell from
``make check-spares``, utilization from ``scripts/check_floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 2.2
     - Base, 2.3
     - Narrowed, 2.2
     - Narrowed, 2.3
   * - synthesized cells (sign-off)
     - 56,071
     - 55,984
     - the base's
     - the base's
   * - placed cells, cell area (um2)
     - 68,851, 1,315,309
     - 67,735, 1,310,389
     - 68,271, 1,314,106
     - 67,881, 1,315,086
   * - utilization (sign-off, floorplan check)
     - 50.0%, 0.502
     - 49.9%, 0.501
     - 56.0%, 0.563
     - 56.0%, 0.563
   * - power, standard / fast (mW)
     - 103.9 / 114.1
     - 104.0 / 114.2
     - 104.9 / 115.2
     - 105.0 / 115.3
   * - clock tree power, standard / fast (mW)
     - 17.2 / 18.9
     - 17.6 / 19.2
     - 17.6 / 19.2
     - 17.5 / 19.1
   * - setup slack, standard / fast (ns)
     - +0.871 / +0.131
     - +0.810 / +0.070
     - +0.829 / +0.089
     - +0.903 / +0.163
   * - hold slack (ns), hold cells
     - +0.081, 531
     - +0.096, 660
     - +0.090, 572
     - +0.097, 519
   * - shift setup / hold (ns)
     - +1.365 / +0.094
     - +2.166 / +0.096
     - +1.527 / +0.091
     - +2.556 / +0.097
   * - gating checks, setup / hold (ns)
     - +1.388 / +0.259
     - +1.301 / +0.263
     - +0.853 / +0.243
     - +1.472 / +0.254
   * - port skew, sclk, functional / shift (ns)
     - 0.119 / 0.309
     - 0.122 / 0.320
     - 0.083 / 0.321
     - 0.156 / 0.147
   * - mean sclk / hclk arrival, slow corner (ns)
     - 1.951 / 0.873
     - 1.966 / 0.851
     - 1.967 / 0.888
     - 1.918 / 0.861
   * - farthest logic cell from a spare group (um)
     - 141.33
     - 142.77
     - 139.77
     - 139.35
   * - static drop, standard / fast (worst rail)
     - 0.062% / 0.068%
     - 0.055% / 0.061%
     - 0.069% / 0.076%
     - 0.054% / 0.059%

Every goal was met at all four levels: power at most 110.0 and 121.0 mW,
clock tree power at most 21.0 mW at the standard grade, setup at least
+0.354 and +0.316 ns and hold at least +0.028 and +0.018 ns at the standard
grade, and the dies at most 4,570,600 and 4,081,500 um2. The mutant check
caught 28 of 30 and 15 of 20, coverage was 100.0% of lines and 99.9% of
branches. Mutant 108 (``u_bin_power.first_1`` inverted) is drawn again and
survives, as in release 2.1; ``make prove-mutants`` proved it, 16, 95 and
101 unobservable again at this commit (1 to 11 s each). ``make report-ties``
gave 1,682 ties (12,207 um2) and no buffer or inverter behind them.

This time the narrowed ``sclk`` tree came out the earlier in the flow
(1.763 ns against the base's 1.924 ns after its pad). The narrowed ECO put
one ``sg13g2_buf_4`` ahead of its root and reached 1.886 ns, 38 ps short of
the base, and the sign-off reads the means 48 ps apart at the slow corner,
against 50 ps. The base's finish stage reached its targets with one
``sg13g2_buf_8`` on ``sclk`` (1.884 to 1.923 ns) and one ``sg13g2_buf_4`` on
``hclk`` (0.706 to 0.827 ns).

The worst setup path at the fast grade is a corner-turn SRAM read in both
revisions, ``u_bank_1`` into ``capture[116]`` in the base (+0.069 ns in the
path report, +0.070 ns in the sign-off) and ``u_bank_0`` into ``capture[52]``
in the narrowed revision (+0.163 ns). The base's fast-grade setup fell by
0.061 ns and the narrowed revision's rose by 0.074 ns. The causes of these
moves were not traced beyond the new netlist and the new placement.

Not checked
-----------

The recorded run held each level to the figures that it wrote, so ``record``
was not applicable; the release run R47 compares them. The chip reading of
the views at both grades and both revisions ran in the same clone, the
standard grade's after the standard levels and the fast grade's after the
run (``doc/integration.rst``), and passed at each. The late-change trial
(R39) was not run on these layouts.
