R28: recorded sign-off of release 1.3
=====================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 871caf7, with an empty ``build/`` apart from release 1.0's build tree
for ``make equiv-release``, which was copied in from R26 (it is rebuilt from
commit cac0d1d when missing, and held to its committed hashes either way)::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis gave release 1.0's netlist (``make check-synth-netlist``: sha256
023da977...), and the base's ``7_detail_place.def`` was release 1.0's file
(d30f3645...). Both layouts equalled run 4 of R27 file for file
(``final.def`` sha256 da53db97... and f82b11e3...). ``make equiv-release``
proved both routed netlists equal to release 1.0's routed base netlist, and
``make equiv-narrow`` the narrowed one equal to the base's::

  equiv_netlists: build/flow/base/final.v equals build/release/cac0d1d/build/flow/base/final.v
  equiv_netlists: build/flow/narrow/final.v equals build/release/cac0d1d/build/flow/base/final.v
  equiv_netlists: build/flow/narrow/final.v equals build/flow/base/final.v

The four sign-off runs followed, each revision's standard level and then its
fast level, the two revisions side by side with ``-j 8`` each::

  SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-fast-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-fast-narrow: 31 passed; not applicable: levels, faults, record

Each run wrote its figures to ``runs/signoff.csv``, the fast levels for the
first time. The fast levels' power check confirmed that their workload runs
sclk at the period that they sign off::

  power period/sclk  the workload test=workload runs sclk at 7.398 ns, and the mode func signs it off at 7.398 ns

An earlier recorded run, of commit 24a77fc with run 3's layouts, passed
``dfb-base`` and ``dfb-fast-base`` and stopped at the narrowed revision's
``make equiv-release`` (R27). It was discarded.

Figures
-------

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ``dfb-base``
     - ``dfb-fast-base``
     - ``dfb-narrow``
     - ``dfb-fast-narrow``
   * - sclk period (ns)
     - 8.138
     - 7.398
     - 8.138
     - 7.398
   * - setup slack (ns)
     - +0.904
     - +0.164
     - +0.821
     - +0.081
   * - highest closing sclk (MHz)
     - 138.2
     - 138.2
     - 136.7
     - 136.7
   * - hold slack, fast corner (ns)
     - +0.095
     - +0.095
     - +0.102
     - +0.102
   * - shift setup, hold (ns)
     - +2.380, +0.095
     - +2.380, +0.095
     - +1.528, +0.102
     - +1.528, +0.102
   * - port skew, ``sclk`` (ns)
     - 0.086
     - 0.086
     - 0.177
     - 0.177
   * - mean ``sclk`` arrival, slow / typical / fast (ns)
     - 1.853 / 1.179 / 0.797
     - same
     - 1.857 / 1.197 / 0.820
     - same
   * - mean ``hclk`` arrival, slow (ns)
     - 0.725
     - same
     - 0.592
     - same
   * - power, workload run (mW)
     - 122.5
     - 134.5
     - 123.0
     - 135.1
   * - clock tree power (mW)
     - 18.2 (goal at most 21.0)
     - 20.0
     - 18.0 (goal at most 21.0)
     - 19.7
   * - static drop, worst rail
     - 0.050%
     - 0.055%
     - 0.051%
     - 0.056%
   * - cells, cell area (um2)
     - 77,276, 1,357,091
     - same
     - 77,353, 1,357,547
     - same
   * - utilization (``scripts/check_floorplan.tcl``)
     - 0.499
     - same
     - 0.559
     - same
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Against release 1.2 (R24) the standard grade gained 0.357 ns of setup in the
base and 0.277 ns in the narrowed revision, and hold stayed within 0.012 ns.
Clock tree power rose by 0.6 mW in the base (17.6 mW in 1.2), from the 450
skew buffers, and fell by 0.2 mW in the narrowed revision (18.2 mW). The
highest closing sclk is 1 / (7.398 ns less the fast level's setup slack),
the same at both grades. Hold cells, from ``make report-clock-tree``, number
477 in the base and 438 in the narrowed revision (410 and 324 in 1.2), and
the cell area is 1,682 and 6,682 um2 above release 1.2's, with both outlines
at their 50% and 56% (R27, run 4).

The chip reading of both revisions' views at both grades (``make chip-read``
and ``make chip-read GRADE=fast``, on the same layouts in the working build)
passed. Its worst port groups at the slow corner against the fast limits are
``beam_valid`` at +0.323 ns in the base and ``det_ready`` at +0.255 ns in the
narrowed revision; against the standard limits they are 0.74 ns better.

Worst paths
-----------

``make report-paths GRADE=fast``, run by ``make signoff`` on each fast level's
parasitics, held each table to the level's worst slack. The worst fast-grade
setup path of both revisions is a corner-turn SRAM read into its capture
register (``u_bank_0`` to ``capture[54]`` at +0.164 ns in the base, ``u_bank_1``
to ``capture[66]`` at +0.081 ns in the narrowed revision), one level of 6.9 ns
of SRAM clock-to-output with the capture clock 0.08 ns after the SRAM's. The
first logic path follows at +0.206 ns in the base (33 levels, the FFT's stage
2 saturation flag). The worst port group in the flat sign-off is the beam
input, ``beam_valid`` to ``u_hop_ctrl.users[2]`` at +0.230 ns (base) and
+0.218 ns (narrowed) against the 3.3 ns budget. ``make paths-picture-fast``
draws the base's two worst fast-grade paths in
``doc/images/dfb_paths_fast.png``.

Not checked
-----------

The recorded run held each level to the figures that it wrote, not to an
earlier record, so the check ``record`` was not applicable; R29 holds them to
this record. The views and chip readings were made in the working build from
the same files, not in the recorded clone.
