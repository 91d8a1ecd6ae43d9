R30: power of release 1.3 at the workload
=========================================

The routed base of release 1.3, built from commit a17c46c (``final.def``
sha256 da53db97..., the layout of R28), was read at the workload's activity by the project's own
power report, at both grades, beside the sign-off's power check of the same
layout. This is the baseline for turning register enables into clock gates.
The layout was taken as it stands: no stage ran again and no stage key
changed. Every tool ran on 4 threads, and one simulation or sign-off at a time.

What was run
------------

.. code-block:: sh

  make workload-activity THREADS=4
  make workload-activity GRADE=fast THREADS=4
  signoff run signoff/dfb.toml --only power -j 4 --out build/so-power
  signoff run signoff/dfb_fast.toml --only power -j 4 --out build/so-power-fast
  make report-power THREADS=4 POWER_REFERENCE=build/so-power/power/instances.tsv
  make report-power GRADE=fast THREADS=4 POWER_REFERENCE=build/so-power-fast/power/instances.tsv
  make report-power-fails THREADS=4
  make report-power-fails GRADE=fast THREADS=4
  make -o build/flow/base/final.odb report-clock-tree THREADS=4
  make -o build/flow/base/final.odb report-clock-tree GRADE=fast THREADS=4

``report-clock-tree`` names the routed database as a prerequisite, and the
layout stages' keys hold 8 threads, so ``-o`` keeps make from routing again
at 4. The reports are ``build/flow/base/reports/power.rpt``,
``power_fast.rpt``, ``clock_power.final.rpt`` and
``clock_power_fast.final.rpt``.

.. list-table:: Time of each step
   :header-rows: 1

   * - Step
     - Standard grade
     - Fast grade
   * - workload run with activity (``make workload-activity``)
     - 4.0 min
     - 4.4 min
   * - sign-off power check (``--only power``)
     - 3.7 min
     - 3.6 min
   * - ``make report-power`` (tables, then the report)
     - 31 s
     - 27 s
   * - ``make report-power-fails`` (three sessions)
     - 18 s
     - 18 s
   * - ``make report-clock-tree``
     - 6 s
     - 6 s

Both workload runs passed (``BENCH PASS``, 90 hops, 2,994 records). The SAIF
spans 944.404 us at 8.138 ns and 858.544 us at 7.398 ns, and each of its
77,900 nets is a net of the design. 276,673 of the 281,984 signal pins
(98.12%) took the workload's activity. The other 5,311 are clock pins of the
trees above the two gates, which keep the constraints' clock rate, the
simulated rate too.

The routed netlist starts from X, so a net's share of time high is taken over
the time that it was known. A register's hold share is the share of the time
that its enable selects its own output: the select of a ``mux2``, the other
input of the AND pair that carries the output in an inverted ``a22oi``, or
the low share of a clock gate's GATE.

Power by class
--------------

``make report-power`` times the layout with the router's timer, on its own
nominal extraction. The sign-off's column is its instance table of the same
layout, classed by the same script.

.. list-table:: Standard grade (sclk 8.138 ns), typical corner, mW
   :header-rows: 1

   * - Class
     - Cells
     - Report
     - Sign-off table
   * - registers (``sg13g2_sdfrbpq``)
     - 12,333
     - 47.206
     - 72.721
   * - clock gates
     - 2
     - 0.012
     - 0.012
   * - clock tree buffers and inverters
     - 2,069
     - 18.595
     - 18.236
   * - other buffers and inverters
     - 21,092
     - 4.940
     - 4.884
   * - SRAMs 64x64, 256x32, 512x64
     - 2, 2, 5
     - 8.850, 5.416, 1.854
     - 8.850, 5.416, 1.854
   * - other logic
     - 41,775
     - 10.572
     - 10.521
   * - total
     - 266,414
     - 97.445
     - 122.494

At the fast grade (sclk 7.398 ns) the report gives 107.038 mW against the
sign-off's 134.519 mW, with registers at 51.854 and 79.848 mW and the clock
tree at 20.376 and 19.982 mW. The sign-off's figures match its own report
(``power_mw`` 122.49 and 134.52, ``clock_power_mw`` 18.25 and 20.00), which
counts the clock gates with the tree.

Why the totals differ
---------------------

The report reads 25.0 mW (20.4%) below the sign-off at the standard grade and
27.5 mW (20.4%) at the fast one. The registers account for 25.5 and 28.0 mW
of it, all of it internal power. Every other class lies within 0.4 mW, which
the two extractions and the two simulators' activity (the sign-off runs its
own workload simulation) explain.

Each register reads more in the sign-off, from 1.1 uW on ``hclk`` to 2.1 to
2.9 uW on ``sclk``. The kit's scan flop gives its CLK pin internal-power groups
for seven states and a default group without a state. The sign-off's timer
(OpenROAD) adds the default group to the group of the state that holds, and
the router's timer takes the default only where no state holds. A held
``hclk`` register (``u_cfg_sync.snapshot[123]``) read 1.07 uW in the router's
timer and 2.16 uW in OpenROAD, from the same DEF, Liberty and activity. An
OpenROAD session on ``final.def`` with this run's activity gave 69.5 mW of
register internal power against the router's 43.5 mW. The sign-off's figure is
therefore the one that a change is judged by, and the report's sign-off
columns give the saving in its terms.

