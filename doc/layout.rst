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

The reports in ``reports/`` are ``clock_tree.*`` (estimated wires) and
``route.*`` (wires extracted with the kit's nominal rules): one file of setup
and one of hold paths for each scene, an electrical report and a summary line
for each scene.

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
the corner-turn read buses use. It was removed (run R08).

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

The cells' fanout limit of 8 holds on the clock nets too, so the leaf clusters
have 8 sinks at most, within 60 um. The tree's buffers stand at most 300 um
apart. On the placement of R06, buffers 160 um apart gave an ``sclk`` tree of
3,522 buffers in up to 36 levels, against 2,364 in up to 21 at 300 um, and
0.06 ns less setup slack after the tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency at the slow corner (ns)
   * - ``sclk``
     - 11,667
     - 3,706
     - 13 to 19
     - 1.23 to 1.99
   * - ``hclk``
     - 675
     - 171
     - 6
     - 0.64 to 0.65

The tree is built without a bound on skew, and the ``sclk`` latencies spread
by 0.77 ns.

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

On the fixed outline:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS after the tree (ns)
     - Hold WNS after the tree (ns)
     - Setup WNS routed (ns)
     - Hold WNS routed (ns)
   * - func, slow
     - +0.462
     - +0.151
     - +0.464
     - +0.226
   * - func, fast
     - +2.621
     - +0.101
     - +2.677
     - +0.092
   * - shift, slow
     - +2.153
     - +0.151
     - +2.621
     - +0.226
   * - shift, fast
     - +5.558
     - +0.101
     - +5.788
     - +0.092

TNS is 0 in every scene. The worst setup path runs from a corner-turn SRAM
(clock to output 6.8 ns at the slow corner) through one buffer to its read
capture register. The routed design has 78,368 cells besides fill
(1,369,903 um2), a utilization of 0.502, no router violation and no antenna
violation. The sign-off checks that were run, on the outline derived from the
synthesized area, are recorded in ``runs/r06_first_route.rst``.
