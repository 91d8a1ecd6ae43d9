R21: the narrowed revision's port clock
======================================

Release 1.1 signed off the narrowed revision with a port skew of 0.273 ns on
``sclk`` at the slow corner, against 0.103 ns in the base, and its beam inputs
came out 0.455 ns worse at the chip reading than with the views of release
1.0 (R17, R19). Both were traced on the routed databases with the sign-off's
own parasitics, and the first was mended in the narrowed revision's
placement. Every layout run used 8 threads. Each candidate was judged at the
tree stage by the tree's structure and then by ``signoff run
signoff/dfb_narrow.toml --only electrical,slack,clocks,power -j 4`` with its
own ``--out``.

The late port registers
-----------------------

The sign-off's worst port register was ``u_beam_in.odd`` at 2.185 ns against
a mean of 1.912 ns. Five registers of the beam input, on one leaf, stood
0.25 ns above the mean, and every other port register within 0.09 ns of it::

  port_skew/func/slow_1p08V_125C/sclk  0.27256 ns (at most 0.5), u_beam_in.odd$_DFFE_PP0P_/CLK at 2.185, mean 1.912

That leaf, ``clkbuf_leaf_203_sclk`` at (248, 1315) um, was the seventh child
of a level-8 buffer at (241, 1554) um whose six other leaves stand in a row
at y = 1,554 um. The tree builder gives each branch about the same number of
leaves, and that row had six, so it took the nearest leaf outside the other
groups, 240 um away. The level-8 buffer then drove 0.259 pF and the leaf a
240 um wire, which extraction makes 0.27 ns later than the row. The tree
stage's estimate put it only 0.08 ns late, so the builder saw no fault.

The beam input registers stood there because the narrowed revision is placed
afresh from the base's netlist, and the placer had moved the 66 beam input
registers 300 um south of their pins (y = 1,240 to 1,323 um, pins at 1,543
to 1,668 um). In the base they lie beside the pins (y = 1,554 to 1,618 um)
on leaves of their own branches. Release 1.0's narrowed layout had the same
fault: a sign-off run of its ``final.def`` (sha256 f8424de3...) read 0.309 ns,
with 66 beam input registers 0.09 to 0.27 ns above the mean.

Attempts
--------

1. The tree builder's own bound on skew, 0.8 ns, just below the 0.88 ns that
   the unbounded tree spent on purpose. The tree came out balanced (register
   skew 0.09 ns against 0.21 ns at the tree stage), with the SRAMs still
   ahead of their registers and 89 fewer hold cells, but the grouping stayed:
   a leaf of beam input registers again hung on the row's buffer 230 um
   away, and the sign-off read 0.298 ns (``n5_tree``). The bound was taken
   out again.
2. The beam input registers held at the base's places through global
   placement (``flow/narrow/3_outline.tcl`` marks them FIRM,
   ``flow/narrow/7_detail_place.tcl`` frees them for legalization), with the
   bound kept. Every leaf of theirs was then within 65 um of its parent at
   the tree stage, and the sign-off read 0.190 ns (``n6_place``), the worst
   register now ``u_hop_ctrl.hop_count[2]`` on a branch of normal shape. The
   bound had also pulled the mean arrival at the port registers 0.24 ns
   below the base's.
3. The registers held as in attempt 2 and the tree unbounded, as the base's
   (commit 54b2822). The sign-off read 0.097 ns (``n7_unbounded``)::

     port_skew/func/slow_1p08V_125C/sclk  0.09661 ns (at most 0.5), u_hop_ctrl.ping_start_late$_DFF_PP0_/CLK at 1.959

Attempt 3 is kept.

.. list-table:: Narrowed revision, sign-off figures (slow corner unless named)
   :header-rows: 1

   * - Figure
     - 1.1 (R17)
     - Attempt 1 (``n5_tree``)
     - Attempt 2 (``n6_place``)
     - Attempt 3 (``n7_unbounded``)
   * - port skew, ``sclk`` (ns)
     - 0.273
     - 0.298
     - 0.190
     - 0.097
   * - skew of all ``sclk`` registers (ns)
     - 0.328
     - 0.370
     - 0.286
     - 0.271
   * - mean arrival at the port registers, slow / typical / fast (ns)
     - 1.912 / 1.208 / 0.802
     - 1.603 / 1.028 / 0.700
     - 1.671 / 1.074 / 0.733
     - 2.055 / 1.293 / 0.856
   * - setup slack (ns)
     - +0.484
     - +0.459
     - +0.508
     - +0.544
   * - hold slack, fast corner (ns)
     - +0.089
     - +0.083
     - +0.084
     - +0.101
   * - worst beam input, setup (ns)
     - +0.484
     - +0.459
     - +1.246
     - +0.958
   * - shift setup (ns)
     - +2.071
     - +1.950
     - +2.170
     - +1.748
   * - clock power, workload (mW)
     - 18.3
     - 18.1
     - 18.0
     - 18.2
   * - power, workload (mW)
     - 123.0
     - 122.8
     - 122.9
     - 123.0
   * - hold cells (``make report-clock-tree``)
     - 306
     - 217
     - not counted
     - 324
   * - utilization (``scripts/check_floorplan.tcl``)
     - 0.559
     - 0.557
     - not measured
     - 0.558

The kept layout (``final.def`` sha256 129cb8e0...) was built again from
commit 54b2822 and came out the same file. Its flow report after the routed
ECO reads::

  eco func_slow  setup WNS   0.613 TNS     0.000 hold WNS   0.243 TNS     0.000
  eco func_fast  setup WNS   2.745 TNS     0.000 hold WNS   0.096 TNS     0.000

and ``make narrow-checks`` passed (pins against the base's table, clocks with
the SRAMs ahead, scan shift through 8 chains, four-state run, utilization at
56% and the sparse outline rejected).

The beam inputs at the chip reading
-----------------------------------

The 0.455 ns lost at the chip reading between the 1.0 and 1.1 views is the
flat sign-off's own loss on the same path, ``beam_valid`` to the hop
control's ``users`` counters (+0.895 ns in 1.0, +0.484 ns in 1.1). The
clocks are not its cause: the capture register was clocked within 0.03 ns of
the reference register in both. The data path from the pin to ``D`` took
3.18 ns in 1.0 and 3.64 ns in 1.1. In 1.1 it holds a ``sg13g2_buf_2`` that
the routed ECO put on the long net toward the hop control (0.373 ns) and a
``sg13g2_nand2b_1`` after it (0.381 ns), where 1.0 had pairs of
``sg13g2_inv_8`` and a ``sg13g2_nand2b_2``. With its slack well above zero,
timing repair had no reason to size it up. In attempt 3 the worst beam input
is ``beam_valid`` to ``u_hop_ctrl.pending[1]`` at +0.958 ns.

Not checked
-----------

The attempts ran only the four checks named above. The whole sign-off of
the kept layout is the release run's. Attempts 1 and 2 were judged at one
bound, 0.8 ns, and no other bound was tried.
