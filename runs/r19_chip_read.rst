R19: the views read at the chip
===============================

The hand-off views of release 1.0 (commit cac0d1d) were read once as the chip
would read them, for both revisions, with the scripts of commit d1c95f4 at
four threads. The router routed every signal pin of ``dfb.lef`` to a pin of a
top that holds one fixed instance, and the timing tool timed each corner's
functional model as a cell of that top against the port budgets of
``signoff/dfb.limits.toml``. Each reading took 12 to 13 s, and
``make chip-read-fails`` 19 s::

  make chip-read VARIANT=base VIEW_DIR=build/chip_read/v1.0/base_final/views CHIP_READ_DIR=build/chip_read/base_final THREADS=4
  make chip-read VARIANT=narrow VIEW_DIR=build/chip_read/v1.0/narrow/views THREADS=4
  make chip-read VARIANT=base VIEW_DIR=build/chip_read/v1.0/base/views THREADS=4
  make chip-read-fails VIEW_DIR=build/chip_read/v1.0/base_final/views THREADS=4

Views read
----------

The narrowed revision's views were built from its release files, a copy of
the layout folders of a build of release 1.0 (commit cac0d1d), from that
build's ``build/flow/narrow`` (``final.odb`` sha256 213e0c25...). This record
does not say from which build, or from a checkout of which commit, the copy
was taken. R13 built release 1.0's layout from a clean clone of 982e9b7,
which differs from cac0d1d only in the record. Below, ``<release 1.0 build>``
stands for the root of the build that the copy came from::

  make VARIANT=narrow FLOW_DIR=<release 1.0 build>/build/flow/narrow VIEW_DIR=build/chip_read/v1.0/narrow/views \
    VIEW_WORK=build/chip_read/v1.0/narrow/work THREADS=4 views

The view scripts and the view rules of the ``Makefile`` are those of
cac0d1d, and ``flow/settings.tcl`` differs from it only in clock tree
settings, which the view scripts do not read. The view check passed, and ``dfb.v`` holds 233,252 instances, as the
release's ``final.v`` does, with the same names and cells apart from fill.

The copy of the base views kept in the same folders
(``<release 1.0 build>/build/flow/base/views``, copied to
``build/chip_read/v1.0/base/views``) is not that of the release layout. Its
files have the sizes of R09's table to the byte, its ``dfb.v`` holds 268,371
instances against the 268,432 of the release's ``final.v`` (R13's LVS count),
and its constraints name other reference registers. The base views were
therefore built again from the release's ``final.odb`` (sha256 18875f8e...,
the ``build/flow/base/final.odb`` that a build of cac0d1d gives, R26), in the
same way, into ``build/chip_read/v1.0/base_final/views``. The view
check passed on them too. The figures below are from these views. The copy
was read as well, with the results given at the end.

Router
------

The top is the block in a die with a margin of 40.32 um, a whole number of
Metal2 and Metal3 pitches, so that the block's pins stay on the top's tracks.
Each signal pin is carried straight out to the nearest die edge on its own
layer, and the router works on Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - top die (um)
     - 2,641.44 by 1,910.16
     - 2,367.36 by 1,910.16
   * - ports of ``dfb.v``, signal pins of ``dfb.lef``
     - 225, 225
     - 225, 225
   * - top pins west, east, south, north
     - 34, 9, 164, 18
     - 34, 9, 164, 18
   * - nets joined, wire (um)
     - 225 of 225, 9,072
     - 225 of 225, 9,072
   * - router violations
     - 0
     - 0
   * - TopMetal1 straps ``VDD``, ``VSS`` (not routed)
     - 67, 68
     - 60, 61

The narrowed reading printed::

  ports: 225 in dfb.v, 225 signal pins in dfb.lef
  supply pin VDD: 60 straps on TopMetal1
  supply pin VSS: 61 straps on TopMetal1
  routed: 225 of 225 nets joined, 9072.000 um of wire, 0 router violations
  chip_read_lef: every signal pin of dfb.lef was routed to its top pin on Metal2-Metal5

Every wire ends on its pin inside the abstract's obstructions, which cover the
pins' Metal2 and Metal3, and the router counted no violation there.

Timing
------

