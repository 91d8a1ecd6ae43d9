R11: narrowed outline
=====================

``make narrow`` with the stage scripts of commit 1d1b2ff, four threads, on the
routed base of 12:15 (``build/flow/base/final.odb``, sha256 18875f8e...,
the grid without the core Metal5 mesh of b7713a3). The stages from
``3_outline`` to ``10_finish`` took 6.8 minutes and the ECO stage with the
finish one more. ``make narrow-reports``, ``gds``, ``power-sources``, the pin,
clock, scan and floorplan checks, ``equiv-narrow`` and both new ``-fails``
targets followed, each called with ``VARIANT=narrow`` where it applies. Then
``signoff run signoff/dfb_narrow.toml -j 8 --out build/signoff/narrow`` ran
from 13:05 for 45 minutes on the final files (``final.def`` sha256
f8424de3...). The base's files were held out of make's reach (``-o``) while the
base was being rebuilt in the same tree. A second ``make narrow`` at e9942e3,
with the setting that holds the logic moved to ``tools/``, rebuilt every stage
in 6.9 minutes and gave the same ``final.def`` and ``final.odb`` bit for bit.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - die (um)
     - 2,560.80 x 1,829.52
     - 2,286.72 x 1,829.52
   * - core (um)
     - 2,551.20 x 1,821.96
     - 2,277.12 x 1,821.96
   * - die area (um2)
     - 4,685,035
     - 4,183,600
   * - utilization, ``scripts/check_floorplan.tcl``
     - 0.501
     - 0.561
   * - cells besides fill
     - 78,345
     - 77,199
   * - cell area (um2)
     - 1,369,676
     - 1,366,171

The base figures are those of its routed database of 12:15 (R12). The
floorplan check printed on the narrowed one::

  utilization 0.561 (cells 1366171 um2, macros 950467 um2, core less keep-out 4127590 um2)

The ECO
-------

A sign-off run of placement, frozen, equiv, slack, clocks and electrical on
the route before the ECO stage existed failed on one driver::

  FAIL  electrical   17 of 19 items passed, 406 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew28778/X 316.9 fF (at most 300)

``load_slew28778`` is an ``sg13g2_buf_1`` at (30, 1,259) um, in the channel
between corner-turn banks 3 and 4, and its only load stands at (30, 1,550) um
above bank 4. The bank closes Metal2 to Metal4, so the wire runs round its
east end, about 1,500 um. The flow's extraction gave it 290 fF, within the
300 fF limit, but the sign-off times the slow corner with 1.12 times the
nominal capacitance::

  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The ECO stage ``9_eco`` repairs loads and slews on the routed wires with a
margin of 12%. It resized one instance (the buffer to ``sg13g2_buf_2``,
600 fF) and routed two nets again, with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``9_route``
     - ``9_eco``
   * - electrical items at sign-off
     - 17 of 19
     - 19 of 19
   * - worst capacitance at sign-off, slow corner
     - 316.9 of 300 fF (``load_slew28778``)
     - 291.9 of 300 fF (``rebuffer22690``)
   * - func setup WNS, slow, flow (ns)
     - +0.418
     - +0.418
   * - func hold WNS, fast, flow (ns)
     - +0.079
     - +0.080
   * - router violations
     - 0
     - 0

Checks of the project
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pins`` against the base's table
     - pass, every pin kept (excerpt in ``runs/r11_narrow_pins.txt``)
   * - ``check-pins-narrow-fails``
     - rejects ``ping_index[3]`` raised by 5 um, with that fault alone
   * - ``check-clocks``
     - pass; ``sclk`` registers at 1.93 to 2.41 ns, ``hclk`` at 0.65 to
       0.67 ns, slow corner
   * - ``scan-sim``
     - ``SCAN PASS: 8 chains, 8410 shift cycles at 40.0 ns``
   * - ``four-state``
     - ``FOUR-STATE PASS``
   * - ``equiv-narrow``
     - equivalent, strict, register by register, 9 macros at their pins, in
       about 5 s
   * - ``equiv-narrow-fails``
     - not equivalent (exit 1) with one NAND turned NOR
   * - ``check-floorplan-final``
     - 42 faults, listed below

Sign-off
--------

The verdict was ``SIGNOFF OPEN``: 31 checks passed, ``levels`` and
``faults`` had nothing to judge, and ``record`` was open on its pending row::

  PASS  frozen       2 of 2 items passed, 1245 s
  PASS  routing      6 of 6 items passed, 2361 s
  PASS  drc          3 of 3 items passed, 2662 s
  PASS  lvs          12 of 12 items passed, 2710 s
  PASS  goals        4 of 4 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN dfb-narrow (not signed off): 31 passed; open: record; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.366
     - +0.248
   * - func
     - typical
     - +2.024
     - +0.130
   * - func
     - fast
     - +2.615
     - +0.068
   * - shift
     - slow
     - +1.745
     - +0.248
   * - shift
     - typical
     - +4.296
     - +0.130
   * - shift
     - fast
     - +5.691
     - +0.068

The worst setup path runs in the stage-6 twiddle multiplier
(``u_fft.u_twiddle_6.sine_ahead[0]`` to ``real_product[28]``), and the worst
hold path from the stage-2 FFT output to ``u_fft.u_twiddle_2.shared[29]`` at
the fast corner. The frozen check found the logic and the pin order kept,
with 9,733 cells added, 10,882 removed and 2,603 resized against the base's
netlist. Clock skew at the port registers was 0.497 ns and port skew
0.309 ns. The workload took 129.3 mW, and the static drop was 0.050%
(0.604 mV) fed at the 540 and 545 crossings of ``signoff/power_narrow.toml``.
The router found 0 violations in 4.23 m of signal wire and 592,135 vias. DRC
ran with the main rules, as for the base.

Failed or not checked
---------------------

``scripts/check_floorplan.tcl`` fails the narrowed database on rules written
for the base outline. It takes the 1.4:1 ratio from the narrowed die (1.25:1),
and it measures the 0.78 limit and the eastern tenth of the north and south
pins from the narrowed width, where ``scripts/check_pins.tcl`` uses the base
width. The 20 south pins from ``det_data[46]`` (x = 1,787.52 um) on fail the
first rule, and the 12 from ``det_data[54]`` (x = 1,841.28 um) on the second::

  FAIL outline is 1.25:1, not about 1.4:1
  FAIL pin det_valid at x 1915.20 is east of 0.78 of the width
  FAIL pin det_valid at x 1915.20 is in the eastern tenth of an outline
  FAIL keep-out may hold a wire of net21937

Nine nets fail the keep-out rule because the check compares each wire's
bounding box with the keep-out. Their wires run round it, and none of the
2,000,835 vertices of the routed wires in ``final.def`` lies inside it. These faults were not mended
here, since the check belongs to the base.

The configuration of the run lacked the commit-race testbench
(``[[extra_bench]]``) that the base's gained during the run. It was added
afterwards. Coverage and mutants, which run it, passed without it, and the
bench check passed again with it. No run with ``--record`` was made, so
``runs/signoff.csv`` has no row for ``dfb-narrow``. The views of the narrowed
revision (``make views VARIANT=narrow``) were not built.
