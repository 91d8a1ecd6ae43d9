R34: recorded sign-off of release 2.0
=====================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 450ac70, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis gave R31's netlist (``make check-synth-netlist``: sha256
994eb4e5...), and ``make equiv-narrow`` proved the narrowed revision's routed
netlist equal to the base's. The project's own checks passed on both
revisions (floorplan and utilization, pins, clocks and their failing cases,
the scan simulation through the gated registers of every unit, the
four-state reset run, the views of both grades). The four sign-off runs
followed, each revision's standard level and then its fast level, the two
revisions side by side with ``-j 8`` each::

  SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-fast-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-fast-narrow: 31 passed; not applicable: levels, faults, record

Each run wrote its figures to ``runs/signoff.csv``, which commit 14771bf
holds. The layouts differ from R33's from the tree stage on, by the useful
skew that now reaches the last register of each chain. The sign-off's fast
levels read the corner-turn read that failed in R33 at +0.107 ns
(``u_bank_0`` to ``capture[54]``, which is now the worst) in the base.

Before and after
----------------

Release 1.3's figures are those of R28, its power by class from R30. The
power by class is the sign-off's own instance table, classed by ``make
report-power`` (standard grade). Slack is at the slow corner, hold at the
fast one.

.. list-table:: Base revision
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - power, standard / fast grade (mW)
     - 122.5 / 134.5
     - 104.2 / 114.4
   * - registers, clock gates, clock tree (mW, standard)
     - 72.7, 0.01, 18.2
     - 55.7, 1.5, 16.2
   * - other buffers and inverters, other logic, SRAMs (mW)
     - 4.9, 10.5, 16.1
     - 4.5, 10.1, 16.1
   * - clock tree power, standard / fast (mW, sign-off)
     - 18.2 / 20.0
     - 17.8 / 19.5
   * - clock gates
     - 2
     - 627
   * - registers behind a gate of synthesis
     - 0
     - 4,639
   * - enable flops left on their multiplexers
     - 6,211
     - 1,786
   * - synthesized cells, cell area (um2)
     - 65,799, 1,357,091
     - 55,973, 1,298,267
   * - utilization, die (um)
     - 0.499, 2,560.80 x 1,829.52
     - 0.498, 2,529.60 x 1,806.84
   * - setup slack, standard / fast (ns)
     - +0.904 / +0.164
     - +0.848 / +0.108
   * - gating checks at 7.398 ns, routed (flow), setup / hold (ns)
     - n/a
     - +1.357 / +0.241
   * - hold slack (ns), hold cells
     - +0.095, 477
     - +0.083, 523
   * - port skew, sclk, functional mode (ns)
     - 0.086
     - 0.120
   * - mean sclk, hclk arrival, slow corner (ns)
     - 1.853, 0.725
     - 1.828, 0.694
   * - static drop, worst rail, standard / fast
     - 0.050% / 0.055%
     - 0.056% / 0.062%

.. list-table:: Narrowed revision
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - power, standard / fast grade (mW)
     - 123.0 / 135.1
     - 103.1 / 113.2
   * - clock tree power, standard / fast (mW, sign-off)
     - 18.0 / 19.7
     - 16.6 / 18.3
   * - cell area (um2)
     - 1,357,547
     - 1,294,747
   * - utilization, die (um)
     - 0.559, 2,286.72 x 1,829.52
     - 0.558, 2,258.88 x 1,806.84
   * - setup slack, standard / fast (ns)
     - +0.821 / +0.081
     - +0.791 / +0.106
   * - hold slack (ns), hold cells
     - +0.102, 438
     - +0.097, 439
   * - port skew, sclk, functional mode (ns)
     - 0.177
     - 0.114
   * - mean sclk, hclk arrival, slow corner (ns)
     - 1.857, 0.592
     - 1.836, 0.835
   * - static drop, worst rail, standard / fast
     - 0.051% / 0.056%
     - 0.052% / 0.057%

