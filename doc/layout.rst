Duleek-DFB layout
=================

The block is laid out flat in IHP SG13G2 by the stages in ``flow/``, each a
script of OpenROAD commands that reads the database of the stage before and
saves its own ``.odb`` and ``.def``. The tools that run each step are listed
in ``tools/README.rst``.

.. figure:: images/dfb_routed.png

   Routed base of release 2.3 (R46), supply wires and fill hidden.
   The five corner-turn banks stand on the west edge, the FFT delays on the
   north edge and the CFAR buffers in the south-east, as in release 2.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Run time, release 1.3 (8 threads)
   * - ``1_floorplan`` to ``7_detail_place``
     - outline, macros, scan flops and clock gate test enables, pins, power
       grid, spare groups, a first placement and the tie cells, placement,
       scan chains and legalization
     - 25 s
   * - ``8_clock_tree``
     - port buffers, slew and load repair, clock trees for ``sclk`` and
       ``hclk``, a buffer behind every clock gate left without a tree,
       constraints read again, useful skew, setup and hold repair,
       legalization
     - 1 to 2 min
   * - ``9_route``
     - global route, repair on the routes, antenna diodes, detailed route,
       slew, load and hold repair on extracted wires, detailed route of the
       changes
     - 2.5 min
   * - ``10_finish``
     - ``sclk`` and ``hclk`` brought to their mean arrival targets, the
       routed ECO, fill cells, supply connections, ``final.odb``,
       ``final.def`` and ``final.v``
     - 14 s

``make clock-tree`` and ``make route`` run the stages up to the tree and the
routes and write the timing reports. ``make gds`` merges the cells' and the
SRAMs' own layouts into ``final.gds`` with KLayout in about 40 s, and stops
if a via that the signal routes name has no layout. ``make layout-picture``
draws ``doc/images/dfb_placed.png`` and, once the design is routed,
``dfb_routed.png``. ``make report-ir`` analyses the static drop of the routed
grid.

Outline
-------

``1_floorplan`` derives the core from the synthesized netlist. The cell area,
with every register counted at the size of its scan flop, is grown by 1.07
for the clock tree, hold buffers and repair. The grown cells and the macros
are to fill 50% of the core outside the 150 by 150 um keep-out, at 1.4:1.
Each side is rounded up to 10 um and then to the site width (0.48 um) and the
row height (3.78 um), and the die adds margins of 4.80 um east and west and
3.78 um north and south. The growth factor was measured on release 1.3's
routed base, 1,362,400 um2 of routed cells against 1,273,326 um2 synthesized
with the scan swap (R32).

.. list-table:: Base outline of release 2.0 (R32)
   :header-rows: 1

   * - Step
     - Figure
   * - synthesized cells
     - 1,026,132 um2
   * - scan swap
     - 179,016 um2 more
   * - grown by 1.07
     - 1,289,508 um2
   * - macros
     - 950,467 um2
   * - core at 50%, keep-out added
     - 4,502,450 um2, 2,510.7 x 1,793.3 um at 1.4:1
   * - core, rounded
     - 2,520.00 x 1,799.28 um (5,250 sites, 476 rows)
   * - die
     - 2,529.60 x 1,806.84 um (4,570,582 um2)
   * - utilization after routing
     - 0.498

The derived core gave 0.498 after routing in R32, which the floorplan check
takes as 50%, so it is fixed as the base core (``base_core_width`` and
``base_core_height`` in ``flow/settings.tcl``). With both left empty the core
is derived again. The sign-off holds the base die to 4,570,600 um2, within
the locked ceiling of 4,686,000 um2. Release 1.3's die was 2,560.80 by
1,829.52 um (4,685,035 um2), fixed from release 1.0's first routed run with
a growth factor of 1.10.

Timing scenes
-------------

From the clock tree on, each stage times both modes (``constraints/func.sdc``
and ``constraints/shift.sdc``) at the slow corner (1.08 V, 125 C) and at the
fast corner (1.32 V, -40 C for the cells and -55 C for the SRAMs), so that
repair sees shift-mode hold along the scan chains as well as functional paths.
The port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree stands, and again on the global
routes' and on the extracted wires, where the reference pins are picked.

Every stage times ``sclk`` at the fast grade's 7.398 ns
(``LAYOUT_SCLK_PERIOD_NS`` in the ``Makefile``, passed to
``constraints/func.sdc`` as ``SCLK_PERIOD_NS``), the period at which
synthesis chose the enables, so that placement, the tree and every repair
see the fast grade's paths and gating checks. The standard grade then has
0.740 ns more. Release 1.3 kept 8.138 ns up to placement, because a global
placement at 7.398 ns stitched other scan chains than release 1.0's and the
proof against release 1.0 then failed (R27, R28). Release 2.0 has a new
netlist and no such tie. With every stage at 7.398 ns the base's fast level
gained 71 ps of setup slack at the same power, +0.233 against +0.162 ns and
113.79 against 113.74 mW (R32, runs 2 and 1). From the tree on the stages
keep the logic. They size and buffer, and setup repair neither copies gates
nor swaps pins.

The sign-off extracts the routed wires once and scales their capacitance by
1.12 at the slow corner and 0.88 at the fast one. The routed repairs and the
timing reports do the same (``read_extracted`` in ``flow/timing.tcl``): the
nominal capacitance read a ``sg13g2_nand4_1`` on a 65 fF net 0.47 ns faster
than the sign-off, and that path missed the fast grade by 0.19 ns (R27). The
repairs aim for 0.10 ns of setup slack at the tree stage and on the routes.

