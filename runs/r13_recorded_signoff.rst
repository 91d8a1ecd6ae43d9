R13: recorded whole sign-off of both revisions
==============================================

Both revisions built and signed off from a clean clone of commit 982e9b7 with
an empty build folder, by ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``.
The base's flow to GDS, its views and its own checks took about 8 minutes,
then its sign-off ran from 14:28 to 15:20 while the narrowed revision's
stages, views and checks were built beside it and its sign-off ran from
14:35 to 15:23. Both runs wrote their figures to ``runs/signoff.csv``, which
was committed in cac0d1d.

At 982e9b7 the narrowed stages took the command line's ``THREADS=8`` in place
of their own count of 4. Commit 9fef82f pins them at 8, so that ``make signoff``
gives this build with or without ``THREADS``. The narrowed ``final.def`` is
the same file, bit for bit, as the 4-thread build of R11 (sha256
f8424de3...), and the base's equals R12's figures in every item.

::

  SIGNOFF PASS dfb-base: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record

``record`` had nothing to compare in a run that writes the record, and
``levels`` and ``faults`` have nothing to judge in this design.

Slack in ns by mode and corner (extracted wires, 5% derates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Base setup
     - Base hold
     - Narrowed setup
     - Narrowed hold
   * - func
     - slow (1.08 V, 125 C)
     - +0.404
     - +0.268
     - +0.366
     - +0.248
   * - func
     - typical (1.20 V, 25 C)
     - +2.128
     - +0.158
     - +2.024
     - +0.130
   * - func
     - fast (1.32 V, -40 C)
     - +2.709
     - +0.078
     - +2.615
     - +0.068
   * - shift
     - slow
     - +2.599
     - +0.268
     - +1.745
     - +0.248
   * - shift
     - typical
     - +4.763
     - +0.158
     - +4.296
     - +0.130
   * - shift
     - fast
     - +5.954
     - +0.078
     - +5.691
     - +0.068

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - die (um), area (um2)
     - 2,560.80 x 1,829.52, 4,685,035
     - 2,286.72 x 1,829.52, 4,183,600
   * - utilization, ``scripts/check_floorplan.tcl``
     - 0.501
     - 0.561
   * - placed cells besides fill, cell area (um2)
     - 78,345, 1,369,676
     - 77,199, 1,366,171
   * - wire length (um), vias
     - 4,074,818, 588,016
     - 4,230,040, 592,135
   * - power on the workload run (mW), of it the clock tree
     - 128.9, 24.1
     - 129.3, 24.0
   * - static drop VDD, VSS (%)
     - 0.050, 0.046
     - 0.050, 0.050
   * - sclk latency at the port registers, slow corner (ns)
     - 1.879
     - 2.144
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - 268,432 instances, 78,968 nets, 227 ports, no fault
     - 233,252 instances, 77,819 nets, 227 ports, no fault
   * - frozen logic and pin order against the base
     - n/a
     - 0 changes, 0 changes
   * - coverage, lines and branches (%)
     - 100.0, 99.9
     - 100.0, 99.9
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The project's own checks ran ahead of each sign-off command and passed: the
floorplan and scan check on the routed databases (eight chains, utilization
0.501 and 0.561) and its failing routed case, the pin check (the narrowed
table compared with the base's), the clock check, the scan shift of all eight
chains in the simulator, the four-state reset run, the view check of each
revision, and for the narrowed revision the proof that its netlist equals the
base's, register by register.
