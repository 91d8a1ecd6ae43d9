Duleek-DFB integration notes
============================

Duleek-DFB is delivered as a hard block for the chip's top level: GDS, a LEF
abstract, Liberty models, the netlist, SPEF and the constraints of each mode,
all built by ``make views`` from the routed database of one revision. The
chip carries one instance. The figures below were measured on the base
revision in run R09 (``runs/r09_views_base.rst``) unless another run is named.

Outline and keep-out
--------------------

The block is a rectangle about 1.4 times as wide as it is tall, 2,529.60 by
1,806.84 um in the base revision of release 2.0 (R34). Its northwest corner
holds a 150 by 150 um keep-out for the top's process monitor, free of cells,
macros, pins and block wiring on every layer. The narrowed revision keeps the
west edge and the height and moves the east edge in, to 2,258.88 by
1,806.84 um (R34, narrowed by the rule of R11).

Pins
----

Signal pins stand on the die edge, on Metal2 on the north and south edges and
on Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - Metal3
     - 34
     - beam input
   * - south
     - Metal2
     - 164
     - clocks, resets, detection output, AHB-Lite
   * - east
     - Metal3
     - 9
     - ``ping_start``, ``ping_index``
   * - north
     - Metal2
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

North and south pins end west of 0.78 of the base width, so that they stand
clear of the eastern tenth of both outlines. Every pin but the east ones keeps
its position in the narrowed revision. The east pins follow the east edge and
keep their heights, 300 um and more above the south edge.
``make check-pins`` writes the pin table of a revision to
``build/flow/<variant>/pins.csv`` and, with ``PIN_REFERENCE`` naming the base's
table, fails on any pin that moved against these rules. The pin positions in
these notes are copied from those tables (``scripts/check_pins.tcl``), for
release 2.0 from the routed databases of R34 and for release 1.3 from the
routed base of R28.

South pins run from ``ahb_haddr[0]`` at x 819.840 um to ``det_valid`` at
1,915.200 um, 6.72 um apart. West pins run from ``beam_data[0]`` at
y 1,524.180 um to ``beam_valid`` at 1,635.060 um, 3.36 um apart (see Changes
from release 1.3).

East pins, centre of each pin (um from the die's southwest corner):

.. list-table::
   :header-rows: 1

   * - Pin
     - Base x
     - Base y
     - Narrowed x
     - Narrowed y
   * - ``ping_index[0]``
     - 2,529.240
     - 299.880
     - 2,258.520
     - 299.880
   * - ``ping_index[1]``
     - 2,529.240
     - 309.960
     - 2,258.520
     - 309.960
   * - ``ping_index[2]``
     - 2,529.240
     - 320.040
     - 2,258.520
     - 320.040
   * - ``ping_index[3]``
     - 2,529.240
     - 330.120
     - 2,258.520
     - 330.120
   * - ``ping_index[4]``
     - 2,529.240
     - 340.200
     - 2,258.520
     - 340.200
   * - ``ping_index[5]``
     - 2,529.240
     - 349.860
     - 2,258.520
     - 349.860
   * - ``ping_index[6]``
     - 2,529.240
     - 359.940
     - 2,258.520
     - 359.940
   * - ``ping_index[7]``
     - 2,529.240
     - 370.020
     - 2,258.520
     - 370.020
   * - ``ping_start``
     - 2,529.240
     - 380.100
     - 2,258.520
     - 380.100

The narrowed columns are from the narrowed revision's own pin table, whose
heights equal the base's.

Supply
------

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``, 2.2 um wide, 37.8 um apart for each net), 67 for each net in the base
revision and 59 for ``VDD`` and 60 for ``VSS`` in the narrowed one (routed
DEFs of R34, which releases 2.1 and 2.2 keep, ``make check-outline``). They
run the height of the core and stop short of the keep-out. The block uses no
TopMetal2, which belongs to the chip. The chip is assumed to run horizontal
TopMetal2 straps across the block, one ``VDD`` and one ``VSS`` strap in every
200 um of height, ``VDD`` straps at 50 um plus a multiple of 200 um from the
block's south edge and ``VSS`` straps 100 um above them, joined to every
TopMetal1 strap that they cross. In release 2.0 these are 603 crossings on
``VDD`` and 599 on ``VSS`` in the base revision, and 531 and 536 in the
narrowed one, as ``scripts/power_sources.py`` counts them in the routed DEFs
of R34. The block's static drop is judged with feed points at exactly those
crossings (``signoff/power_base.toml``, written by
``scripts/power_sources.py`` from the routed DEF). A sparser chip grid must be
checked at the top level.