The reports in ``reports/`` are ``clock_tree.*`` (estimated wires) and
``route.*`` (extracted wires, scaled by corner): one file of setup and one of
hold paths for each scene, an electrical report, and for each scene a summary
line and a line with the worst setup and hold slack of the gating checks at
the clock gates' enable pins.

Ports
-----

Every port that switches in some mode meets a buffer inside the block.
``buffer_ports`` leaves out the inputs that the functional mode holds by case
analysis, so ``test_mode``, ``scan_en`` and ``scan_in[*]``, which change
between the modes or in shift, get one by ``insert_buffer``. The clock ports feed their trees.

Scan
----

``2_scan_swap`` replaces every register by its scan flop and connects the
test enable (``SCE``) of every clock gate to ``scan_en``, so that shift
clocks every register. Synthesis ties the test enables of its gates low, and
a tie cell left without a load is removed. The scan stage moved 625 of the
627 gates in R46, and the two gates of the RTL had ``scan_en`` already.
``6_scan_stitch`` orders the chains by location after global placement,
seven on ``sclk`` and one on ``hclk``.

A synchronizer first stage is a register whose data comes from a port, a
constant or the other clock domain. The stitch keeps each one just ahead of
the register that it feeds, and the floorplan check fails a chain that ends on
one. Gated, the 646 settings registers of ``hop_ctrl`` load straight from the
``hclk`` snapshot with no multiplexer between, so they count as first stages,
and a chain often holds several of them in a row. Swapping the last two
members of a chain, as release 1.3 did, then left another first stage at the
end, and three chains failed (R32, run 2). The stitch now closes a chain with
its last register that is neither a first stage nor the register that one
feeds. In R46 the scan simulation shifted every chain of both revisions
(eight chains, 8,415 shift cycles at 40 ns), with the gated registers of
every unit on complete chains. The chain trace
(``scripts/scan_chains.py``) fails a netlist in which the gated registers of a
unit lie on no complete chain (``make scan-sim-fails``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Joined to
   * - Metal1
     - rails on the row edges
     - 0.44
     - 3.78
     - TopMetal1, by a via stack at every crossing
   * - Metal5
     - straps across the Metal4 supply pins of each SRAM
     - 2.0
     - 20.0
     - the SRAM pins and TopMetal1
   * - TopMetal1
     - straps, VSS and VDD in turn, the first VSS strap 1.9 um inside the
       core's west edge; the block's supply pins
     - 2.2
     - 37.8
     - (chip TopMetal2)

The core has no Metal5 straps, and Metal5 carries the SRAM grid alone. Each
rail reaches TopMetal1 by a via stack at every crossing, so a Metal5 strap
could carry rail current only where it joins the rails between crossings.
Metal5 runs along the rails, so it could join them only by lying on top of
them, with a via bar from Metal1 to Metal5 the whole length of each rail,
which closes Metal2 to Metal4. An earlier grid had a separate Metal5 mesh (a
1.6 um VSS and VDD pair every 16 rows) tied to TopMetal1 alone, which carried
almost none of the core's current and took about 7% of the Metal5 tracks that
the corner-turn read buses use. It was removed (run R12).

The drop budget is 3% of 1.2 V, 36 mV on each net. At a full load of 200 mW
each net carries 167 mA, 44 nA/um2 on average over the 3.8 mm2 of logic of the
first outline. One of its TopMetal1 straps (17.6 ohm over 1,841 um) fed only
at both ends drops I R / 8, 5.4 mV at 37.8 um pitch. The rest lies between the
straps: each crossing's via stack (four levels of five 20 ohm cuts and two 4
ohm TopVia1 cuts, 18 ohm) carries the current of the rail between its
neighbours, and a rail end beyond the last strap is fed from one side only.
The worst drop lies at the west ends of the rails in the channel between
corner-turn banks 3 and 4, where repeaters crowd.

``make report-ir`` reads the routed database at the slow corner with the
placer's vectorless power estimate (an activity of 0.1 at the inputs) and
reports the worst drop with the TopMetal1 straps as sources along their length
and with their ends alone as sources. The estimate depends on how often it
takes the clock gates to be open. With the two gates of the RTL, on the
outline derived from the synthesized area it took them as closed and gave 46
mW, and the first grid, with straps every 75.6 um and the first VDD strap 51
um inside the west edge, was compared with the final one there.

.. list-table::
   :header-rows: 1

   * - Net and sources (46 mW)
     - Straps every 75.6 um
     - Straps every 37.8 um, first at the edge
   * - VDD, along the straps
     - 12.5 mV (1.16%)
     - 2.9 mV (0.27%)
   * - VDD, at the strap ends
     - 15.4 mV (1.42%)
     - 6.0 mV (0.56%)
   * - VSS, along the straps
     - 9.4 mV (0.87%)
     - 1.7 mV (0.16%)
   * - VSS, at the strap ends
     - 15.6 mV (1.45%)
     - 5.0 mV (0.46%)

