R12: whole sign-off on the fixed outline
========================================

The whole sign-off of the base on the fixed outline (die 2,560.80 by
1,829.52 um), built by ``make signoff`` with 8 threads from a clean clone of
commit b7713a3 with an empty build folder. The flow to GDS took about 12
minutes and the sign-off command 39 minutes (2,332 s, ``-j 8``). The run was
made without ``--record``.

The verdict was ``SIGNOFF OPEN``: 30 checks passed, ``frozen``, ``levels``
and ``faults`` had nothing to judge, and ``record`` was open because
``runs/signoff.csv`` had no row::

  PASS  slack        36 of 36 items passed, 477 s
  PASS  lvs          12 of 12 items passed, 2054 s
  PASS  ir           2 of 2 items passed, 2203 s
  PASS  drc          3 of 3 items passed, 2241 s
  PASS  mutants      2 of 2 items passed, 2332 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN dfb-base (not signed off): 30 passed; open: record; not applicable: frozen, levels, faults

Slack in ns by mode and corner (extracted wires, 5% derates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow (1.08 V, 125 C)
     - +0.404
     - +0.268
   * - func
     - typical (1.20 V, 25 C)
     - +2.128
     - +0.158
   * - func
     - fast (1.32 V, -40 C)
     - +2.709
     - +0.078
   * - shift
     - slow
     - +2.599
     - +0.268
   * - shift
     - typical
     - +4.763
     - +0.158
   * - shift
     - fast
     - +5.954
     - +0.078

The worst setup path runs inside the window unit (``u_window.sample[11]`` to
``u_window.out_sample[15]``), and the worst hold path is the FFT stage 2 delay
SRAM's address at the fast corner. The static drop was 0.050% on VDD
(0.599 mV) and 0.046% on VSS at 128.9 mW on the workload run, fed at the 603
and 608 assumed TopMetal2 crossings. DRC found 0 markers with the main rules
(590 rules, extra rules off as for a release of this size) and LVS compared
268,432 instances, 78,968 nets and 227 ports with no fault. The router left 0
violations.

The project's own checks ran on the routed database ahead of the sign-off
command, and all passed: the floorplan and scan check (utilization 0.501,
eight chains of 1,665 or 1,666 ``sclk`` registers and one of 675 ``hclk``
registers), the scan shift of all eight chains in the simulator, the
four-state reset run, the clock check and the pin check (west 34, south 164,
east 9, north 18 pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (derived outline)
     - R12 (fixed outline)
   * - setup slack, func slow (ns)
     - +0.470
     - +0.404
   * - hold slack, func fast (ns)
     - +0.085
     - +0.078
   * - power on the workload run (mW)
     - 127.8
     - 128.9
   * - static drop (%)
     - 0.053
     - 0.050
   * - placed cells, cell area (um2)
     - 77,125, 1,363,318
     - 78,345, 1,369,676
   * - sign-off utilization (%)
     - 48.7
     - 49.9
   * - wire length (um), vias
     - 4,074,184, 581,434
     - 4,074,818, 588,016
   * - mutants caught, all and control
     - 28 of 30, 13 of 20
     - 28 of 30, 14 of 20

Core Metal5 mesh
----------------

Commit b7713a3 removed the core's Metal5 mesh, a VSS and VDD pair of 1.6 um
straps every 16 rows tied to TopMetal1 alone. The rails reach TopMetal1 by
their own via stacks at every crossing, so the mesh carried almost none of
the core's current while it took about 7% of the Metal5 tracks. Without it,
Metal5 carries the SRAM grid alone.

Both layouts were built with 8 threads, the mesh from commit a52ce26 and
the run without it from b7713a3. The drop with the mesh comes from the
sign-off's power and drop checks alone (``--only power,ir``) on a build of the
same scripts with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the mesh
     - Without it
   * - gcell edges over the adjusted capacity, first global route
     - 674, by 1,862 tracks
     - 563, by 1,557 tracks
   * - overflow left for the incremental global route
     - 424
     - 264
   * - gcell edges over the adjusted capacity, after repair
     - 676, by 1,591 tracks
     - 659, by 1,348 tracks
   * - signal wire on Metal5 (um)
     - 420,580
     - 427,852
   * - static drop, VDD (%)
     - 0.050
     - 0.050
   * - router violations
     - 0
     - 0
   * - route setup slack, func slow, flow report (ns)
     - +0.464
     - +0.459
   * - route hold slack, func fast, flow report (ns)
     - +0.092
     - +0.085

The drop did not change at the figures given, and the router has fewer
over-full gcell edges in the corner-turn read buses, where the congestion
map showed the worst edges.
