R22: the views read at the chip, shift models and GDS
======================================================

The chip reading of R19 routed the abstract's signal pins and timed the
functional models. With the scripts of commit 2b46aa9 it also times each
corner's shift model against the scan budgets, and reads the GDS as a chip's
merge takes it. The completed reading was run at four threads on the release
1.1 views of both revisions (built by R17 from a clean checkout of e197c52)
and on the base views in ``build/flow/base/views``::

  make chip-read VARIANT=base VIEW_DIR=build/chip_read/v1.1/base_views CHIP_READ_DIR=build/chip_read/r22/v1.1_base \
    CHIP_DEF=<build of e197c52>/build/flow/base/final.def THREADS=4
  make chip-read VARIANT=narrow VIEW_DIR=build/chip_read/v1.1/narrow_views CHIP_READ_DIR=build/chip_read/r22/v1.1_narrow \
    CHIP_DEF=<build of e197c52>/build/flow/narrow/final.def THREADS=4
  make chip-read VARIANT=base VIEW_DIR=build/flow/base/views CHIP_READ_DIR=build/chip_read/r22/current_base THREADS=4
  make chip-read-fails VIEW_DIR=build/chip_read/v1.1/base_views CASE_DIR=build/chip_read/r22/cases \
    CHIP_DEF=<build of e197c52>/build/flow/base/final.def THREADS=4

The views hold no DEF, so ``CHIP_DEF`` names the routed DEF of the clean
build that wrote them, R17's build of commit e197c52 (its
``build/flow/base/final.def`` and ``build/flow/narrow/final.def``, under the
build's root that ``<build of e197c52>`` stands for). Every reading passed for
every set of views.

.. list-table::
   :header-rows: 1

   * - Reading
     - R19
     - R22
   * - abstract's signal pins routed to a top
     - yes
     - yes, unchanged
   * - functional models, three corners
     - yes
     - yes, the same figures
   * - shift models, three corners
     - no
     - yes
   * - GDS
     - no
     - yes
   * - time of ``make chip-read``
     - 12 to 13 s
     - 20.5 s (base 1.1), 19.5 s (narrowed 1.1), 22.7 s (current base)
   * - ``make chip-read-fails``
     - 19 s, 6 faults checked by name
     - 40.6 s, 18 faults checked by name (21 FAIL lines)

``make chip-read-gds`` alone took 12.0 s on the base views. An earlier pass
of the same readings took 30 to 34 s each and the bad copy 44 s, on the same
shared machine.

Shift models
------------

Each corner has a flat session of the views under ``dfb_shift.sdc``, which
gives the clock's arrival at the reference registers of the scan budgets, and
then a session of the shift model as the one cell of the top, with the port
delays moved by that arrival, as in the functional mode. The check also holds
the clocks of the delivered constraints to the periods of
``signoff/dfb.limits.toml`` (40 ns for both in shift, 8.138 and 20 ns in the
functional mode). The narrowed reading printed, with the scan outputs' line at
the fast corner::

  clocks of dfb_shift.sdc: hclk 40.000 ns, sclk 40.000 ns
  scan_out* output    0.0 to 10.0      8      0      2.229     1.235  +27.967 (+28.021) scan_out[2]  +0.663 (+0.675) scan_out[0]
  chip_read_check: every port budget of mode shift is met by the models at slow typ fast

The shift constraints name the same reference registers as the functional
ones, and the flat sessions gave the arrivals of R19's table of the 1.1 views
to the picosecond (base ``sclk`` 1.877 / 1.699 ns at the slow corner,
narrowed 1.900 / 1.719 ns). The arc of an input group is its largest setup
and hold requirement, that of an output group its latest and earliest clock
to output. Slack is setup / hold, the worst of the group, in ns.

Base revision, release 1.1:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Arc, slow
     - Slack, slow
     - Arc, typical
     - Slack, typical
     - Arc, fast
     - Slack, fast
   * - ``scan_in*`` inputs
     - 0.0 to 10.0
     - 1.227 / 1.207
     - +27.533 / +0.420
     - 0.758 / 0.791
     - +28.267 / +0.240
     - 0.465 / 0.547
     - +28.713 / +0.142
   * - ``scan_out*`` outputs
     - 0.0 to 10.0
     - 5.164 / 2.575
     - +26.011 / +1.876
     - 3.243 / 1.594
     - +27.337 / +1.128
     - 2.133 / 1.062
     - +28.105 / +0.728