On the fixed outline of releases 1.0 to 1.3 (2,551.20 by 1,821.96 um core) the
estimate takes the gates as open 23% of the time and gives 183 mW, close to
full load. The final grid then drops 12.0 mV (1.11%) on VDD and 10.5 mV
(0.97%) on VSS fed along the straps, and 26.2 mV (2.42%) and 24.4 mV (2.26%)
fed at the strap ends alone, all within the 3% budget. The sign-off check, on
its own extraction and the workload's power (127.8 mW at the typical corner),
fed where the chip's TopMetal2 is assumed to cross (``doc/integration.rst``),
measured 0.054% on VDD and 0.043% on VSS on the outline derived from the
synthesized area. ``make report-ir`` has not been run on the layouts of
release 2.0 or later. The sign-off drop of release 2.3 is at most 0.061% on
VDD (base, fast grade) and 0.057% on VSS (narrowed, fast grade) in R46, and
the integration notes give it for every level.

The closer straps cost Metal2 to Metal4 room at the crossings: the global
route's edges over their reduced capacity rose from 547 to 709, with free
tracks on all of them, and the detailed route stayed clean.

Clock tree
----------

The cells' fanout limit of 8 holds on the clock nets too, so the leaves drive
eight sinks at most. The tree builder aims the leaves at a slew of 150 ps at
the register clock pins at the slow corner, about 100 ps at the typical one,
where the sign-off's limit is 150 ps. With the library's default aim of 84 ps
a ``sg13g2_buf_2`` leaf reached only four registers, and the tree of release
1.0 had 3,706 sclk cells. Clusters span up to 120 um, so that leaves fill to
eight where registers are sparse, and the tree's buffers stand up to 800 um
apart, which removes the repeater levels that 300 um needed between the clock
gates and their far registers (R15, R16).

The trees of releases 1.1 to 1.3 had the two gates of the RTL alone. Their
figures from ``make check-clocks`` and ``make report-clock-tree`` on the
routed databases, with extracted wires and without derates (levels count the
tree cells between a sink and its port or clock gate), base of R16 and
narrowed of release 1.2 (R21), are kept for history:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Tree cells, base
     - Levels, base
     - Register latency, base, slow / fast (ns)
     - Register latency, narrowed, slow / fast (ns)
   * - ``sclk``, free
     - 3,199
     - 523 and a trunk of 16
     - 6 to 10
     - 1.668 to 1.863 / 0.740 to 0.825
     - 1.810 to 2.081 / 0.792 to 0.900
   * - ``sclk`` behind the CFAR clock gate
     - 3,818
     - 583
     - 4 to the gate, 1 to 6 below it
     - 1.747 to 1.826 / 0.775 to 0.805
     - 1.935 to 2.017 / 0.821 to 0.854
   * - ``sclk`` behind the FFT clock gate
     - 4,641
     - 706
     - 3 to the gate, 1 to 6 below it
     - 1.758 to 1.853 / 0.761 to 0.810
     - 1.885 to 2.012 / 0.809 to 0.866
   * - ``hclk``
     - 675
     - 103
     - 4
     - 0.684 to 0.706 / 0.298 to 0.306
     - 0.725 to 0.752 / 0.314 to 0.328

In release 1.1 the sclk tree held 1,833 cells in the base and 1,822 in the
narrowed revision, all of them buffers: 1,619 leaves in the base at a mean
fanout of 7.6, a trunk of ``sg13g2_buf_16`` cells from the south-edge port,
and ``buf_4`` to ``buf_16`` cells at the branch points. The builder placed
the two clock gates itself, 250 to 270 um from the centroids of their
registers in the base. The nine SRAM clock pins are reached ahead of the
registers (1.10 to 1.72 ns at the slow corner in the base of release 1.1,
1.17 to 1.89 ns in the narrowed revision), which gives the SRAM read paths
time and spares hold cells at their inputs. ``make check-clocks`` fails a
tree that clocks an SRAM after its branch's registers, or not ahead of them
on average.

After the tree, both tree stages move registers later where that gains setup
(``flow/useful_skew.tcl``). A register whose data pin misses the setup margin
by up to 0.20 ns, while every path that it launches keeps 0.45 ns, gets a
``sg13g2_buf_2`` (about 0.14 ns at the slow corner) between its leaf and its
clock pin, shared by the registers of one leaf, in up to three rounds. Port
registers keep the tree's arrival, from which the port budgets count, and a
register keeps its place where the hold at its data pin would fall under 0.20
ns. The enable pin of a clock gate counts as an endpoint too. A gate whose
enable misses gets the buffer ahead of its own clock pin and so moves later
with every register behind it, which is allowed only when none of them is a
port register and all of them keep the launch and hold slack. The registers
and gates are found by query from each revision's own timing after its own
tree, since the narrowed revision removes the base's buffers. In release 1.3
this moved 450 clock pins in the base and 425 in the narrowed revision, most
of them the corner-turn SRAMs' capture registers and the multipliers'
product registers (R27). In R46 it moved 473 clock pins in the base and 294
in the narrowed revision over its three rounds, none of them a gate's.

The scan outputs carry only a bound outside shift and no budget, so useful
skew leaves them out when it looks for port registers, and the last register
of a chain, which drives ``scan_out``, can take a later clock. In R33 it was
still taken for a port register, and ``u_corner_turn.capture[63]``, then the
last register of chain 0, missed the corner-turn SRAM read at the fast grade
by 0.047 ns in the base and 0.130 ns in the narrowed revision. On release
2.3's netlist chain 0 ends on ``u_corner_turn.capture[0]``. In shift it is
clocked 0.320 ns after the mean port-register arrival in the base and
0.147 ns in the narrowed revision at the slow corner (R46), within the
sign-off's 1.2 ns for shift.