Registers by enable
-------------------

Synthesis names 6,211 registers as enable flops (``$_DFFE_``) and maps each to
a plain register and a hold multiplexer. For 4,720 of them the multiplexer
could be read, 4,612 as an inverted ``a22oi`` and 108 as a ``mux2``. The
other 1,491 feed their output back through other logic, mostly ``o21ai``
(741), ``a21o`` (335) and ``a22oi`` without an inverter (200), which the
report does not resolve into a select. 22 plain registers hold through a
readable ``a22oi`` as well (``u_cfar.read_frame[7:26]`` and ``[31]``,
``u_status_sync.events[0]``). The 5,726 registers behind the two RTL gates
without a hold path are counted by the gate. Both gates take ``step`` as
their enable, which is low for 38.2 us of the 944.4 us run, so they are open
in 95.96% of it.

.. list-table:: Standard grade, mW (weighted: times the hold share)
   :header-rows: 1

   * - Registers
     - Count
     - Report
     - Weighted
     - Sign-off table
     - Sign-off, weighted
   * - enable flop, ``a22oi`` and inverter
     - 4,612
     - 12.617
     - 10.378
     - 22.278
     - 18.981
   * - enable flop, ``mux2``
     - 108
     - 0.122
     - 0.115
     - 0.242
     - 0.231
   * - enable flop, not read
     - 1,491
     - 4.066
     - n/a
     - 7.105
     - n/a
   * - plain flop, hold mux read
     - 22
     - 0.055
     - 0.052
     - 0.104
     - 0.098
   * - behind a clock gate, no hold path
     - 5,726
     - 29.020
     - 1.172
     - 41.087
     - 1.660
   * - no enable
     - 374
     - 1.325
     - n/a
     - 1.906
     - n/a

The 6,211 enable flops draw 29.625 mW in the sign-off's table (16.805 mW in
the report), by unit 1,496 in ``u_cfar``, 1,216 in ``u_fft``, 1,129 in
``u_hop_ctrl``, 604 in ``u_ridge``, 404 in ``u_det_out`` and 379 in
``u_corner_turn``.

.. list-table:: Enable flops read as ``a22oi`` and inverter, by hold share, standard grade, mW
   :header-rows: 1

   * - Hold share
     - Count
     - Report
     - Weighted
     - Sign-off table
     - Sign-off, weighted
   * - below 50%
     - 403
     - 1.910
     - 0.184
     - 2.766
     - 0.258
   * - 50% to 95%
     - 736
     - 2.214
     - 1.729
     - 3.589
     - 2.846
   * - 95% and more
     - 3,473
     - 8.492
     - 8.465
     - 15.923
     - 15.877

Of the registers with a hold path, the sign-off's weighted power lies mostly
in ``u_cfar`` (5.728 mW, 1,517 registers with the 21 plain ones), ``u_hop_ctrl``
(5.173 mW, of which 5.171 mW in registers held 95% of the time or more),
``u_fft`` (4.342 mW) and ``u_ridge`` (1.285 mW). The report's figures for the
same units are 3.331, 2.589, 2.433 and 0.675 mW.

Clock tree power
----------------

``flow/report_clock_power.tcl`` now runs each gate's output at the share of
the workload in which its enable is high. Both enables are high in 95.96% of
the workload, and the simulated GCLK toggles 95.96% as often as CLK, so the
tree's figure fell by 0.5 mW.

.. list-table:: Clock network (tree cells and gates), typical corner, mW
   :header-rows: 1

   * - Grade
     - Gates open
     - Gates at their enables
     - Sign-off ``clock_power_mw``
   * - standard
     - 19.110
     - 18.607
     - 18.25
   * - fast
     - 20.943
     - 20.389
     - 20.00

Failing case
------------

``make report-power-fails`` fed the power session a SAIF cut at half its
length, one whose design instance was renamed and one whose synthesized nets
were renamed. Each session stopped with a non-zero exit and wrote no table::

  read_saif_nets: build/cases/power/base/cut.saif ends inside 6 open forms
  read_saif_nets: build/cases/power/base/other_scope.saif has no instance dfb_tb/dut
  report_power: only 48.20% of the signal pins take activity from build/cases/power/base/renamed_nets.saif (at least 95% needed); ...

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left
out here as in the sign-off. The hold share counts the time that an enable
holds, and the weighted figure is only the most that a gate could save of a
register's own power: the gate's own power, the tree's change and the
multiplexer logic that synthesis would remove are not counted. The 1,491
enable flops whose hold logic was not read have no hold share. A cell's unit
is that of the registers, SRAMs or gates that it feeds, because the flat
netlist names no unit for synthesized logic. The narrowed revision was not
run.