Narrowed revision, release 1.1:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Arc, slow
     - Slack, slow
     - Arc, typical
     - Slack, typical
     - Arc, fast
     - Slack, fast
   * - ``scan_in*`` inputs
     - 0.0 to 10.0
     - 1.349 / 1.210
     - +27.322 / +0.368
     - 0.845 / 0.793
     - +28.124 / +0.202
     - 0.535 / 0.549
     - +28.610 / +0.098
   * - ``scan_out*`` outputs
     - 0.0 to 10.0
     - 5.435 / 3.001
     - +25.690 / +1.667
     - 3.424 / 1.873
     - +27.120 / +1.010
     - 2.229 / 1.235
     - +27.967 / +0.663

Setup is worst at ``scan_in[7]`` (chain 7, ``hclk``) and ``scan_out[2]`` in
both revisions, hold at ``scan_in[0]`` and at ``scan_out[7]`` (base) or
``scan_out[0]`` (narrowed). The smallest margin is the hold of the narrowed
scan inputs at the fast corner, +0.098 ns. On inputs the model and the flat
netlist agree within 0.010 ns, and on outputs the model is up to 0.118 ns
worse (narrowed ``scan_out*`` setup at the slow corner, +25.690 against
+25.808 ns), the credit for the common clock path that R19 found in the
functional mode. These are port figures only. The sign-off's shift figures
in the README (+1.396 and +0.083 ns for the base) are its flat timing of
every path of the mode.

The functional readings of the 1.1 views gave R19's summaries line for line.

Base views in build/flow/base/views
-----------------------------------