The chip takes either revision with one clock budget, so the two revisions'
mean ``sclk`` and ``hclk`` arrivals are matched at the slow corner. The
base's finish stage first brings its own trees up to mean arrivals of
1.94 ns (``sclk_arrival_target``) and 0.84 ns (``hclk_arrival_target``) in
the flow's extraction, and writes the result to
``reports/clock_arrival.txt``. The targets lie above what the base's trees
reach alone, so that a narrowed tree that comes out later than the base's
own still lands close to it. The narrowed routed ECO then aims for the
base's means within 0.025 ns (``latency_tolerance``). Where its tree is
earlier it puts buffers ahead of the root, each sized by trial
(``flow/latency.tcl``), and it stops when a further buffer of any size would
land farther from the target. A later tree is left as it is, because
buffers ahead of a root can only delay it. ``hclk`` runs at 20 ns, so the
extra latency costs no path inside the block, and the port budgets count
from the mean arrival and move with it.

.. list-table:: Mean arrival at the slow corner in the flow, R46
   :header-rows: 1

   * - Tree
     - Before padding (ns)
     - Padding
     - After (ns)
     - Target (ns)
   * - base ``sclk``
     - 1.884
     - one ``sg13g2_buf_8``
     - 1.923
     - 1.940
   * - base ``hclk``
     - 0.706
     - one ``sg13g2_buf_4``
     - 0.827
     - 0.840
   * - narrowed ``sclk``
     - 1.763
     - one ``sg13g2_buf_4``
     - 1.886
     - 1.924, the base's
   * - narrowed ``hclk``
     - 0.850
     - none, later than the base's
     - 0.850
     - 0.834, the base's

The finished base database reads 1.924 and 0.834 ns, and
``reports/clock_arrival.txt`` passes these to the narrowed revision as its
targets.

On release 2.3's netlist the narrowed ``sclk`` tree came out the earlier one.
The ECO left it 0.038 ns short of the base's, beyond the stage's 0.025 ns,
because a second buffer would have overshot by more. At the sign-off the
``sclk`` means lie 48 ps apart and the ``hclk`` means 10 ps, the base's
being the later for ``sclk`` and the narrowed revision's for ``hclk`` (R46).
The ``sclk`` figure is only 2 ps inside the 50 ps allowed between the
revisions. In release 2.2 both narrowed trees came out later than the
base's and were left unpadded, and the means lay 16 and 15 ps apart (R43).

On the workload run of release 2.3 the clock tree, gates included, takes
17.57 mW in the base and 17.45 mW in the narrowed revision at the standard
grade, and 19.24 and 19.14 mW at the fast one (R46). Release 2.0 read 17.76
and 16.65 mW at the standard grade (R34), release 1.3 18.2 and 18.0 mW
(R28), release 1.2 17.6 and 18.2 mW and release 1.0 24.1 and 24.0 mW (R17,
R21). In release 2.3 hold repair added 660 cells in the base and 519 in the
narrowed revision (R46, ``make report-clock-tree``), against 531 and 572 in
release 2.2 (R43), 523 and 439 in release 2.0, 477 and 438 in release 1.3,
410 and 324 in release 1.2 and 355 and 402 in release 1.0. In the base of
release 1.1 they took about 0.05 mW (R16). In release 1.3 a launch or
capture path crossed at most 10 tree levels below the port, against 17 or
18 in release 1.0, so less of the 5% derate fell on the parts of the tree
that two registers do not share.

Clock gates
-----------

The 625 gates of synthesis are placed with the logic, beside their
registers, and the tree builder builds a tree behind each gate as it does
behind a clock port. It leaves a gate of a few registers without a tree,
with the registers on the gate's own output net, which ``make check-clocks``
and the sign-off's clocks check fail. Both tree stages therefore put one
``sg13g2_buf_2`` between every such gate and its registers
(``flow/gate_buffers.tcl``).

.. list-table:: Clock gates and trees, routed databases of R46
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - clock gates, all with a tree
     - 627
     - 627
   * - sinks behind a gate
     - 11,185
     - 11,185
   * - gates given a buffer by ``flow/gate_buffers.tcl``
     - 10
     - 12
   * - distance from a gate to its sinks' centroid, median / 90th
       percentile / largest (um)
     - 5 / 11 / 301
     - 5 / 17 / 272
   * - most tree levels below a gate
     - 10
     - 10
   * - most tree levels of a free branch
     - 14
     - 14
   * - tree cells, ``sclk`` / ``hclk``
     - 2,300 / 105
     - 2,282 / 112

The largest distance is that of the FFT's idle gate, which has 4,054
sinks. The levels count tree cells from the branch's root, a clock port or
a gate, as ``make report-clock-tree`` gives them.

The timing reports give the worst gating check of each scene. Setup repair
at the tree stage and on the routed database counts the enable pins as it
counts data pins, since the timer takes a gate's enable check as an endpoint.
The timing reports of ``make clock-tree`` (estimated wires) and ``make
route`` (extracted wires), made afterwards by ``flow/report_timing.tcl`` on
the tree and route databases of R46 at 7.398 ns, give these gating slacks,
setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Gating check (ns)
     - Base
     - Narrowed
   * - setup, after the tree
     - +1.064
     - +1.325
   * - hold, after the tree
     - +0.269
     - +0.267
   * - setup, routed
     - +1.301
     - +1.472
   * - hold, routed
     - +0.263
     - +0.254

