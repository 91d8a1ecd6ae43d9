Duleek-DFB layout
=================

The block is laid out flat in IHP SG13G2 by the stages in ``flow/``, each a
script of OpenROAD commands that reads the database of the stage before and
saves its own ``.odb`` and ``.def``. The tools that run each step are listed
in ``tools/README.rst``.

.. figure:: images/dfb_routed.png

   Routed layout, supply wires and fill hidden. The five corner-turn banks
   stand on the west edge, the FFT delays on the north edge and the CFAR
   buffers in the south-east.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Run time (8 threads)
   * - ``1_floorplan`` to ``7_detail_place``
     - outline, macros, scan flops, pins, power grid, placement, scan
       chains and legalization
     - 25 s
   * - ``8_clock_tree``
     - port buffers, slew and load repair, clock trees for ``sclk`` and
       ``hclk``, constraints read again, setup and hold repair, legalization
     - 1 to 2 min
   * - ``9_route``
     - global route, repair on the routes, antenna diodes, detailed route,
       slew, load and hold repair on extracted wires, detailed route of the
       changes
     - 2.5 min
   * - ``10_finish``
     - fill cells, supply connections, ``final.odb``, ``final.def`` and
       ``final.v``
     - 14 s

``make clock-tree`` and ``make route`` run the stages up to the tree and the
routes and write the timing reports. ``make gds`` merges the cells' and the
SRAMs' own layouts into ``final.gds`` with KLayout in about 40 s, and stops
if a via that the signal routes name has no layout. ``make layout-picture``
draws ``doc/images/dfb_placed.png`` and, once the design is routed,
``dfb_routed.png``. ``make report-ir`` analyses the static drop of the routed
grid.

Timing scenes
-------------

From the clock tree on, each stage times both modes (``constraints/func.sdc``
and ``constraints/shift.sdc``) at the slow corner (1.08 V, 125 C) and at the
fast corner (1.32 V, -40 C for the cells and -55 C for the SRAMs), so that
repair sees shift-mode hold along the scan chains as well as functional paths.
The port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree stands, and again on the global
routes' and on the extracted wires, where the reference pins are picked.

From the clock tree on, the stages time ``sclk`` at the fast grade's 7.398 ns
(``LAYOUT_SCLK_PERIOD_NS`` in the ``Makefile``, passed to
``constraints/func.sdc`` as ``SCLK_PERIOD_NS``), so that the tree, the repair
after it and the routed repairs see the fast grade's paths, which the
standard grade then meets by 0.74 ns more. Synthesis and the stages up to
placement keep 8.138 ns, and so release 1.0's netlist, placement and scan
chains: ``7_detail_place.def`` is release 1.0's file (sha256 d30f3645...).
A global placement at 7.398 ns stitched other scan chains, and the proof
against release 1.0 then failed (R27, R28). From the tree on the stages keep
the logic: they size and buffer, and setup repair neither copies gates nor
swaps pins.

The sign-off extracts the routed wires once and scales their capacitance by
1.12 at the slow corner and 0.88 at the fast one. The routed repairs and the
timing reports do the same (``read_extracted`` in ``flow/timing.tcl``): the
nominal capacitance read a ``sg13g2_nand4_1`` on a 65 fF net 0.47 ns faster
than the sign-off, and that path missed the fast grade by 0.19 ns (R27). The
repairs aim for 0.10 ns of setup slack at the tree stage and on the routes.

The reports in ``reports/`` are ``clock_tree.*`` (estimated wires) and
``route.*`` (extracted wires, scaled by corner): one file of setup and one of
hold paths for each scene, an electrical report and a summary line for each
scene.

Ports
-----

Every port that switches in some mode meets a buffer inside the block.
``buffer_ports`` leaves out the inputs that the functional mode holds by case
analysis, so ``test_mode``, ``scan_en`` and ``scan_in[*]``, which change
between the modes or in shift, get one by ``insert_buffer``. The clock ports feed their trees.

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
each net carries 167 mA, 44 nA/um2 on average over the 3.8 mm2 of logic. A
TopMetal1 strap (17.6 ohm over 1,841 um) fed only at both ends drops
I R / 8, 5.4 mV at 37.8 um pitch. The rest lies between the straps: each
crossing's via stack (four levels of five 20 ohm cuts and two 4 ohm TopVia1
cuts, 18 ohm) carries the current of the rail between its neighbours, and a
rail end beyond the last strap is fed from one side only. The worst drop lies
at the west ends of the rails in the channel between corner-turn banks 3 and
4, where repeaters crowd.

``make report-ir`` reads the routed database at the slow corner with the
placer's vectorless power estimate (an activity of 0.1 at the inputs) and
reports the worst drop with the TopMetal1 straps as sources along their length
and with their ends alone as sources. The estimate depends on how often it
takes the two clock gates to be open. On the outline derived from the
synthesized area it took them as closed and gave 46 mW, and the first grid,
with straps every 75.6 um and the first VDD strap 51 um inside the west edge,
was compared with the final one there.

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

