R24: recorded sign-off of release 1.2
=====================================

The whole sign-off of both revisions from a clean clone of commit 1f70f45,
with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis, both layouts, the views and the project's own checks ran first,
then both sign-off runs side by side with ``-j 8`` each. Their longest checks
took 33 minutes (mutants, base) and 38 minutes (DRC, narrowed)::

  SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record

Each run wrote its figures to ``runs/signoff.csv``, which commit 52b7f2e
holds. The base's rows are those of R17, because release 1.2 keeps its
layout: the same ``final.def`` (sha256 9472d23e...), ``7_detail_place.def``
(d30f3645..., the ``[frozen]`` start, equal to release 1.0's) and synthesized
netlist (023da977...). The narrowed revision's ``final.def`` is 129cb8e0...,
the layout kept in R21.

The target itself then stopped with an error after both verdicts: the base's
``report-paths`` and ``report-paths-fails`` ran side by side under ``-j2``,
and the second found the first's output missing. Commit 7e799f4 runs them one
after the other, and both were run by hand in the same clone afterwards
(R20). A first attempt at that hand run was given ``THREADS=3``, which is
part of the stage keys, so it rebuilt base stages 1 to 6 at three threads
before it was stopped at stage 7. Those six stages' files in the clone are
therefore not R24's, but no file that either sign-off or the release runs
read was touched: ``7_detail_place.def``, ``final.def``, ``final.gds``,
``power.toml`` and ``synth.v`` kept their times and hashes. The path reports
were then made with ``make -o build/flow/base/final.odb``, which builds
nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
     - Narrowed, release 1.1 (R17)
   * - setup slack, slow corner (ns)
     - +0.547
     - +0.544
     - +0.484
   * - hold slack, fast corner (ns)
     - +0.083
     - +0.101
     - +0.089
   * - shift setup, hold (ns)
     - +1.396, +0.083
     - +1.748, +0.101
     - +2.071, +0.089
   * - port skew, ``sclk``, slow corner (ns)
     - 0.103
     - 0.097
     - 0.273
   * - skew of all ``sclk`` registers (ns)
     - 0.203
     - 0.271
     - 0.328
   * - mean arrival at the port registers, slow (ns)
     - 1.886
     - 2.055
     - 1.912
   * - clock slew at the registers, typical (ps)
     - 94.0
     - 97.9
     - 96.2
   * - clock tree power, workload (mW)
     - 17.6
     - 18.2
     - 18.3
   * - power, workload (mW)
     - 121.7
     - 123.0
     - 123.0
   * - static drop, worst rail
     - 0.050% (VSS)
     - 0.077% (VDD)
     - 0.045%
   * - placed cells, cell area (um2)
     - 77,300, 1,355,431
     - 76,627, 1,350,913
     - 1,356,770 um2 of cells
   * - utilization, ``scripts/check_floorplan.tcl``
     - 0.498
     - 0.558
     - 0.559
   * - hold cells (``make report-clock-tree``)
     - 410
     - 324
     - 306
   * - sclk tree cells
     - 1,833
     - 1,822
     - 1,843
   * - signal wire (um), router violations
     - 4,051,363, 0
     - 4,195,004, 0
     - 4,214,250, 0
   * - DRC markers (main rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - mutants caught, all and control (main testbench alone)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 14 of 20

Every goal was met: clock tree power 17.6 and 18.2 mW against at most
21.0 mW, setup +0.547 and +0.544 ns against at least +0.354 and +0.316 ns,
hold +0.083 and +0.101 ns against at least +0.028 and +0.018 ns.

The project's own checks in the target passed for both revisions: views
checked, pins against the base's table, clocks with the SRAMs ahead (and the
late-SRAM case rejected, base), the clock tree report, scan shift through 8 chains,
the four-state run, utilization at 50% and 56% with the sparse outline
rejected, and the narrowed netlist proved equal to the base's (the
equivalence tool's verdict EQUIVALENT, exit 0).

In the same clone and on the same build, while the release runs of R25 ran,
these passed as well:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make chip-read VARIANT=base``, ``VARIANT=narrow FLOW_DIR=build/flow/narrow``
     - 225 of 225 nets routed with 0 router violations, every port budget
       of both modes met at three corners, both GDS files on Metal1 to
       TopMetal1 with every pin drawn and labelled
   * - ``make chip-read-fails``
     - every fault of the bad copy named
   * - ``make prove-mutants``, ``prove-mutants-fails``
     - mutants 16, 95, 101 and 108 proved in their units, each bad copy
       failing
   * - ``make bin-power-reach``, ``bin-power-reach-fails``
     - the reduction holds, and fails at ``COEF_WIDTH`` 18
   * - ``make report-paths`` (both), ``report-paths-fails``
     - worst slack within 0.5 ps of the sign-off's, both bad cases rejected

Worst slack of each port group at the chip reading of the 1.2 views, setup
at the slow corner and hold at the fast one (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, base
     - Setup, narrowed
     - Hold, base
     - Hold, narrowed
   * - ``beam_*`` inputs
     - +0.949
     - +1.061
     - +0.147
     - +0.220
   * - ``beam_*`` outputs
     - +2.253
     - +1.620
     - +0.637
     - +0.797
   * - ``ping_*`` inputs
     - +2.213
     - +2.218
     - +0.263
     - +0.232
   * - ``det_*`` inputs
     - +1.151
     - +1.249
     - +0.170
     - +0.158
   * - ``det_*`` outputs
     - +2.814
     - +2.667
     - +0.100
     - +0.103
   * - ``ahb_*`` inputs
     - +6.667
     - +6.289
     - +0.114
     - +0.107
   * - ``ahb_*`` outputs
     - +3.915
     - +4.264
     - +0.228
     - +0.230
   * - ``hresetn``
     - +7.183
     - +6.991
     - +0.152
     - +0.196
   * - ``scan_in*`` (shift)
     - +27.533
     - +27.263
     - +0.142
     - +0.116
   * - ``scan_out*`` (shift)
     - +26.011
     - +25.463
     - +0.728
     - +0.630

The narrowed beam inputs now have +1.061 ns at the chip reading, against
+0.635 ns with the 1.1 views and +1.090 ns with the 1.0 views (R19).

Not run: ``levels`` and ``faults`` had nothing to judge. ``record`` compares
nothing on a recording run. ``make equiv-release`` was not run again: the
base's routed netlist is the file that R16 proved equal to release 1.0's.