By unit, the sign-off's table of the base at the standard grade gives u_fft
50.6 mW, u_cfar 21.6, u_corner_turn 5.8, u_window 1.9, u_det_out 1.7,
u_ridge 1.4, u_bin_power 1.2, u_hop_ctrl 0.5, and the clock tree and gates
17.8 mW (``build/flow/base/reports/power.rpt``, a run of ``make report-power``
on this layout with ``POWER_REFERENCE`` at the level's instance table). The
estimate of R31 put the base at about 105.7 mW; the measured 104.2 mW is 18.3
mW below release 1.3's, of which the register class gives 17.0 mW and the
clock tree 2.0 mW, less 1.5 mW for the gates.

Goals
-----

Every goal of all four levels was met: power at most 110.0 and 121.0 mW,
clock tree power at most 21.0 mW at the standard grade, setup at least
+0.354 and +0.316 ns and hold at least +0.028 and +0.018 ns at the standard
grade, the dies within 4,570,600 and 4,081,500 um2 and the locked 4,686,000
um2. The fast levels' power (114.4 and 113.2 mW) is also below the 120.8 mW
that the job named, which the rule of ``scripts/fast_configs.py`` (110.0
times 8.138 / 7.398) puts at 121.0 mW.

The revisions' mean sclk arrival at the slow corner lies 8 ps apart (1.828
and 1.836 ns); the narrowed routed ECO measured 15 ps on its own extraction
and added no buffer. The mean hclk arrival lies 0.141 ns apart (0.694 and
0.835 ns). The ECO brings only sclk to the base's, by buffers ahead of the
narrowed root, and for hclk the narrowed tree is the later one, which such
buffers cannot help. This is listed as open.

Port skew
---------

The functional port skew is 0.120 ns in the base (``u_det_out.advance``) and
0.114 ns in the narrowed revision (``u_hop_ctrl.beam_ready``), against a
limit of 0.5 ns. The sign-off's ``port_skew_ns`` of 0.258 and 0.327 ns is the
shift mode's, at the last register of chain 0, ``u_corner_turn.capture[63]``,
which useful skew moved for the fast grade's corner-turn read; the shift
limit is 1.2 ns.

Release 1.3's narrowed revision read 0.177 ns (R28), against 0.097 ns in
release 1.2. Its layout was built again from commit a17c46c (``final.def``
sha256 f82b11e3..., the file of R28) and the sign-off's clock check run on it
alone (``--only clocks``)::

  port_skew/func/slow_1p08V_125C/sclk | 0.17676 ns (at most 0.5), u_hop_ctrl.word_count[1]$_DFFE_PP0P_/CLK at 2.034, mean 1.857

That clock pin, timed on the flow's extraction scaled for the slow corner,
is reached through the latency pad of the routed ECO, four inverters of the
trunk and a branch of the narrowed tree with two slow stages, a
``sg13g2_buf_2`` that drives a single ``sg13g2_buf_8`` (0.241 ns) and a
``sg13g2_buf_2`` leaf of six registers (0.249 ns), 2.075 ns in all. Another
port register of the same word, ``u_hop_ctrl.word_count[0]``, is clocked
through a branch of the same depth without those stages. The tree builder is
given no ``-max_skew`` and spends skew on timing, useful skew leaves port
registers alone, and nothing holds the port registers of one word on one
branch, so the narrowed tree, built anew on the narrower outline, put one of
them 0.177 ns late. Release 1.2's narrowed tree happened not to. In release
2.0 the narrowed revision's functional port skew is 0.114 ns, from the same
tree builder; the cause stands and nothing bounds it but the 0.5 ns limit.

Chip reading and worst paths
----------------------------

The chip reading of both revisions' views at both grades (``make chip-read``
and ``make chip-read GRADE=fast`` in the recorded clone, on R34's views)
passed. Its worst port groups at the slow corner against the fast limits are
``det_ready`` at +0.254 ns in the base and ``beam_valid`` at +0.438 ns in the
narrowed revision (release 1.3: ``beam_valid`` +0.323 ns and ``det_ready``
+0.255 ns); against the standard limits they are 0.74 ns better.

``make report-paths`` ran on all four levels as part of ``make signoff``. The
fast grade's worst path is a corner-turn SRAM read in both revisions
(+0.107 ns base, ``u_bank_0`` to ``capture[54]``), followed in the base by the
detection-ready input, ``det_ready`` to ``u_det_out.entry[1][6]`` at +0.181 ns
against its 4.1 ns budget. ``make paths-picture paths-picture-fast`` drew the
base's two worst paths of each grade (``doc/images/dfb_paths*.png``); the
picture script now places a path that starts at a port on its pin.

Not checked
-----------

The recorded run held each level to the figures that it wrote, not to an
earlier record, so the check ``record`` was not applicable; R35 holds them to
this record. The power by class and unit was classed from the sign-off's
tables by ``make report-power`` in the working build, whose layouts equal
R34's file for file (``final.def`` of both revisions compared by sha256).
