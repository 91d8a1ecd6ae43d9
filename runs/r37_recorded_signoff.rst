R37: recorded sign-off of the first layouts with spares
=======================================================

R37 passed at all four levels, but ``make ci`` then failed on its commit:
the flow check found the spares' and new ties' supply pins off their nets in
the databases of stages 5 to 9, which only the finish stage joined, and
counted the spare registers' tied clocks and scan enables. The fix joins them
in ``5_global_place``, which changes the routed layouts in the names and
places of a few hold buffers and one fill cell, so R38 signed off the fixed
commit again, and R37's figures are superseded by R38's.

The whole sign-off of both revisions at both grades from a clean clone of
commit 37ccf61, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

The first start, from an earlier commit, was stopped when the project's
clock check counted the spare registers, whose clocks are tied, as
unclocked; 37ccf61 passes over them. The run on 37ccf61 was stopped once by
hand during the project's checks and started again in the same clone and
build, whose stages are keyed by the content of their inputs, so nothing
was built twice. It then stopped after the base's standard level: ``make
report-paths-fails`` failed, because its bad copy raised only the worst
path's slack and the next path lay 0.3 ps from the sign-off's worst, so the
path table still agreed. The fast base level and its path reports were run
by hand in the same clone with the same command line as ``make signoff``
gives them. The failing case now raises every path's slack and is seen to
fail on R37's reports (commit of this record).

Synthesis gave release 2.0's netlist (``make check-synth-netlist``: sha256
994eb4e5...). The project's own checks passed on both revisions: floorplan and
utilization, pins, clocks and their failing cases, the scan simulation, the
four-state reset run, the views of both grades, ``check-spares``,
``check-outline`` and their failing cases, and ``make equiv-narrow``. The
layouts equal the working build's (``final.def`` of the base compared by
sha256).

.. code-block:: none

   SIGNOFF PASS dfb-base: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS dfb-narrow: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS dfb-fast-base: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS dfb-fast-narrow: 30 passed; not applicable: lock, levels, faults, record

The clone stood outside the project's folder, so the lock check found no
locked files to compare and was not applicable. ``signoff lock`` passes on
main. Each run
wrote its figures to ``runs/signoff.csv``.

Before and after
----------------

Release 2.0's figures are those of R34. Slack is at the slow corner, hold at
the fast one. Gating slack is the flow's, at 7.398 ns on the routes.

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
     - 1,690, none
   * - placed cells, cell area (um2)
     - 67,809, 1,298,267
     - 67,824, 1,307,654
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
     - 141.69
   * - tie cells, buffers and inverters behind them
     - 1,682, 1,892 (12,755 um2)
     - 1,690, none
   * - placed cells, cell area (um2)
     - 67,795, not recorded here
     - 68,395, 1,314,847
   * - utilization (sign-off, floorplan check)
     - 55.8%, 0.558
     - 56.0%, 0.563
   * - power, standard / fast (mW)
     - 103.1 / 113.2
     - 104.9 / 115.2
   * - clock tree power, standard / fast (mW)
     - 16.6 / 18.3
     - 18.3 / 20.1
   * - setup slack, standard / fast (ns)
     - +0.791 / +0.106
     - +0.907 / +0.167
   * - hold slack (ns), hold cells
     - +0.097, 439
     - +0.095, 520
   * - gating checks, setup / hold (ns)
     - +1.093 / +0.270
     - +1.137 / +0.251
   * - port skew, sclk, functional / shift (ns)
     - 0.114 / 0.327
     - 0.103 / 0.259
   * - mean sclk / hclk arrival (ns)
     - 1.836 / 0.835
     - 1.862 / 0.881
   * - static drop, standard / fast (worst rail)
     - 0.052% / 0.057%
     - 0.045% / 0.049%

Every goal was met at all four levels: power at most 110.0 and 121.0 mW,
clock tree power at most 21.0 mW at the standard grade, setup at least
+0.354 and +0.316 ns and hold at least +0.028 and +0.018 ns at the standard
grade, and the dies at most 4,570,600 um2, the locked ceiling, and 4,081,500
um2. The mean ``sclk`` arrivals lie 8 ps apart and the ``hclk`` ones 5 ps.
The base's finish stage brought its ``hclk`` from 0.742 to 0.863 ns in the
flow with one ``sg13g2_buf_4`` ahead of the root, and the narrowed ECO took
its own from 0.739 to 0.863 ns with one more and its ``sclk`` from 1.764 to
1.795 ns with one ``sg13g2_buf_8``.

The narrowed revision's clock tree draws 1.7 mW more than release 2.0's at
the standard grade, and its power rises by 1.8 mW. The cause was not traced.
The base's worst path at the fast grade is the corner-turn read from
``u_bank_1`` to ``capture[125]`` (+0.067 ns), 40 ps below release 2.0's,
which only the clock skew moves. The spares' 23,536 um2, less the 13,220 um2
of buffers that the ties freed, raised the base's cell area by 9,387 um2,
and its utilization stayed at 49.8%.

Not checked
-----------

The recorded run held each level to the figures that it wrote, so the check
``record`` was not applicable. The chip reading of the views passed at both
grades in the same clone after the sign-off. No release run was made on
R37's build.