The delivered port delays count from the clock's arrival at a reference
register inside the block, which the model hides. A flat session of the same
views at each corner (``dfb.v``, the corner's SPEF, ``dfb_func.sdc`` and the
``sg13g2_buf_4`` drivers) gives that arrival. The model's session then moves
each input delay later and each output delay earlier by it, the late arrival
for setup and the early one for hold, and keeps both clocks propagated.

.. list-table::
   :header-rows: 1

   * - Clock arrival at the reference register, late / early (ns)
     - Slow
     - Typical
     - Fast
   * - base ``sclk``, ``u_cfar.last_bins[0][25]``
     - 1.869 / 1.691
     - 1.199 / 1.085
     - 0.816 / 0.738
   * - base ``hclk``, ``u_ahb_regs.regs[102]``
     - 0.621 / 0.562
     - 0.407 / 0.368
     - 0.281 / 0.254
   * - narrowed ``sclk``, ``u_fft.u_scale.level_store[246]``
     - 2.125 / 1.922
     - 1.369 / 1.239
     - 0.945 / 0.855
   * - narrowed ``hclk``, ``u_cfg_sync.snapshot[61]``
     - 0.691 / 0.625
     - 0.448 / 0.405
     - 0.308 / 0.278

In the tables, the arc of an input group is its largest setup and hold
requirement at the pin, and that of an output group its latest and earliest
clock to output, both with the delivered 5% derates. Slack is setup / hold,
the worst of the group.

Base revision:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Arc, slow (ns)
     - Slack, slow (ns)
     - Arc, typical (ns)
     - Slack, typical (ns)
     - Arc, fast (ns)
     - Slack, fast (ns)
   * - ``beam_*`` inputs
     - 0.0 to 3.3
     - 1.725 / 1.175
     - +1.017 / +0.441
     - 1.088 / 0.771
     - +2.316 / +0.246
     - 0.712 / 0.540
     - +3.071 / +0.136
   * - ``beam_*`` outputs
     - 0.0 to 3.3
     - 3.965 / 3.544
     - +2.284 / +1.652
     - 2.502 / 2.228
     - +3.151 / +0.997
     - 1.667 / 1.490
     - +3.645 / +0.637
   * - ``ping_*`` inputs
     - 0.0 to 3.7
     - 0.071 / 1.191
     - +2.271 / +0.423
     - 0.010 / 0.768
     - +2.994 / +0.249
     - -0.041 / 0.537
     - +3.423 / +0.139
   * - ``det_*`` inputs
     - 0.0 to 4.1
     - 0.774 / 1.267
     - +1.160 / +0.353
     - 0.457 / 0.821
     - +2.142 / +0.199
     - 0.282 / 0.559
     - +2.697 / +0.120
   * - ``det_*`` outputs
     - 0.0 to 4.1
     - 2.762 / 2.292
     - +2.687 / +0.400
     - 1.749 / 1.455
     - +3.103 / +0.225
     - 1.171 / 0.981
     - +3.341 / +0.127
   * - ``ahb_*`` inputs
     - 0.0 to 10.0
     - 1.929 / 0.071
     - +6.987 / +0.390
     - 1.199 / 0.069
     - +7.919 / +0.216
     - 0.768 / 0.054
     - +8.467 / +0.127
   * - ``ahb_*`` outputs
     - 0.0 to 10.0
     - 5.080 / 1.254
     - +4.928 / +0.632
     - 3.189 / 0.794
     - +6.644 / +0.369
     - 2.090 / 0.533
     - +7.640 / +0.225
   * - ``hresetn``
     - 0.0 to 10.0
     - 1.526 / -0.043
     - +7.389 / +0.512
     - 0.940 / -0.004
     - +8.177 / +0.294
     - 0.608 / 0.004
     - +8.627 / +0.181