The specification's limit of 3% static drop per rail is the block's share.
The chip's own drop in its TopMetal2 straps and bumps comes on top of it.
The table gives the static drop of release 2.3 from the recorded sign-off
R46, with the feed points at the crossings, on the workload run at the
typical corner. Release 2.2 read 0.051% to 0.059% on ``VDD`` and 0.062% to
0.076% on ``VSS`` at 103.87 to 115.22 mW (R43).

.. list-table::
   :header-rows: 1

   * - Revision, grade
     - Power (mW)
     - ``VDD`` drop (%)
     - ``VSS`` drop (%)
   * - base, standard
     - 104.03
     - 0.055
     - 0.045
   * - base, fast
     - 114.20
     - 0.061
     - 0.050
   * - narrowed, standard
     - 104.98
     - 0.054
     - 0.052
   * - narrowed, fast
     - 115.27
     - 0.059
     - 0.057

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the block's pin
   * - ``sclk``
     - 122.88 MHz at the standard grade and 135.168 MHz at the fast grade,
       the sample clock; its source is the chip's, the block builds its own
       tree
   * - ``hclk``
     - 50 MHz fabric clock, asynchronous to ``sclk``
   * - ``sresetn``
     - asynchronous, active low, with no minimum low or high time; released
       inside the block through two-stage synchronizers, one clocked by
       ``sclk`` and one by ``hclk`` for the settings transfer
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` by the system and
       timed as an ``hclk`` input with 10 ns of budget
   * - ``test_mode``, ``scan_en``
     - low in functional operation, high for scan shift at 25 MHz

The clock trees are built inside the block, so the chip sees each clock's
insertion delay in the models' arcs and needs no latency of its own for the
block's registers. The functional models of release 2.3 give the shortest
periods that the block's internal paths allow (``minimum_period`` of each
clock pin, views of run R46):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``sclk``, base (ns)
     - ``sclk``, narrowed (ns)
     - ``hclk``, base (ns)
     - ``hclk``, narrowed (ns)
   * - slow
     - 7.324
     - 7.236
     - 6.451
     - 6.172
   * - typical
     - 4.625
     - 4.573
     - 3.999
     - 3.838
   * - fast
     - 3.109
     - 3.051
     - 2.658
     - 2.551

At the slow corner both revisions' minimum ``sclk`` periods lie below the
fast grade's 7.398 ns. In release 2.2 they were 7.292 and 7.307 ns (R43), in
release 2.1 7.277 and 7.233 ns (R38), in release 2.0 7.291 and 7.242 ns (R34),
in release 1.3 7.235 and 7.311 ns (R28), and in release 1.2 7.521 and
7.525 ns (R24). The minimum ``hclk`` periods at the slow corner are 6.451 and
6.172 ns (7.378 and 7.500 ns in release 2.2), well within the 20 ns period
of ``hclk``.

For the chip the fast grade changes the period of ``sclk`` and nothing else.
The layout, abstract, GDS, parasitics and models are the same files at both
grades, so the minimum periods above hold for both. The fast grade's views
stand in ``views_fast/`` (``make views GRADE=fast``) and differ from the
standard set only in ``dfb_func.sdc``. ``make chip-read GRADE=fast`` reads
them against the fast grade's limits, as described under the chip reading
below.

Port budgets
------------

Input and output delays are those of the specification, counted from the mean
clock arrival at the block's port registers: beam input 3.3 ns, ping inputs
3.7 ns and detection output 4.1 ns on ``sclk``, AHB-Lite 10 ns on ``hclk``,
scan 10 ns on the 40 ns shift clocks. Every input is assumed to be driven by
an ``sg13g2_buf_4`` and every output to see 10 fF. ``sresetn`` has a bound of
8 ns from the pin and no hold check.

The budgets are the same in ns at both grades, because the chip's logic
outside the ports does not get faster. At the fast grade an ``sclk`` port
keeps its input or output delay in a cycle 0.740 ns shorter, and at the chip
reading every ``sclk`` port group has that much less setup slack (R28).

The port registers keep an ungated clock since release 2.0. Synthesis gates no
register that a functional input reaches or that reaches a functional
output, 1,041 registers in 36 words (R46), so every port budget still
starts or ends at a register clocked straight from the tree. The budgets are
those of release 1.3.

Because they count from the mean arrival, the budgets move with the clock
tree. The chip's clock must reach the block's clock pins early enough that
the mean arrival at the port registers falls where the chip's own registers
expect it. Mean clock arrival at the port registers of release 2.3, the same
at both grades, from the recorded sign-off R46 (extracted wires, 5%
derates):

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - base, ``sclk``
     - 1.966
     - 1.250
     - 0.845
   * - base, ``hclk``
     - 0.851
     - 0.538
     - 0.364
   * - narrowed, ``sclk``
     - 1.918
     - 1.212
     - 0.811
   * - narrowed, ``hclk``
     - 0.861
     - 0.539
     - 0.360

The two revisions' mean ``sclk`` and ``hclk`` arrivals are matched at the
slow corner, so a chip can take either revision with one budget for each
clock. Buffers ahead of a root can only make a tree later, so the base's
finish stage brings its ``sclk`` tree up towards a mean of 1.94 ns in the
flow and its ``hclk`` tree towards 0.84 ns, and the narrowed routed ECO then
brings an earlier tree of its own up to the base's. In release 2.3 one
``sg13g2_buf_8`` ahead of the base's ``sclk`` root takes its mean from 1.884
to 1.923 ns and one ``sg13g2_buf_4`` ahead of its ``hclk`` root from 0.706 to
0.827 ns. The narrowed ``sclk`` tree came out the earlier, at 1.763 ns, and
one ``sg13g2_buf_4`` takes it to 1.886 ns, while its ``hclk`` tree, at
0.850 ns, is left as it is (all in the flow's extraction). At the sign-off
the ``sclk`` means differ by 48 ps at the slow corner, 38 ps at the typical
and 35 ps at the fast corner, and the ``hclk`` means by 10, under 1 and
5 ps (R46). The base's ``sclk`` means are the later at every corner. The
``sclk`` match at the slow corner is 2 ps inside the 50 ps that the two
revisions are held to.

In release 2.2 the ``sclk`` means differed by 16, 10 and 21 ps and the
``hclk`` means by 15, 15 and 28 ps (R43). Against release 2.2 the ``sclk``
mean at the slow corner is 0.015 ns later in the base and 0.049 ns earlier
in the narrowed revision, and the ``hclk`` means are 0.022 and 0.027 ns
earlier.

Port skew is the largest distance of a port register's clock arrival from
that mean. In the functional mode it peaks at the slow corner, as follows
(R46):

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Port skew (ns)
     - Register
   * - base, ``sclk``
     - 0.122
     - ``u_hop_ctrl.push_late``
   * - base, ``hclk``
     - 0.011
     - ``u_cfg_sync.snapshot[3]``
   * - narrowed, ``sclk``
     - 0.156
     - ``u_hop_ctrl.word_count[3]``
   * - narrowed, ``hclk``
     - 0.028
     - ``u_cfg_sync.snapshot[184]``

Both ``sclk`` registers are clocked after the mean.

In shift the last register of chain 0, ``u_corner_turn.capture[0]``, is
clocked 0.320 ns after the mean in the base and 0.147 ns in the narrowed
revision at the slow corner, against a limit of 1.2 ns in shift (R46;
``capture[63]`` at 0.309 and 0.321 ns in release 2.2, which useful skew had
moved later for the corner-turn SRAM read at the fast grade; the cause was
not traced for ``capture[0]``). The sign-off's port skew figure (``port_skew_ns``) is this shift figure. In
release 2.2 the functional port skew was 0.119 and 0.083 ns on ``sclk``
(``u_hop_ctrl.word_count[5]`` and ``u_hop_ctrl.boundary_late``) and 0.015
and 0.029 ns on ``hclk`` (R43). The narrowed revision of release 1.1 read
0.273 ns, because the placer had moved its 66 beam input registers 300 um
south of their pins, and the tree builder hung one leaf of them on a branch
240 um away. Since release 1.2 those registers keep the base's places beside
their pins (R21).

The narrowed beam inputs of release 1.1 met their budget with 0.455 ns less
margin at the chip reading than those of release 1.0. That loss lay in the
data path from ``beam_valid`` to the hop control's ``users`` counters, 0.46 ns
longer after the routed ECO of release 1.1 (a ``sg13g2_buf_2`` on the long net
and a ``sg13g2_nand2b_1`` behind it, where release 1.0 had ``sg13g2_inv_8``
pairs and a ``sg13g2_nand2b_2``), and not in the clocks. The capture register
was clocked within 0.03 ns of the reference register in both. In release 1.3
the worst beam input of both revisions is ``beam_valid`` into
``u_hop_ctrl.users[2]``. In the flat sign-off at the slow corner it has
+0.970 ns in the base and +0.957 ns in the narrowed revision at the
standard grade, and +0.230 and +0.217 ns at the fast grade (R28). The
narrowed revision's worst beam input of release 1.2 had +0.958 ns (R21).

Scan and test mode
------------------

The block has eight scan chains, stitched after placement. Chains 0 to 6 are
clocked by ``sclk`` and chain 7 by ``hclk``. In shift both clocks run at
25 MHz from the tester, ``test_mode`` and ``scan_en`` are high and both resets
are held released. ``test_mode`` bypasses the ``sclk`` reset synchronizer and
``scan_en`` is also the test enable of every clock gate, the two of the RTL
and the 625 of synthesis.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Registers
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``sclk``
     - 1,666 or 1,667 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``hclk``
     - 680

The test pins stand on the north edge at y 1,806.480 um, east of the keep-out,
on a 10 um pitch (``scan_en`` at x 169.920 um, ``scan_in[0]`` to
``scan_in[7]`` from 180.000 to 250.080 um, ``scan_out[0]`` to ``scan_out[7]``
from 260.160 to 330.240 um and ``test_mode`` at 339.840 um).

Views
-----

``make views`` builds the views of the base revision in
``build/flow/base/views/``, and ``make views VARIANT=narrow`` those of the
narrowed revision in ``build/flow/narrow/views/``. It takes the routed
database, DEF and GDS of the revision as they stand and stops when one of them
is missing. Each view is written again when the content of what it is
made from changes, and the target fails when a view is missing or empty.
``make signoff`` builds the views first.

``make views GRADE=fast`` writes the fast grade's views to ``views_fast/``
beside them, from the same routed files, with the timing sessions at the fast
grade's sclk period of 7.398 ns. The abstract, GDS, parasitics and models do
not depend on the period. In R28, R43 and R46 they came out identical to the
standard set's. In R34 they did too, except for one value in a table of the
narrowed revision's fast-corner functional model, written as 0.30801 in one
set and 0.308 in the other. The functional constraints ``dfb_func.sdc`` differ
in the sclk period and in the bound on the crossings between sclk and hclk,
which is the shorter of 8.0 ns and the period. ``make signoff`` builds both
sets.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dfb.gds``
     - the routed layout with the cells' and SRAMs' own layouts
       (``final.gds``)
   * - ``dfb.lef``
     - the abstract: size, signal pins with their antenna figures, supply
       pins, obstructions
   * - ``dfb.v``
     - the routed netlist, fill cells included, without supply connections
   * - ``dfb_<corner>.spef``
     - extracted parasitics, one file for each of ``slow``, ``typ`` and
       ``fast``
   * - ``dfb_<mode>_<corner>.lib``
     - timing model of the block for ``func`` and ``shift`` at each corner
   * - ``dfb_<mode>.sdc``
     - the constraints of ``func`` and ``shift`` for the chip

Each corner is timed in a session of its own, because with several corners
loaded a model takes the slow corner's delays at the fast corner too and hides
hold misses at the chip.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Operating conditions of the models
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``

The abstract closes Metal1 to Metal5 over the whole die except the keep-out,
and gives the same two rectangles as its overlap footprint, so that the chip
can place its monitor in the keep-out. TopMetal1 carries only the supply pins,
and the abstract has nothing on TopMetal2.

The models are written from the routed database with the parasitics of the
corner's SPEF, read back from the delivered file. Their constraints have no
driving cells, because the model would count an input's driver into every arc
from that input. Inputs held by case analysis in a mode have no arcs in its
model (the scan inputs and enables in ``func``, the functional inputs in
``shift``), and neither have the 18 AHB-Lite inputs that the slave ignores
nor the nine outputs that are constant. The models
leave out the bounds on ``scan_out`` in ``func``, on the functional outputs in
``shift`` and between the two clocks. None of these is a budget for the chip.

The kit's extraction rules hold one nominal model, so the three SPEF files
carry the same resistance. Their capacitance is scaled as the sign-off scales
it, by 1.12 at the slow corner and 0.88 at the fast one, through the file's
``*C_UNIT`` (1.12 and 0.88 PF), and the typical corner's is nominal. They are
written in each corner's session and named by corner, so that each model has
its own.

The constraints are written from the slow session with the port budgets'
reference pins resolved to registers of the netlist
(``u_hop_ctrl.settings[448]$_DFFE_PP_/CLK`` for ``sclk`` and
``u_cfg_sync.snapshot[240]$_DFFE_PP_/CLK`` for ``hclk`` in the base revision
of release 1.3, R28). They source no file and name only ports and instances
of ``dfb.v``. They carry no driving cells, so that a chip session with several
corners does not take the slow library's buffer, and the assumed driver is
the one given under port budgets.

``make check-views`` checks that the views are complete and agree: every port
of the netlist is a pin of the abstract and of every model, the abstract's
size equals the DEF's die, the supply pins are on TopMetal1 alone, the
obstructions lie on Metal1 to Metal5, each model has its corner's operating
conditions, each SPEF is the block's with its corner's capacitance unit, and
the constraints source nothing and name only what the netlist holds.
``make views`` runs it last, and ``make check-views-fails`` shows that it
rejects a bad copy of the views.

Reading the views at the chip
-----------------------------

``make chip-read VARIANT=<variant> VIEW_DIR=<views>`` reads a set of views
as the chip would and writes its reports to ``build/chip_read/<variant>/``.
With ``GRADE=fast`` it reads the views in ``views_fast/`` against the budgets
and periods of ``signoff/dfb_fast.limits.toml``, with the revision's fast
configuration, and writes to ``build/chip_read/<variant>_fast/``. Views of
the standard grade read against the fast limits fail on their sclk period.
The router places the block as a fixed macro in a top die with a margin of
40.32 um, carries each signal pin straight out to a top pin on the nearest
die edge and routes the nets on Metal2 to Metal5. The reading fails on a port
of ``dfb.v`` without a pin in ``dfb.lef``, on a pin outside those layers, on a
net whose wire does not join its two pins and on any violation that the router
leaves. It counts the supply straps without routing them.

The timing tool then times the functional and the shift model of each corner
as the one cell of that top, each in a session of its own, against the port
budgets of ``signoff/dfb.limits.toml`` for that mode (in shift the scan inputs
and outputs, 10 ns on the 40 ns shift clocks). The delivered port delays count
from the clock's arrival at a reference register inside the block, which the
model does not show, so the chip must move each input delay later and each
output delay earlier by that arrival, the late one for setup and the early one
for hold.
The reading takes the arrival from a flat session of the same views at the
same corner. The clocks must stay propagated, as the delivered constraints
set them, because with ideal clocks the timer moves the block's clock pin by
the model's insertion delay and counts it twice. The reading fails on a
missed budget, on a clock whose period is not that of the limits, on a port of
a budget without its arcs, other than the unread AHB-Lite inputs and constant
outputs that ``signoff/dfb.toml`` lists, and on a report that is missing,
short or unreadable.

Last, the GDS is read as a chip's merge takes it, against the abstract, the
routed DEF's die (``CHIP_DEF``, by default the revision's ``final.def``) and
the kit's layer map. The block's own shapes, in its top cell and in the cells
of its vias, must stand on Metal1 to Metal5, their vias, TopVia1 and TopMetal1
(GDS layers 8, 10, 30, 50 and 67, vias 19, 29, 49 and 66, and 125 and 126),
besides the die area marker (189/4), and no cell may hold anything on TopVia2
or TopMetal2 (133 and 134). The layout must extend exactly over the abstract's
size and the DEF's die. Every rectangle of every pin of ``dfb.lef`` must be
covered by a pin shape and a drawn shape of its layer, with a label of the
pin's name on that layer's text datatype inside it. The GDS holds the full
layouts of the cells and SRAMs, which the chip merges with its own copies of
the same names, so every other cell must bear the name of a cell in the GDS
files that the stream merges and equal that cell shape for shape, with its
children compared by their layouts. ``make chip-read-fails`` shows every
reading rejecting a bad copy of the views.

Clock arrival at the reference registers of the release 2.3 views in the
functional mode, late / early (run R46, the same at both grades). The
reference registers are ``u_cfar.cell_1[4]$_DFF_P_/CLK`` for ``sclk`` and
``u_cfg_sync.snapshot[157]$_DFFE_PP_/CLK`` for ``hclk`` in the base, and
``u_bin_power.out_frame[25]$_DFFE_PP0P_/CLK`` and
``u_cfg_sync.snapshot[181]$_DFFE_PP_/CLK`` in the narrowed revision.

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - base, ``sclk``
     - 2.020 / 1.828
     - 1.259 / 1.139
     - 0.831 / 0.752
   * - base, ``hclk``
     - 0.876 / 0.792
     - 0.545 / 0.493
     - 0.359 / 0.325
   * - narrowed, ``sclk``
     - 1.981 / 1.793
     - 1.234 / 1.116
     - 0.808 / 0.731
   * - narrowed, ``hclk``
     - 0.892 / 0.807
     - 0.549 / 0.497
     - 0.360 / 0.326

The views of both revisions of release 2.3 were read at both grades on R46's
views (``make chip-read`` and ``make chip-read GRADE=fast``, each also with
``VARIANT=narrow``, in R46's clone, each ending with exit 0). Every signal pin
was routed with no violation, and every budget was met at every corner. Worst
slack of each port group, setup at the slow corner and hold at the fast one,
where each is smallest, with the setup slack at both grades (hold does not
depend on the grade; the readings of release 2.2's views are in R43, and of
earlier releases in R19, R22, R24, R28, R34 and R38):

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Setup, base, standard (ns)
     - Setup, base, fast (ns)
     - Setup, narrowed, standard (ns)
     - Setup, narrowed, fast (ns)
     - Hold, base (ns)
     - Hold, narrowed (ns)
   * - ``beam_*`` inputs
     - 0.0 to 3.3
     - +1.132
     - +0.392
     - +1.274
     - +0.534
     - +0.160
     - +0.131
   * - ``beam_*`` outputs
     - 0.0 to 3.3
     - +2.039
     - +1.299
     - +2.386
     - +1.646
     - +0.579
     - +0.506
   * - ``ping_*`` inputs
     - 0.0 to 3.7
     - +2.416
     - +1.676
     - +2.581
     - +1.841
     - +0.149
     - +0.214
   * - ``det_*`` inputs
     - 0.0 to 4.1
     - +1.127
     - +0.387
     - +1.283
     - +0.543
     - +0.165
     - +0.146
   * - ``det_*`` outputs
     - 0.0 to 4.1
     - +2.774
     - +2.034
     - +2.444
     - +1.704
     - +0.105
     - +0.097
   * - ``ahb_*`` inputs
     - 0.0 to 10.0
     - +6.975
     - +6.975
     - +7.154
     - +7.154
     - +0.107
     - +0.112
   * - ``ahb_*`` outputs
     - 0.0 to 10.0
     - +4.448
     - +4.448
     - +4.840
     - +4.840
     - +0.263
     - +0.327
   * - ``hresetn``
     - 0.0 to 10.0
     - +7.783
     - +7.783
     - +7.307
     - +7.307
     - +0.179
     - +0.300

Against the fast limits the worst port at the slow corner is ``det_ready``
in the base, at +0.387 ns with ``beam_valid`` at +0.392 ns, and
``beam_valid`` in the narrowed revision, at +0.534 ns (``beam_valid`` at
+0.148 and +0.323 ns in release 2.2, R43). The worst hold is the narrowed
revision's ``det_data[15]`` output at +0.097 ns at the fast corner.

The shift models of both revisions met the scan budgets at every corner
(setup at the slow corner and hold at the fast one below, where each is
smallest), and both GDS files passed the reading with all 225 signal pins
and both supply pins drawn and labelled (R46). The shift models and the GDS
are the same files at both grades and read the same against either limits.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Setup, base (ns)
     - Setup, narrowed (ns)
     - Hold, base (ns)
     - Hold, narrowed (ns)
   * - ``scan_in*`` inputs
     - 0.0 to 10.0
     - +27.904
     - +27.914
     - +0.134
     - +0.109
   * - ``scan_out*`` outputs
     - 0.0 to 10.0
     - +25.722
     - +25.580
     - +0.549
     - +0.552

``scan_en`` and ``test_mode`` are held high by case analysis in shift and
have no budget, so no reading times them. The GDS reading compares the cells
with the files that the stream merges, which take the platform's copy of a
view where it has one. The platform's copies of the 512x64 and 64x64 SRAMs
lack the boundary rectangle (189/4) of the macro's own cell that the kit's own
files have, and differ in nothing else, so a chip that merges the kit's own
files gains or loses that marker only.

Flat timing
-----------

The block is flat, so the chip can time it through its models, or flat with
``dfb.v``, the corner's SPEF and the mode's constraints. No flat timing across
a hierarchy of levels applies inside it.

The chip reading times each port group both ways. In R46 the flat netlist
gave every group's worst slack within 0.129 ns of its model's, in both
revisions and at both grades (0.168 ns in R43). The largest gap is at the
narrowed revision's ``scan_out`` outputs in shift at the slow corner, where
the model is the more pessimistic. Where the flat netlist is the more
pessimistic, it is so by 5 ps at most.

Changes from release 2.2
------------------------

Release 2.3 is synthesized from RTL whose settings transfer takes ``sresetn``
into the hclk domain through a second reset synchronizer, clocked by
``hclk`` (``doc/specification.rst``, Clocks, resets and crossings). The
``sresetn`` pin keeps its bound of 8 ns and no hold check, which now reach
both synchronizers. Both revisions are laid out again from the new netlist.
The outline, pins, supply wiring and macro places are release 2.0's (``make
check-outline``), and the 141 groups of spare cells stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (R43)
     - Release 2.3 (R46)
   * - die, pins, straps, macros
     - as described above
     - the same (``make check-outline``)
   * - mean ``sclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 1.951 / 1.967
     - 1.966 / 1.918
   * - mean ``hclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 0.873 / 0.888
     - 0.851 / 0.861
   * - port skew, ``sclk``, functional mode, slow corner, base / narrowed
       (ns)
     - 0.119 / 0.083
     - 0.122 / 0.156
   * - minimum ``sclk`` period, slow corner, base / narrowed (ns)
     - 7.292 / 7.307
     - 7.324 / 7.236
   * - worst setup slack at the chip reading, fast limits, slow corner,
       base / narrowed (ns)
     - +0.148 / +0.323
     - +0.387 / +0.534
   * - power, workload run, standard grade, base / narrowed (mW)
     - 103.87 / 104.94
     - 104.03 / 104.98
   * - power, workload run, fast grade, base / narrowed (mW)
     - 114.06 / 115.22
     - 114.20 / 115.27
   * - worst static drop, base / narrowed, standard grade
     - 0.062% / 0.069%
     - 0.055% / 0.054%

The narrowed revision's ``sclk`` mean is 0.049 ns earlier and the base's
0.015 ns later, so a chip's ``sclk`` budget to the block must allow for the
revision it takes. The port budgets keep their values and their reference,
the mean arrival at the port registers.

Changes from release 2.1
------------------------

Release 2.2 is synthesized from RTL whose settings and status handshakes
between ``sclk`` and ``hclk`` are mended (``commit_busy`` and the transfers
after an ``sclk`` reset, ``doc/interface.rst``), and both revisions are laid
out again from the new netlist. The outline, pins, supply wiring and macro
places are release 2.0's (``make check-outline``), and the 141 groups of
spare cells stay. The slow and fast SPEF of the views now carry the
sign-off's capacitance scale, so the models are more pessimistic than release
2.1's, for setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R38)
     - Release 2.2 (R43)
   * - die, pins, straps, macros
     - as described above
     - the same (``make check-outline``)
   * - mean ``sclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 1.854 / 1.883
     - 1.951 / 1.967
   * - mean ``hclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 0.886 / 0.904
     - 0.873 / 0.888
   * - port skew, ``sclk``, functional mode, slow corner, base / narrowed
       (ns)
     - 0.127 / 0.090
     - 0.119 / 0.083
   * - minimum ``sclk`` period, slow corner, base / narrowed (ns)
     - 7.277 / 7.233
     - 7.292 / 7.307
   * - worst setup slack at the chip reading, fast limits, slow corner,
       base / narrowed (ns)
     - +0.453 / +0.268
     - +0.148 / +0.323
   * - power, workload run, standard grade, base / narrowed (mW)
     - 103.45 / 103.82
     - 103.87 / 104.94
   * - power, workload run, fast grade, base / narrowed (mW)
     - 113.59 / 114.00
     - 114.06 / 115.22
   * - worst static drop, base / narrowed, standard grade
     - 0.055% / 0.046%
     - 0.062% / 0.069%

Both revisions' ``sclk`` means are later, and the chip's ``sclk`` budget to
the block must allow for that. The port budgets keep their values and their
reference, the mean arrival at the port registers. The chip reading's slack
moved with both the new layouts and the scaled parasitics.

Changes from release 2.0
------------------------

Release 2.1 keeps release 2.0's netlist, outline, pins, supply grid and macro
places, and lays out both revisions again with 141 groups of spare cells and
with tie cells beside their loads. ``make check-outline`` holds each routed
revision's die, rows, tracks, pins, macros, keep-out and supply wiring to
tables of R34's routed DEFs (``tests/cases/release_2_0_outline_*.txt``), so
the chip's floorplan, abstract pins and supply straps stay as they were. The
views change in their insides, their timing and their power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R34)
     - Release 2.1 (R38)
   * - die, pins, straps, macros
     - as described above
     - the same (``make check-outline``)
   * - mean ``sclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 1.827 / 1.836
     - 1.854 / 1.883
   * - mean ``hclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 0.694 / 0.835
     - 0.886 / 0.904
   * - port skew, ``sclk``, functional mode, slow corner, base / narrowed
       (ns)
     - 0.120 / 0.114
     - 0.127 / 0.090
   * - power, workload run, standard grade, base / narrowed (mW)
     - 104.25 / 103.14
     - 103.45 / 103.82
   * - power, workload run, fast grade, base / narrowed (mW)
     - 114.44 / 113.25
     - 113.59 / 114.00
   * - worst static drop, base / narrowed, standard grade
     - 0.056% / 0.052%
     - 0.055% / 0.046%

In release 2.1 the ``hclk`` means came to agree between the revisions, and
the chip's ``hclk`` budget to the block had to allow for the later means. The
port budgets kept their values and their reference, the mean arrival at the
port registers.

A late logic change reaches the chip in metal alone. It is made by the
stage of ``doc/layout.rst`` (Late changes in metal) on the released routed
databases of both revisions, with the spares that both already hold, and is
signed off with ``[frozen]`` keeping the base layers, pins and outline. The
chip then takes new metal and via layers of the block's GDS, a new netlist,
new parasitics and new timing models, while its base layers, floorplan,
abstract and supply stay. A changed register joins a scan chain, so the
chain that takes it is one register longer and the test patterns must
follow the order that the stage prints.

Changes from release 1.3
------------------------

Release 2.0 turns register enables into clock gates in synthesis, from the
same RTL, and lays out both revisions again on a new outline. For the chip
it changes the sizes, the positions of the west and north pins and of the
east edge, the clock arrival at the port registers and the power. The pin
layers and counts, the keep-out, the port budgets, the supply layers and
pitch, and the scan chains and their lengths stay as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R28)
     - Release 2.0 (R34)
   * - die, base (um)
     - 2,560.80 x 1,829.52 (4,685,035 um2)
     - 2,529.60 x 1,806.84 (4,570,582 um2)
   * - die, narrowed (um)
     - 2,286.72 x 1,829.52 (4,183,600 um2)
     - 2,258.88 x 1,806.84 (4,081,435 um2)
   * - mean ``sclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 1.853 / 1.857
     - 1.827 / 1.836
   * - mean ``hclk`` arrival at the port registers, slow corner, base /
       narrowed (ns)
     - 0.725 / 0.592
     - 0.694 / 0.835
   * - port skew, ``sclk``, functional mode, slow corner, base / narrowed
       (ns)
     - 0.086 / 0.177
     - 0.120 / 0.114
   * - power, workload run, standard grade, base / narrowed (mW)
     - 122.5 / 123.0
     - 104.25 / 103.14
   * - power, workload run, fast grade, base / narrowed (mW)
     - 134.5 / 135.1
     - 114.44 / 113.25

The base die is 31.20 um narrower and 22.68 um lower, and the narrowed
revision's east edge stands 27.84 um further west. The recorded sign-off
R34 was run from a clean checkout of commit 450ac70.

Every port budget keeps its value and its reference, the mean arrival at the
port registers, which synthesis leaves ungated. The chip's clock budget to the
block must allow for the new means. The two revisions' ``sclk`` means stay
within 50 ps of each other, while the narrowed revision's ``hclk`` mean is now
the later one.

The south pins keep their positions. The north pins keep their x and follow
the north edge, 22.68 um lower, and the east pins keep their heights and
follow the east edge. The west pins keep their edge, layer and order, but
they stand between corner-turn bank 4 and the keep-out, which both come
lower in the new die, and that span is 3.78 um shorter. They therefore move
down by 18.90 to 32.76 um, and their pitch falls from 3.78 to 3.36 um.

.. list-table:: West pins, centre y (um from the southwest corner), x 0.360 um
   :header-rows: 1

   * - Pin
     - Release 1.3 (R28)
     - Release 2.0 (R34)
   * - ``beam_data[0]``
     - 1,543.080
     - 1,524.180
   * - ``beam_data[1]``
     - 1,546.860
     - 1,527.540
   * - ``beam_data[2]``
     - 1,550.640
     - 1,530.900
   * - ``beam_data[3]``
     - 1,554.420
     - 1,534.260
   * - ``beam_data[4]``
     - 1,558.200
     - 1,537.620
   * - ``beam_data[5]``
     - 1,561.980
     - 1,540.980
   * - ``beam_data[6]``
     - 1,565.760
     - 1,544.340
   * - ``beam_data[7]``
     - 1,569.540
     - 1,547.700
   * - ``beam_data[8]``
     - 1,573.320
     - 1,551.060
   * - ``beam_data[9]``
     - 1,577.100
     - 1,554.420
   * - ``beam_data[10]``
     - 1,580.880
     - 1,557.780
   * - ``beam_data[11]``
     - 1,584.660
     - 1,561.140
   * - ``beam_data[12]``
     - 1,588.440
     - 1,564.500
   * - ``beam_data[13]``
     - 1,592.220
     - 1,567.860
   * - ``beam_data[14]``
     - 1,596.000
     - 1,571.220
   * - ``beam_data[15]``
     - 1,599.780
     - 1,574.580
   * - ``beam_data[16]``
     - 1,603.560
     - 1,577.940
   * - ``beam_data[17]``
     - 1,607.340
     - 1,581.300
   * - ``beam_data[18]``
     - 1,611.120
     - 1,584.660
   * - ``beam_data[19]``
     - 1,614.900
     - 1,588.020
   * - ``beam_data[20]``
     - 1,618.680
     - 1,591.380
   * - ``beam_data[21]``
     - 1,622.460
     - 1,594.740
   * - ``beam_data[22]``
     - 1,626.240
     - 1,598.100
   * - ``beam_data[23]``
     - 1,630.020
     - 1,601.460
   * - ``beam_data[24]``
     - 1,633.800
     - 1,604.820
   * - ``beam_data[25]``
     - 1,637.580
     - 1,608.180
   * - ``beam_data[26]``
     - 1,641.360
     - 1,611.540
   * - ``beam_data[27]``
     - 1,645.140
     - 1,614.900
   * - ``beam_data[28]``
     - 1,648.920
     - 1,618.260
   * - ``beam_data[29]``
     - 1,652.700
     - 1,621.620
   * - ``beam_data[30]``
     - 1,656.480
     - 1,624.980
   * - ``beam_data[31]``
     - 1,660.260
     - 1,628.340
   * - ``beam_ready``
     - 1,664.040
     - 1,631.700
   * - ``beam_valid``
     - 1,667.820
     - 1,635.060