Routing
-------

Signals are routed from Metal2 to Metal5, with Metal1 reached only for pin
access. The global router's capacity is cut by 0.65 on Metal2, 0.50 on Metal3
and 0.15 on Metal4 and Metal5, so that crowding on Metal2 does not slow the
detailed router. Antenna diodes (``sg13g2_antennanp``) are placed after global
routing with a ratio margin of 30%, and the detailed router cures the rest.
The rows are filled with ``sg13g2_fill_*`` cells alone, because decap cells
break the Metal1 spacing rule M1.b.

Spare cells
-----------

Both revisions carry 141 groups of spare cells, so that a logic change after
hand-off can be made in metal alone. ``5_global_place`` makes them in the
base before global placement, each group in two abutting rows and placed
FIRM, so that the logic is placed around them. The groups stand on a
checkerboard whose rows and columns are at most 140 um apart
(``spare_pitch``), with its outer rows and columns on the core's edges, which
puts every place in the rows within 140 um (x plus y) of a point. A point
that falls on a macro or its halo takes the nearest free place within half
the pitch, or none, and further groups are added where a place in the rows
is still farther than 140 um from every group, mostly beside the macros.
``make check-spares`` measures the routed result: every logic cell must lie
within 150 um of a group's centre. In R46 the farthest lies 142.77 um from a
group in the base and 139.35 um in the narrowed revision.

.. figure:: images/dfb_spares.png

   The 141 spare groups (red) over the routed base of release 2.3, each with
   its reach of 150 um, drawn by ``make spares-picture``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Reason
   * - register
     - ``sg13g2_sdfrbpq_1``
     - 1
     - the design's own scan register, for a new state bit or pipeline stage
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - with the inverters they make any small function; the synthesized
       netlist has 4,555 and 3,755 of them
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - the netlist's most used cell (5,925), and a change most often needs a
       polarity fixed
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - an enable for a new register, which holds its output
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - a gated term, such as a qualified set or clear, in one cell; the
       netlist has 2,883
   * - buffer
     - ``sg13g2_buf_8``
     - 1
     - strong enough to drive a clock branch or a long wire
   * - antenna diode
     - ``sg13g2_antennanp``
     - 1
     - for a new wire that breaks the antenna rules, since a new diode would
       change the base layers
   * - tie
     - ``sg13g2_tielo``
     - 3
     - hold the other spares' 18 inputs, at most eight each

Each group's inputs are on its three tie cells, so that every spare is held
at a constant and draws leakage alone. The register's clock and reset are
tied low, which holds it in reset with no clock power, and its scan input and
enable are tied too, so it stands outside the chains. Outputs are left open,
and the diode is not connected. Every spare is placed FIRM and kept under
``dont_touch``, so no repair sizes, moves or removes it, and the tree
builder, which finds no clock on a spare, leaves it alone. The narrowed
revision keeps exactly the base's spare instances through its outline stage
and places the groups again before its global placement. It sets out the
places of its own checkerboard (124 on the narrowed core) and gives each the
base group nearest to it once the base's places are scaled to the narrowed
width. The 17 groups left over keep their scaled places.

An ECO that takes a spare register must connect in metal its clock pin to a
leaf net of its clock's tree, behind the same clock gate as the function
needs or behind none, its reset pin to its unit's reset net or to a tie high,
its data pins, its scan enable to the scan enable net, and its scan input
into a chain, with the next register's scan input moved to its output. The
chain's new order must be given to the test patterns. ``flow/metal_eco.tcl``
does this (below).

The trial of R36 put one spare of every kind into release 2.0's routed base
and ran the sign-off's ``equiv``, ``rtl``, ``structure``, ``clocks``,
``constrained`` and ``slack`` checks on it. All passed, and neither logic
check listed a spare among its unproved points, so the spares live in the
layout alone, with no entry in the configurations and no spare module in the
RTL.

Tie cells
---------