Narrowed revision:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Arc, slow (ns)
     - Slack, slow (ns)
     - Arc, typical (ns)
     - Slack, typical (ns)
     - Arc, fast (ns)
     - Slack, fast (ns)
   * - ``beam_*`` inputs
     - 0.0 to 3.3
     - 1.419 / 1.520
     - +1.090 / +0.301
     - 0.879 / 0.952
     - +2.370 / +0.204
     - 0.563 / 0.631
     - +3.101 / +0.150
   * - ``beam_*`` outputs
     - 0.0 to 3.3
     - 4.529 / 4.023
     - +1.927 / +1.898
     - 2.853 / 2.534
     - +2.938 / +1.147
     - 1.910 / 1.702
     - +3.508 / +0.729
   * - ``ping_*`` inputs
     - 0.0 to 3.7
     - -0.808 / 1.418
     - +2.916 / +0.404
     - -0.538 / 0.914
     - +3.387 / +0.242
     - -0.397 / 0.636
     - +3.661 / +0.146
   * - ``det_*`` inputs
     - 0.0 to 4.1
     - 0.641 / 1.491
     - +1.059 / +0.336
     - 0.389 / 0.956
     - +2.054 / +0.203
     - 0.239 / 0.647
     - +2.621 / +0.138
   * - ``det_*`` outputs
     - 0.0 to 4.1
     - 3.074 / 2.488
     - +2.582 / +0.362
     - 1.940 / 1.575
     - +3.052 / +0.188
     - 1.297 / 1.060
     - +3.322 / +0.087
   * - ``ahb_*`` inputs
     - 0.0 to 10.0
     - 1.907 / 0.185
     - +6.930 / +0.350
     - 1.196 / 0.129
     - +7.874 / +0.200
     - 0.767 / 0.097
     - +8.437 / +0.113
   * - ``ahb_*`` outputs
     - 0.0 to 10.0
     - 5.894 / 1.392
     - +4.187 / +0.691
     - 3.674 / 0.880
     - +6.202 / +0.408
     - 2.400 / 0.587
     - +7.358 / +0.247
   * - ``hresetn``
     - 0.0 to 10.0
     - 0.815 / 0.171
     - +8.004 / +0.386
     - 0.501 / 0.127
     - +8.558 / +0.217
     - 0.321 / 0.091
     - +8.876 / +0.129

Every budget is met at every corner in both revisions. The smallest margin is
the hold of the narrowed detection outputs at the fast corner, +0.087 ns at
``det_data[4]``. The models carry no arc for the 18 AHB-Lite inputs and the
nine outputs that ``signoff/dfb.toml`` lists as unread and constant, and every
other port of the budgets has both its arcs. The narrowed fast corner's
summary reads::

  det_*     output    0.0 to 4.1      65      0      1.297     1.060  +3.322 (+3.345) det_data[46]   +0.087 (+0.105) det_data[4]
  chip_read_check: every port budget of mode func is met by the models at slow typ fast

The figure in brackets is the flat session's. On inputs the model and the
flat netlist agree within 0.004 ns. On outputs the model is up to 0.058 ns
worse, about the credit for the common clock path that the flat session takes
between the launching register and the reference register.

Check cases
-----------

``make chip-read-fails`` built a copy of the release's base views with
``ping_index[3]`` cut from the abstract, ``beam_ready`` moved 10 um inside its
west edge, ``det_valid`` 9 ns later in the three functional models and
``ping_start`` without arcs in the fast one. Both readings failed on it::

  FAIL ping_index[3] of dfb.v has no pin in dfb.lef
  FAIL pin beam_ready: the router left a Short on Metal3 at (40.320, 1704.260) um
  FAIL det_valid (det_* output) misses its setup budget by 6.624 ns at the slow corner
  FAIL det_valid (det_* output) misses its setup budget by 6.264 ns at the typ corner
  FAIL det_valid (det_* output) misses its setup budget by 6.061 ns at the fast corner
  FAIL ping_start (ping_* input) has no arc in dfb_func_fast.lib

The copy of the base views kept beside the release passed both readings as
well, with 0 router violations and all 225 nets joined. Its slack differs from
that of the release's views by up to 0.25 ns (``ahb_*`` outputs at the slow
corner, +4.679 against +4.928 ns), and its worst hold is +0.114 ns
(``det_*`` inputs, fast corner).

Faults met and mended
---------------------

The delivered ``dfb_func.sdc`` cannot be read at the chip as it stands: all
its 408 port delays name a reference pin inside ``dfb.v``, which the model
does not have. Taken at the top's ports without their reference, the delays
would lose the early reference arrival from every input's hold slack, which
leaves the worst hold of each input group negative (``beam_*`` at the slow
corner, +0.441 - 1.691 = -1.250 ns). The reading therefore moves the delays by
the arrival at the reference pin, as above.