On the fixed outline (2,551.20 by 1,821.96 um core) the estimate takes the
gates as open 23% of the time and gives 183 mW, close to full load. The final
grid then drops 12.0 mV (1.11%) on VDD and 10.5 mV (0.97%) on VSS fed along
the straps, and 26.2 mV (2.42%) and 24.4 mV (2.26%) fed at the strap ends
alone, all within the 3% budget. The sign-off check, on its own extraction
and the workload's power (127.8 mW at the typical corner), fed where the
chip's TopMetal2 is assumed to cross (``doc/integration.rst``), measured
0.054% on VDD and 0.043% on VSS on the outline derived from the synthesized
area.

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

Figures from ``make check-clocks`` and ``make report-clock-tree`` on the
routed databases, with extracted wires and without derates (levels count the
tree cells between a sink and its port or clock gate), base of R16 and
narrowed of release 1.2 (R21):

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

The sclk tree holds 1,833 cells in the base and 1,822 in the narrowed
revision, all of them buffers: 1,619 leaves in the base at a mean fanout of 7.6, a trunk
of ``sg13g2_buf_16`` cells from the south-edge port, and ``buf_4`` to
``buf_16`` cells at the branch points. The builder places the two clock
gates itself, 250 to 270 um from the centroids of their registers in the
base. The nine SRAM clock pins are reached ahead of the registers (1.10 to
1.72 ns at the slow corner in the base, 1.17 to 1.89 ns in the narrowed
revision), which gives the SRAM read paths time and spares hold cells at
their inputs; ``make check-clocks`` fails a tree that clocks an SRAM after
its branch's registers, or not ahead of them on average.

After the tree, both tree stages move registers later where that gains setup
(``flow/useful_skew.tcl``). A register whose data pin misses the setup margin
by up to 0.20 ns, while every path that it launches keeps 0.45 ns, gets a
``sg13g2_buf_2`` (about 0.14 ns at the slow corner) between its leaf and its
clock pin, shared by the registers of one leaf, in up to three rounds. Port
registers keep the tree's arrival, from which the port budgets count, and a
register keeps its place where the hold at its data pin would fall under 0.20
ns. The registers are found by query from each revision's own timing after
its own tree, since the narrowed revision removes the base's buffers. In
release 1.3 this moved 450 clock pins in the base and 425 in the narrowed
revision, most of them the corner-turn SRAMs' capture registers and the
multipliers' product registers (R27).

The chip takes either revision with one clock budget, so the narrowed routed
ECO brings its mean ``sclk`` arrival at the slow corner within 0.025 ns of the
base's, which the base's finish stage writes to
``reports/clock_arrival.txt``. Where the narrowed tree is earlier it puts
buffers ahead of its root, each sized by trial; a later tree is left as it
is. In release 1.3 one ``sg13g2_buf_1`` took the narrowed mean from 1.585 to
1.798 ns against the base's 1.822 ns in the flow, and the sign-off read 1.857
and 1.853 ns (R27).

On the workload run of release 1.3 the tree cells take 18.2 mW in the base and
18.0 mW in the narrowed revision at the standard grade, and 20.0 and 19.7 mW
at the fast one (R28), against 17.6 and 18.2 mW in release 1.2 and 24.1 and
24.0 mW in release 1.0 (R17, R21). Hold repair added 477 cells in the base and
438 in the narrowed revision, against 410 and 324 in release 1.2 and 355 and
402 in release 1.0; in the base of release 1.1 they took about 0.05 mW
(R16). A launch or capture path now crosses at
most 10 tree levels below the port, against 17 or 18 in release 1.0, so less
of the 5% derate falls on the parts of the tree that two registers do not
share.

Routing
-------

Signals are routed from Metal2 to Metal5, with Metal1 reached only for pin
access. The global router's capacity is cut by 0.65 on Metal2, 0.50 on Metal3
and 0.15 on Metal4 and Metal5, so that crowding on Metal2 does not slow the
detailed router. Antenna diodes (``sg13g2_antennanp``) are placed after global
routing with a ratio margin of 30%, and the detailed router cures the rest.
The rows are filled with ``sg13g2_fill_*`` cells alone, because decap cells
break the Metal1 spacing rule M1.b.

Results
-------

Release 1.3, from the whole sign-off R28 (commit 871caf7, extracted wires, 5%
derates), base revision at the standard grade (sclk 8.138 ns); at the fast
grade (7.398 ns) every functional setup slack is 0.740 ns less, and hold and
shift are the same:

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

TNS is 0 in every scene at both grades. The routed design has 77,276 cells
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
The outline and the moves below are those of run R11
(``runs/r11_narrow_outline.rst``), the trees those of release 1.1 (R16), the
placement of the beam input registers that of R21, the fast period from
the tree on, useful skew and the latency match those of R27, and the results
those of release 1.3 (R28).