These views were written at 12:06, before the routed database beside them
(18:47, the same ``final.def`` as the clean build of R17), so they are the
views of an earlier base layout, read as they stand. The layout that they were
made from was not traced. The GDS reading took the die from the current
``final.def``, which has the base's fixed die. All readings passed: 225 of
225 nets joined with 0 router violations, every budget met in both modes, and
the GDS clean. Worst shift slack, setup / hold (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - ``scan_in*`` inputs
     - +27.841 / +0.430
     - +28.466 / +0.249
     - +28.832 / +0.139
   * - ``scan_out*`` outputs
     - +26.940 / +1.124
     - +27.892 / +0.699
     - +28.441 / +0.465

Here the model's hold on the scan inputs is up to 0.028 ns better than the
flat netlist's (+0.430 against +0.402 ns at the slow corner, ``scan_in[4]``).
Everywhere else in this run a model's input slack is within 0.010 ns of the
flat netlist's either way, and its output slack is the same or worse.

GDS
---

``dfb.gds`` holds the full layouts of the standard cells and SRAMs:
``flow/stream_gds.py`` empties the cells that the DEF places and reads the
kit's GDS files into them, so the file is complete by itself. A chip merges it
with its own copies of the same kit GDS, and keeps one layout for each cell
name, whichever way it resolves the clash. The block stays as it was signed
off only when each of its copies is the kit's layout, so the reading demands
that every cell other than the top and the route vias carries the name of a
cell in the GDS files that the stream merges (``GDS_FILES``) and equals it
shape for shape, and it counts an empty cell of a kit name as a lost layout,
not as a reference. Children are compared by their layouts and not by their
names, because the three SRAM files name some children of their shared cells
differently: 77 cell names stand in more than one of them, and none of these
has two different layouts.

The block's own shapes are those of the top cell and of the via cells that it
places (names beginning ``VIA_`` that no kit file has). The GDS numbers of
Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 are those of the kit's
layer map ``sg13g2.map``: metals 8, 10, 30, 50, 67 and 126 with datatypes 0
(drawing), 2 (pin), 4 (obstruction), 22 (fill) and 25 (pin text), vias 19,
29, 49, 66 and 125 with datatype 0. The script states them and fails when the
map gives other numbers. The map's die area marker (prBoundary, 189/4) is
allowed in the top cell, because it carries no mask, and where it is drawn it
must equal the DEF's DIEAREA. TopVia2 (133)
and TopMetal2 (134) may hold nothing in any cell.

Shapes of the block by layer (top cell / via cells):

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Layer
     - Base
     - Narrowed
   * - 8/0
     - Metal1
     - 96,599 / 4
     - 96,525 / 4
   * - 10/0, 10/2, 10/25
     - Metal2, pin, text
     - 393,555 / 7, 182, 182
     - 395,496 / 7, 182, 182
   * - 30/0, 30/2, 30/25
     - Metal3, pin, text
     - 216,670 / 6, 43, 43
     - 223,596 / 6, 43, 43
   * - 50/0
     - Metal4
     - 32,069 / 7
     - 36,753 / 7
   * - 67/0
     - Metal5
     - 35,061 / 6
     - 36,370 / 6
   * - 126/0, 126/2, 126/25
     - TopMetal1, pin, text
     - 270 / 2, 135, 2
     - 242 / 2, 121, 2
   * - 19/0, 29/0, 49/0, 66/0, 125/0
     - Via1 to Via4, TopVia1
     - 8, 7, 7, 31, 4 in via cells
     - 8, 7, 7, 31, 4 in via cells
   * - 189/4
     - die area marker
     - 1
     - 1
   * - 133, 134
     - TopVia2, TopMetal2
     - none
     - none

The kit's cells add twelve layer and datatype pairs that the block's own
shapes may not use, among them Activ 1/0, GatPoly 5/0, Cont 6/0, NWell 31/0
and the resistor marks of Metal1 to Metal3 (datatype 29). The reading judges
them only through the cells' equality with the kit's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - extent of ``dfb``, ``dfb.lef`` SIZE, DEF DIEAREA (um)
     - 2,560.80 by 1,829.52, all three
     - 2,286.72 by 1,829.52, all three
   * - signal pins drawn, labelled
     - 225 of 225, 225
     - 225 of 225, 225
   * - supply pins drawn (rectangles), labelled
     - 2 (135 of 135), 2
     - 2 (121 of 121), 2
   * - standard cells, kinds and instances
     - 57, 267,513
     - 60, 234,144
   * - SRAM macros, kinds and instances
     - 3, 9
     - 3, 9
   * - subcells of the SRAMs
     - 174
     - 174
   * - via cells, kinds and instances
     - 16, 720,822
     - 16, 715,001
   * - other cells
     - 0
     - 0

The current base views gave 58 kinds of standard cell (268,362 instances) and
18 via cells, and passed in the same way. The base reading printed::

  signal pins of dfb.lef: 225, 225 drawn (225 of 225 rectangles covered by pin and drawing shapes), 225 labelled
  kit cells: 342 names in 4 files, 77 of them in more than one file, 0 of those with different layouts
  chip_read_gds: dfb.gds stands on Metal1 to TopMetal1 within dfb.lef's outline, with every pin drawn and labelled and every cell the kit's own or a via

``GDS_FILES`` takes the platform's copy of a view where it has one. The same
reading against the kit's own files under ``$PDK_ROOT`` (``CHIP_KIT_GDS``)
failed on both revisions::

  FAIL cell RM_IHPSG13_1P_64x64_c2_bm_bist of dfb.gds differs from the kit's macro of that name (RM_IHPSG13_1P_64x64_c2_bm_bist.gds) on 189/4
  FAIL cell RM_IHPSG13_1P_512x64_c2_bm_bist of dfb.gds differs from the kit's macro of that name (RM_IHPSG13_1P_512x64_c2_bm_bist.gds) on 189/4

The platform's copies of these two SRAMs lack the boundary rectangle of the
macro's own cell that the kit's files have, and every other layer and child
is the same. A chip that streams the kit's own files keeps one of the two
layouts and gains or loses that marker, with no mask layer changed. The
standard cell file of the platform is the kit's, byte for byte.

Check cases
-----------

``make chip-read-fails`` adds to R19's bad views ``scan_out[2]`` 32 ns later
in the three shift models (``tests/cases/chip_read_bad_views.py``) and a GDS
with a TopMetal2 and an Activ shape in the top cell, a Metal1 shape 2 um past
the east edge, ``det_ready`` without its label, the pin shape and label of
``scan_out[3]`` 5 um east, ``sg13g2_inv_1`` renamed and ``sg13g2_nand2_1``
with an extra Metal1 shape (``tests/cases/chip_read_bad_gds.py``). Every
reading failed on it, and the target checks that each fault has its line::

  FAIL ping_index[3] of dfb.v has no pin in dfb.lef
  FAIL pin beam_ready: the router left a Short on Metal3 at (40.320, 1704.260) um
  FAIL det_valid (det_* output) misses its setup budget by 6.520 ns at the slow corner
  FAIL det_valid (det_* output) misses its setup budget by 6.197 ns at the typ corner
  FAIL det_valid (det_* output) misses its setup budget by 6.009 ns at the fast corner
  FAIL ping_start (ping_* input) has no arc in dfb_func_fast.lib
  FAIL scan_out[2] (scan_out* output) misses its setup budget by 7.589 ns at the slow corner
  FAIL scan_out[2] (scan_out* output) misses its setup budget by 6.263 ns at the typ corner
  FAIL scan_out[2] (scan_out* output) misses its setup budget by 5.495 ns at the fast corner
  FAIL cell sg13g2_inv_1_dfb of dfb.gds is no cell of the kit's GDS, a copy of the kit's sg13g2_inv_1
  FAIL cell sg13g2_nand2_1 of dfb.gds differs from the kit's standard cell of that name (sg13g2_stdcell.gds) on 8/0
  FAIL 1 shapes of the block on GDS layer 1/0 in cell dfb, none of Metal1 to TopMetal1, within (1,200.000, 900.000) to (1,201.000, 901.000) um
  FAIL 1 shapes on TopMetal2 (134/0) in cell dfb, within (1,000.000, 900.000) to (1,010.000, 910.000) um
  FAIL dfb.gds extends over (0.000, 0.000) to (2,562.800, 1,829.520) um, dfb.lef gives SIZE 2560.8 BY 1829.52
  FAIL dfb.gds extends over (0.000, 0.000) to (2,562.800, 1,829.520) um, the DEF's DIEAREA over (0.0, 0.0) to (2560.8, 1829.52) um
  FAIL pin beam_ready: dfb.gds has no pin and no drawing shape on Metal3 covering (10.000, 1663.940) to (10.720, 1664.140) um of dfb.lef
  FAIL pin beam_ready: dfb.gds has no label beam_ready on the text layer of its layer inside its rectangles (labels at Metal3 at (0.360, 1664.040))
  FAIL pin det_ready: dfb.gds has no label det_ready on the text layer of its layer inside its rectangles
  FAIL pin scan_out[3]: dfb.gds has no pin shape on Metal2 covering (289.820, 1828.800) to (290.020, 1829.520) um of dfb.lef
  FAIL pin scan_out[3]: dfb.gds has no label scan_out[3] on the text layer of its layer inside its rectangles (labels at Metal2 at (294.920, 1829.160))
  FAIL label ping_index[3] of dfb.gds on Metal3 at (2560.440, 330.120) um names no pin of dfb.lef

The abstract's faults of R19 show in the GDS reading too: the pin moved into
the abstract is no longer drawn at its place, and the pin cut from it leaves
a label that names no pin.

Faults met and mended
---------------------

A first pass of the GDS reading reported every kit cell as differing,
because its digest listed the layers in the order of each file's own layer
table. The layers are now sorted. A trial that compared children by name
found 20 of the SRAMs' shared cells different between the three files, each
by the names of children whose layouts are the same, hence the comparison by
layout. A bad copy once stopped the script with an exception
before the layer faults were printed, which the target took as a missed
fault, as it must.

Not checked
-----------

``scan_en`` and ``test_mode`` are held high by case analysis in the shift
constraints and have no budget in ``signoff/dfb.limits.toml``, so the models
have no arcs for them and no reading times them. No mode times ``scan_en``
falling into capture. The ``sresetn`` bound of 8 ns, the shift mode's 8 ns
bound on the functional outputs and the bounds between the two clocks are
left out of the models and were not read. What R19 left out still holds: the
chip's own routes around the block and through the keep-out, the supply
straps' connection, the chip's derates, crosstalk and several corners in one
session, and reference arrivals that come from the flat netlist.

The GDS reading leaves to the sign-off what it already judges: the kit's
design rules and LVS against the database (``signoff help decks``). It does
not check the block's wires against each other or the density, compares
texts by string and position and not by size, and ignores GDS properties.
The via cells' names (``VIA_Via1_XY`` and the like) are the stream's own and
could meet the same names from another block at the chip with another
layout, which the reading cannot see from one block.