A trial session by hand at the slow corner of the base views timed the moved
delays with the clocks made ideal. The timer then puts the model's clock pin
earlier by the model's own insertion delay, which counts it twice:
``beam_valid`` setup read -0.050 ns and ``det_valid`` hold -0.604 ns, against
+1.017 and +0.463 ns with propagated clocks. OpenSTA 3.1.0 gave -0.078 and
-0.632 ns on the same files. The chip must time the block with propagated
clocks, as the delivered constraints set them.

In a first trial a pin moved inside the abstract stopped the global route
with congestion before the reading could name it, so the global route now
lets congestion through and the detailed route's violation names the pin.

Release 1.1 views
-----------------

The views of release 1.1, built by the recorded sign-off R17 from a clean
checkout of commit e197c52, were read in the same way with the scripts of
that commit::

  make chip-read VARIANT=base VIEW_DIR=build/chip_read/v1.1/base_views CHIP_READ_DIR=build/chip_read/v1.1/base THREADS=4
  make chip-read VARIANT=narrow VIEW_DIR=build/chip_read/v1.1/narrow_views CHIP_READ_DIR=build/chip_read/v1.1/narrow THREADS=4

Both readings passed for both revisions: 225 of 225 nets joined with 9,072 um
of wire and 0 router violations, 67 and 68 TopMetal1 straps (base) and 60 and
61 (narrowed), and every port budget met at the three corners::

  chip_read_check: every port budget of mode func is met by the models at slow typ fast

Worst slack of each port group, setup at the slow corner and hold at the fast
one (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Setup, base
     - Setup, narrowed
     - Hold, base
     - Hold, narrowed
   * - ``beam_*`` inputs
     - 0.0 to 3.3
     - +0.949
     - +0.635
     - +0.147
     - +0.192
   * - ``beam_*`` outputs
     - 0.0 to 3.3
     - +2.253
     - +1.836
     - +0.637
     - +0.793
   * - ``ping_*`` inputs
     - 0.0 to 3.7
     - +2.213
     - +2.523
     - +0.263
     - +0.195
   * - ``det_*`` inputs
     - 0.0 to 4.1
     - +1.151
     - +0.784
     - +0.170
     - +0.170
   * - ``det_*`` outputs
     - 0.0 to 4.1
     - +2.814
     - +2.493
     - +0.100
     - +0.120
   * - ``ahb_*`` inputs
     - 0.0 to 10.0
     - +6.667
     - +7.085
     - +0.114
     - +0.101
   * - ``ahb_*`` outputs
     - 0.0 to 10.0
     - +3.915
     - +4.614
     - +0.228
     - +0.249
   * - ``hresetn``
     - 0.0 to 10.0
     - +7.183
     - +7.414
     - +0.152
     - +0.191

Clock arrival at the reference registers of the 1.1 views, late / early
(ns):

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Slow
     - Typical
     - Fast
   * - base, ``sclk``
     - 1.877 / 1.699
     - 1.212 / 1.096
     - 0.829 / 0.750
   * - base, ``hclk``
     - 0.729 / 0.659
     - 0.468 / 0.424
     - 0.318 / 0.288
   * - narrowed, ``sclk``
     - 1.900 / 1.719
     - 1.221 / 1.105
     - 0.814 / 0.737
   * - narrowed, ``hclk``
     - 0.760 / 0.687
     - 0.487 / 0.441
     - 0.326 / 0.295

The narrowed revision's beam inputs have 0.455 ns less setup slack than with
the 1.0 views (+0.635 against +1.090 ns), and still meet their budget. The
cause was not traced.

Not checked
-----------

The shift-mode models and the scan budgets were not read, nor the ``sresetn``
bound of 8 ns, which no budget group holds. The top pins stand straight out
from the block's pins, so the reading shows that every pin can be reached from
outside the block, not that the chip's own routes around the block or through
the keep-out fit. The supply straps were counted and not connected, and the
GDS was not read. The chip's own derates, crosstalk and several corners in one
session were not applied. The reference arrivals come from the flat netlist
of the views, which a chip that reads only the models does not have.