.. figure:: images/dfb_narrow_routed.png

   Narrowed layout, supply wires and fill hidden.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``3_outline``
     - fill, antenna diodes, wires, the supply grid, every buffer and the
       inverter pairs of the clock trees and of setup repair taken out;
       registers and scan links compared with the base's; die, core, tracks
       and rows of the narrowed outline; macros and east pins moved; the
       beam input registers held at the base's places
   * - ``4_grid``, ``5_global_place``
     - the base's scripts
   * - ``7_detail_place``
     - slew and load repair, the beam input registers freed, legalization
   * - ``8_clock_tree``, ``9_route``
     - as the base's, with no gate cloned in setup repair
   * - ``9_eco``
     - slew and load repair with 12% margin on the routed wires, nets over
       1,000 um buffered and hold repaired, in two rounds, with a detailed
       route of the changes after each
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
``flow/settings.tcl``), 2,560.80 x 0.893 = 2,286.79 um. Less the two core
margins of 4.80 um, the core is rounded to 4,744 sites of 0.48 um, so it is
2,277.12 um wide and the die 2,286.72 um, 274.08 um narrower than the base.
The keep-out covers 145.20 by 146.22 um of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrowed revision
   * - die (um)
     - 2,286.72 x 1,829.52 (4,183,600 um2, 1.25:1)
   * - core (um)
     - 2,277.12 x 1,821.96
   * - core less keep-out (um2)
     - 4,127,590
   * - cells besides fill
     - 76,627 (1,350,913 um2)
   * - macros (um2)
     - 950,467
   * - utilization, ``scripts/check_floorplan.tcl``
     - 0.558

Utilization counts cells and macros over the core less the keep-out, with
fill excluded, as for the base. Release 1.0 stood at 0.561 with 77,199 cells
(1,366,171 um2), before the smaller clock tree.

What moved
~~~~~~~~~~

The corner-turn column stays on the west edge. The other four macros keep
their places relative to the line at 0.85 of the width, so they move
232.80 um west, the 232.97 um shift of that line on the 0.48 um track pitch.

.. list-table::
   :header-rows: 1

   * - Macro
     - Base x (um)
     - Narrowed x (um)
   * - ``u_fft.u_stage_2`` delay
     - 538.02
     - 305.22
   * - ``u_fft.u_stage_1`` delay
     - 1,382.34
     - 1,149.54
   * - ``u_cfar.u_buffer_1``
     - 1,273.38
     - 1,040.58
   * - ``u_cfar.u_buffer_0``
     - 1,750.02
     - 1,517.22

The stage-2 FFT delay now begins under the last four north pins
(``scan_out[5]`` to ``scan_out[7]`` and ``test_mode``, x = 310 to 340 um).
Their wires run west on Metal3 in the 7.5 um between the macro's top and the
north edge to the port buffers beside it.

Every cell is placed again, and the clock trees are built anew, with 1,952
cells (2,593 in release 1.0). At the slow corner ``make check-clocks`` has the
``sclk`` registers clocked 1.76 to 1.97 ns after the port, up to 10 levels
deep, and the ``hclk`` registers 0.71 to 0.73 ns after it, 4 levels deep
(R16).

East pins
~~~~~~~~~

The east pins follow the east edge and keep their order and their heights.
Centre of each pin, um from the die's southwest corner:

.. list-table::
   :header-rows: 1

   * - Pin
     - y
     - Base x
     - Narrowed x
   * - ``ping_index[0]``
     - 299.880
     - 2,560.440
     - 2,286.360
   * - ``ping_index[1]``
     - 309.960
     - 2,560.440
     - 2,286.360
   * - ``ping_index[2]``
     - 320.040
     - 2,560.440
     - 2,286.360
   * - ``ping_index[3]``
     - 330.120
     - 2,560.440
     - 2,286.360
   * - ``ping_index[4]``
     - 340.200
     - 2,560.440
     - 2,286.360
   * - ``ping_index[5]``
     - 349.860
     - 2,560.440
     - 2,286.360
   * - ``ping_index[6]``
     - 359.940
     - 2,560.440
     - 2,286.360
   * - ``ping_index[7]``
     - 370.020
     - 2,560.440
     - 2,286.360
   * - ``ping_start``
     - 380.100
     - 2,560.440
     - 2,286.360

``make check-pins VARIANT=narrow PIN_REFERENCE=build/flow/narrow/base_pins.csv``
compares the narrowed pins with the base's table, and
``make check-pins-narrow-fails`` shows it failing on an east pin raised by
5 um.

Results
~~~~~~~

Release 1.3, from the whole sign-off R28 (extracted wires, 5% derates), at the
standard grade; at the fast grade every functional setup slack is 0.740 ns
less:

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

TNS is 0 in every scene at both grades, and the router left no violation and
no antenna violation. The design holds 4.15 m of signal wire. Release 1.2 had
+0.544 ns of setup and +0.101 ns of hold (R24), release 1.1 +0.484 and +0.089
ns (R17), and release 1.0 +0.366 and +0.068 ns (R13). In release 1.1 the
first global route put 1,828 gcell edges over their reduced capacity, against
615 in the base, with free tracks on all of them; later releases' counts were
not taken.