Synthesis ties every constant input to one of two tie cells: the reset pins
of the registers without a reset, the SRAMs' byte masks, test inputs and
delay settings, and a few logic inputs, 12,561 pins in all. Left alone,
repair gave each SRAM pin a tie of its own and buffered the rest into a tree
of 1,984 buffers and inverters (13,220 um2 in release 2.0's base).
``5_global_place`` therefore makes the ties itself (``flow/ties.tcl``). After
a first global placement it takes every constant load off its tie, orders the
loads in a serpentine along bands 40 um high and gives each run of at most
eight loads (the kit's fanout limit), spanning at most 80 um, a tie cell of
its own at the run's centre. The new tie nets are kept under ``dont_touch``,
because repair would otherwise give each load a tie of its own again, and the
timing-driven placement that follows puts each tie beside its loads. A tie
that also drives a port keeps the port alone. The narrowed revision keeps the
base's ties.

.. list-table::
   :header-rows: 1

   * - ``make report-ties``, base
     - Release 2.0 (R34)
     - Release 2.2 (R43)
     - Release 2.3 (R46)
   * - tie cells (area)
     - 1,674 (12,149 um2)
     - 1,690 (12,265 um2)
     - 1,682 (12,207 um2)
   * - buffers and inverters behind them (area)
     - 1,984 (13,220 um2)
     - none
     - none
   * - most loads on one tie's net
     - 4
     - 8
     - 8

The spare groups hold 423 ties of their own, which the table leaves out.

Late changes in metal
---------------------

A logic change after hand-off is made on the release's routed databases of
both revisions, with spares alone, so that the chip's base layers stay as
taped out. The steps are these.

1. The change is written in the RTL and kept as a patch
   (``tests/eco/trial_rtl.patch`` for the trial). A copy of the RTL with the
   patch is synthesized in a build folder of its own
   (``build/eco_trial/synth``), never over ``build/synth``, and proved equal
   to the patched RTL. That netlist differs from the routed one in names,
   clock-gate groups, scan, repair and ties, so it serves only as the
   reference of the equivalence check.
2. The same change is written as a patch to the routed netlist
   (``tests/eco/trial_netlist.patch``), in spare kinds alone. A line
   ``net NAME`` makes a new net, ``cell NAME KIND PIN=NET ...`` a new cell of
   a spare kind (``sdff``, ``nand``, ``nor``, ``inv``, ``mux``, ``aoi``,
   ``buf``), and ``move INST/PIN NET`` puts an existing input on another net.
   A net is a new one or ``@INST/PIN``, the net on an existing pin. Registers
   keep their names in the routed netlist, so a patch names registers and
   ports. An enable is made with a spare multiplexer that holds the
   register's output, because no spare clock gate exists.
3. ``scripts/eco_map.py`` maps each new cell onto a free spare of its kind,
   the one whose larger distance to the centre of the cell's existing pins,
   in the base and in the narrowed revision, is least. One mapping thus
   serves both revisions, and the narrowed revision's check against the
   base's netlist still holds after both are changed. A cell with no free
   spare within ``ECO_REACH_UM`` (300 um, x plus y) stops the stage.
4. ``flow/metal_eco.tcl`` (``make metal-eco``) reads each revision's
   ``final.odb`` and takes the spares off their ties. A spare register's
   ``CLK`` and ``RESET_B`` take a net of the same buffer tree and polarity
   as the named register's pins, the one with room for a ninth load whose
   nearest register lies nearest the spare, since the named register's own
   clock leaf may stand 140 um off and hold eight loads already (the kit's
   fanout limit). The register then joins the scan chain just ahead of the
   nearest register on its new clock leaf: its ``SCD`` takes that
   register's scan input net, its ``SCE`` a scan enable net with room, and
   that register's ``SCD`` moves to the spare's ``Q``. A register whose scan
   input is also its data, as a synchronizer's second stage, is passed
   over. The stage prints the chain's new order, and sharing the clock leaf
   keeps the new shift link free of skew. A touched net that would hold
   more than eight loads stops the stage, and the patch must then take the
   signal where there is room or add a spare buffer of its own. Every net
   whose pins changed loses its
   wires and is routed again incrementally. No cell is added, moved or
   removed, and fill is left as it is.
5. A routed net that breaks the antenna rules takes the nearest free spare
   diode, up to ``ECO_ANTENNA_ROUNDS`` rounds (3). A fault left after them,
   a fault on a net that the change did not touch and a routing violation
   stop the stage. The stage writes into a folder of its own, which is
   renamed to the revision only when it ends well, and never writes the
   release database.
6. Each changed revision is judged by ``signoff run --only
   logic,layout,timing,decks`` of its own configurations
   (``signoff/trial/eco_*.toml``): ``[frozen]`` against the revision's
   release DEF keeps ``base_layers``, ``pins`` and ``outline`` with no
   exception, ``equiv`` compares with the patched RTL's netlist and ``rtl``
   with the patched RTL, and DRC and LVS run on a GDS streamed from the
   changed database. ``make scan-sim`` runs on the changed netlists. The
   verdict is SIGNOFF PARTIAL, because the bench is the release's.

The trial change of ``tests/eco/`` (one new register and four gates in
``det_out``) took five spares in each revision of release 2.1 with one
mapping, and the stage routed 17 nets again and wired no spare diode. At
both revisions and grades the sign-off gave SIGNOFF PARTIAL with all 23
checks that ran passing: no change to the base layers, pins or outline, no
cell added, moved, removed or resized, DRC and LVS clean on the changed GDS,
and setup and hold as the release's. The scan simulation passed on both
changed netlists, the new register lying in chain 1 of the base and chain 2
of the narrowed revision (run R39).

Results
-------

Release 2.3, from the recorded sign-off R46 of both revisions at both grades,
run from a clean checkout of commit 01007c6 (extracted wires, 5% derates),
setup at the slow corner and hold at the fast one. All 31 checks that apply
passed at each of the four levels. Release 2.2's figures (R43) stand in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, standard
     - Base, fast
     - Narrowed, standard
     - Narrowed, fast
   * - setup slack (ns)
     - +0.810 (+0.871)
     - +0.070 (+0.131)
     - +0.903 (+0.829)
     - +0.163 (+0.089)
   * - hold slack (ns)
     - +0.096 (+0.081)
     - +0.096 (+0.081)
     - +0.097 (+0.090)
     - +0.097 (+0.090)
   * - setup slack in shift (ns)
     - +2.166 (+1.365)
     - +2.166 (+1.365)
     - +2.556 (+1.527)
     - +2.556 (+1.527)
   * - port skew, ``sclk``, functional mode (ns)
     - 0.122 (0.119)
     - 0.122 (0.119)
     - 0.156 (0.083)
     - 0.156 (0.083)
   * - power, workload run (mW)
     - 104.03 (103.87)
     - 114.20 (114.06)
     - 104.98 (104.94)
     - 115.27 (115.22)

Hold slack in shift is that of the functional mode to the picosecond. The
sign-off's port skew figure (``port_skew_ns``) is the largest over both
modes. In the base it is that of shift, 0.320 ns, set by the last register
of chain 0 (see Clock tree), and in the narrowed revision the functional
one, set by ``u_hop_ctrl.word_count[3]``. The worst setup path of the base
at both grades is a corner-turn SRAM read, from bank 1 into
``u_corner_turn.capture[116]``, and that of the narrowed revision one from
bank 0 into ``u_corner_turn.capture[52]`` (``make report-paths``). The
``beam_valid`` input, the base's worst path in release 2.2, now keeps
+0.393 ns at the fast grade in the base and +0.545 ns in the narrowed
revision. The worst hold path of the base runs from
``u_corner_turn.entries[66]`` into bank 3's data input, and that of the
narrowed revision from ``u_ridge.beam_2[2]`` into ``u_ridge.beam_3[2]``.
The routed base has 67,735 cells besides fill and macros (1,310,389 um2),
spares included, and a utilization of 0.501 by
``scripts/check_floorplan.tcl``. The narrowed revision's figures are given
with its outline.

Release 1.3, from the whole sign-off R28 (commit 871caf7, extracted wires, 5%
derates), kept for history, base revision at the standard grade (sclk 8.138
ns). At the fast grade (7.398 ns) every functional setup slack was 0.740 ns
less, and hold and shift were the same:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - func
     - +0.904
     - +2.801
     - +0.278
     - +0.095
   * - shift
     - +2.380
     - +5.930
     - +0.278
     - +0.095

TNS was 0 in every scene at both grades. The routed design had 77,276 cells
besides fill (1,357,091 um2), a utilization of 0.499 by
``scripts/check_floorplan.tcl``, no router violation and no antenna
violation. Release 1.2 had +0.547 ns of setup and +0.083 ns of hold with
77,300 cells (R24), and release 1.0 +0.404 and +0.078 ns with 78,345 cells and
a utilization of 0.501 (R13).

Narrowed revision
-----------------

The narrowed revision is the base's routed netlist placed and routed again in
a die whose east edge has moved in. The height, the west, north and south
edges, the keep-out and every pin but the east ones stay as in the base.
``make narrow`` builds it in ``build/flow/narrow/`` from
``build/flow/base/final.odb``, after the base, at eight threads of its own.
The outline and the moves below follow run R11
(``runs/r11_narrow_outline.rst``) with release 2.0's figures (R32), the trees
follow release 1.1 (R16), the placement of the beam input registers R21, and
useful skew and the latency match R27. Every stage times ``sclk`` at 7.398 ns,
as in the base.

.. figure:: images/dfb_narrow_routed.png

   Narrowed layout of release 2.3, supply wires and fill hidden.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``3_outline``
     - fill, antenna diodes, wires, the supply grid, every buffer and the
       inverter pairs of the clock trees and of setup repair taken out;
       registers and scan links compared with the base's; die, core, tracks
       and rows of the narrowed outline; macros and east pins moved; the
       beam input registers held at the base's places; every spare of the
       base kept and freed for placing again
   * - ``4_grid``, ``5_global_place``
     - the base's scripts, which place the base's spare groups again over
       the narrowed core and keep the base's ties
   * - ``7_detail_place``
     - slew and load repair, the beam input registers freed, legalization
   * - ``8_clock_tree``, ``9_route``
     - as the base's, with no gate cloned in setup repair
   * - ``9_eco``
     - mean ``sclk`` and ``hclk`` arrivals brought to the base's, slew and
       load repair with 12% margin on the routed wires, nets over 1,000 um
       buffered and hold repaired, in two rounds, with a detailed route of
       the changes after each
   * - ``10_finish``
     - fill cells, supply connections and the final files

The west edge, its pins and the corner-turn column are the base's, so the 66
beam input registers keep the base's places beside their pins through global
placement. Placed afresh they came to rest 300 um south of the pins, where
the tree builder, which gives each branch about the same number of leaves,
hung one of their leaves on a branch 230 um away. That leaf was clocked
0.27 ns after the mean of the port registers, against 0.10 ns at most in the
base (R21).

The netlist may change by sizing and buffering alone. ``3_outline`` stores
the place-and-route tool's setting for that in the database (from
``tools/``), so that no later step swaps pins, rebuilds logic or drops an
inverter, and it stops if a register or a scan link differs from the base's. ``make equiv-narrow`` proves the routed
netlist equal to the base's register by register, scan shift included, and
``signoff/dfb_narrow.toml`` freezes the logic and the pin order against the
base's routed DEF.

The sign-off times the slow corner with 1.12 times the capacitance of the
kit's nominal extraction rules, which the flow uses. In R11 one buffer that
drives a 1,500 um detour round corner-turn bank 4 read 290 fF in the flow and
317 fF at sign-off, against its limit of 300 fF, so ``9_eco`` repairs loads
and slews with a margin of 12%. It resized that buffer and rerouted two nets.
The flow's extraction also misses the wire resistance of long nets, so the ECO
buffers every net over 1,000 um and then checks the routed loads of its own
buffers in a second round (R16). The base's ``10_finish`` runs the same ECO
ahead of fill.

Outline
~~~~~~~

The die is narrowed by 0.107 of the base width (``narrowing`` in
``flow/settings.tcl``), 2,529.60 x 0.893 = 2,258.93 um. Less the two core
margins of 4.80 um, the core is rounded to 4,686 sites of 0.48 um, so it is
2,249.28 um wide and the die 2,258.88 um, 270.72 um narrower than the base
(R32). The keep-out covers 145.20 by 146.22 um of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrowed revision, release 2.0
   * - die (um)
     - 2,258.88 x 1,806.84 (4,081,435 um2, 1.25:1)
   * - core (um)
     - 2,249.28 x 1,799.28
   * - core less keep-out (um2)
     - 4,025,853
   * - cells besides fill and macros (R46)
     - 67,881 (1,315,086 um2)
   * - macros (um2)
     - 950,467
   * - utilization, ``scripts/check_floorplan.tcl`` (R46)
     - 0.563

Utilization counts cells and macros over the core less the keep-out, with
fill excluded, as for the base. The sign-off holds the narrowed die to
4,081,500 um2. Release 1.3's narrowed die was 2,286.72 by 1,829.52 um
(4,183,600 um2), at 0.559 with 77,353 cells (1,357,547 um2, R28).

What moved
~~~~~~~~~~

The corner-turn column stays on the west edge. The other four macros keep
their places relative to the line at 0.85 of the width, so they move
229.92 um west, the 230.11 um shift of that line on the 0.48 um track pitch
(R32).

.. list-table::
   :header-rows: 1

   * - Macro
     - Base x (um)
     - Narrowed x (um)
   * - ``u_fft.u_stage_2`` delay
     - 511.14
     - 281.22
   * - ``u_fft.u_stage_1`` delay
     - 1,355.94
     - 1,126.02
   * - ``u_cfar.u_buffer_1``
     - 1,246.98
     - 1,017.06
   * - ``u_cfar.u_buffer_0``
     - 1,723.62
     - 1,493.70

The stage-2 FFT delay now begins under the last six north pins
(``scan_out[3]`` to ``scan_out[7]`` and ``test_mode``, x = 290 to 340 um),
with its top 7.5 um below the north edge as in release 1.3, where it began
under the last four and their wires ran west on Metal3 in that gap to the
port buffers beside the macro (R11).

Every cell is placed again, and the clock trees are built anew. In release
2.3 they hold 2,394 cells, 2,282 on ``sclk`` and 112 on ``hclk`` (R46),
against 1,952 in release 1.1 and 2,593 in release 1.0. In release 1.1
``make check-clocks`` had the ``sclk`` registers clocked 1.76 to 1.97 ns after
the port at the slow corner, up to 10 levels deep, and the ``hclk`` registers
0.71 to 0.73 ns after it, 4 levels deep (R16).

East pins
~~~~~~~~~

The east pins follow the east edge and keep their order and their heights.
Centre of each pin, um from the die's southwest corner, from the pin tables
that ``make check-pins`` writes for the routed databases of R46:

.. list-table::
   :header-rows: 1

   * - Pin
     - y
     - Base x
     - Narrowed x
   * - ``ping_index[0]``
     - 299.880
     - 2,529.240
     - 2,258.520
   * - ``ping_index[1]``
     - 309.960
     - 2,529.240
     - 2,258.520
   * - ``ping_index[2]``
     - 320.040
     - 2,529.240
     - 2,258.520
   * - ``ping_index[3]``
     - 330.120
     - 2,529.240
     - 2,258.520
   * - ``ping_index[4]``
     - 340.200
     - 2,529.240
     - 2,258.520
   * - ``ping_index[5]``
     - 349.860
     - 2,529.240
     - 2,258.520
   * - ``ping_index[6]``
     - 359.940
     - 2,529.240
     - 2,258.520
   * - ``ping_index[7]``
     - 370.020
     - 2,529.240
     - 2,258.520
   * - ``ping_start``
     - 380.100
     - 2,529.240
     - 2,258.520

``make check-pins VARIANT=narrow PIN_REFERENCE=build/flow/narrow/base_pins.csv``
compares the narrowed pins with the base's table, and
``make check-pins-narrow-fails`` shows it failing on an east pin raised by
5 um.

Results
~~~~~~~

Release 2.3's figures of both revisions are given with the base's results
(R46), with release 2.2's (R43) beside them. The narrowed revision keeps the
base's 141 spare groups, placed again over its core, and the base's ties.
Release 1.3, from the whole sign-off R28 (extracted wires, 5% derates), is
kept for history at the standard grade. At the fast grade every functional
setup slack was 0.740 ns less:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - func
     - +0.821
     - +2.634
     - +0.262
     - +0.102
   * - shift
     - +1.528
     - +5.662
     - +0.262
     - +0.102

TNS was 0 in every scene at both grades, and the router left no violation and
no antenna violation. The design held 4.15 m of signal wire. Release 1.2 had
+0.544 ns of setup and +0.101 ns of hold (R24), release 1.1 +0.484 and +0.089
ns (R17), and release 1.0 +0.366 and +0.068 ns (R13). In release 1.1 the
first global route put 1,828 gcell edges over their reduced capacity, against
615 in the base, with free tracks on all of them. Later releases' counts were
not taken.
