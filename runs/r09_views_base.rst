R09: views of the routed base
=============================

``make views THREADS=4`` at commit cae71e7 on the routed base of the fixed
outline (``build/flow/base/final.odb``, sha256 6f3b7631...). A rebuild of the
base stages at four threads, made at 11:55 for another target, gave that
database again bit for bit, so the GDS streamed at 10:08 belongs to it. The
shared working tree held uncommitted edits of the grid settings, which the
views do not read. The four sessions took 2 to 3.5 minutes together on the
shared machine, and a second ``make views`` with nothing changed took 12 s,
most of it hashing. ``make check-views-fails`` was run after it. The pin check
(``scripts/check_pins.tcl``) and the drop analysis (``flow/report_ir.tcl``)
were run by hand on the same database, with their outputs in
``build/views_work/base``, so that nothing in the base's folder was written.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``dfb.gds``
     - 108,682,462
   * - ``dfb.lef``
     - 93,265
   * - ``dfb.v``
     - 17,089,031
   * - ``dfb_slow.spef``, ``dfb_typ.spef``, ``dfb_fast.spef``
     - 116,318,854, 116,318,820, 116,318,822
   * - ``dfb_func_slow.lib``, ``_typ``, ``_fast``
     - 610,385, 608,623, 607,622
   * - ``dfb_shift_slow.lib``, ``_typ``, ``_fast``
     - 348,113, 345,789, 345,526
   * - ``dfb_func.sdc``, ``dfb_shift.sdc``
     - 72,923, 21,520

The three SPEF files hold 78,990 nets and 608.2 pF of wire. They differ only
in the last digit of a few thousand values, because the kit has one set of
extraction rules. The check passed::

  check_views: the views of dfb in build/flow/base/views are complete and agree:
  225 ports, die 2560.800 by 1829.520 um, corners slow typ fast, modes func shift

and rejected the bad copy for each of its faults::

  FAIL dfb.lef is 2570.800 by 1829.520 um, the DEF's die 2560.800 by 1829.520 um
  FAIL ping_index[3] is not a pin of dfb.lef
  FAIL dfb_func_typ.lib is at 1.08 V and 125 C, not the typ corner's 1.2 V and 25 C
  FAIL dfb_func_fast.lib has no pin det_ready
  FAIL dfb_shift.sdc sources another file at line 1: source /opt/signoff/sdc.tcl

All six models and the abstract were read back by the layout tool without an
error. It warned that the nine constant outputs have no timing arcs.

Timing
------

Each corner's session times both modes on its own SPEF, read back from the
file, with constraints that lack the ``sg13g2_buf_4`` drivers. The flow's
report after routing (``reports/route.summary``) has the drivers and times
the slow and fast corners in one session.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS, flow (ns)
     - Setup WNS, views (ns)
     - Hold WNS, flow (ns)
     - Hold WNS, views (ns)
   * - func, slow
     - +0.464
     - +0.464
     - +0.226
     - +0.226
   * - func, typical
     - not timed
     - +2.140
     - not timed
     - +0.154
   * - func, fast
     - +2.677
     - +2.688
     - +0.092
     - +0.092
   * - shift, slow
     - +2.621
     - +2.711
     - +0.226
     - +0.199
   * - shift, typical
     - not timed
     - +4.697
     - not timed
     - +0.124
   * - shift, fast
     - +5.788
     - +5.821
     - +0.092
     - +0.065

TNS is 0 in every scene. The functional mode agrees to the picosecond at the
slow corner. In shift the drivers are missing from the scan inputs, so their
paths are faster: the worst shift hold at the fast corner is ``scan_in[4]``
into the first register of chain 4::

  u_fft.u_stage_1.g_delay_sram.u_delay.capture[32]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    0.76    0.83    0.07 (MET)

The worst functional setup path is still the corner-turn read capture::

  u_corner_turn.capture[78]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.26    8.80    0.46 (MET)

The functional models give minimum periods of 7.674, 4.924 and 3.318 ns for
``sclk`` and 6.507, 4.227 and 2.919 ns for ``hclk`` at the slow, typical and
fast corners. At the slow corner 7.674 ns is the 8.138 ns period less the
0.464 ns of slack.

Drop and pins
-------------

The drop analysis at 1.08 V with the placer's estimate of 183 mW gave the
figures of ``doc/layout.rst`` again:

.. list-table::
   :header-rows: 1

   * - Net
     - Fed along the straps
     - Fed at the strap ends
   * - VDD
     - 12.0 mV (1.11%)
     - 26.2 mV (2.42%)
   * - VSS
     - 10.5 mV (0.97%)
     - 24.4 mV (2.26%)

The worst case, ``VDD`` fed at the strap ends alone, reads::

  Net              : VDD
  Total power      : 1.83e-01 W
  Worstcase IR drop: 2.62e-02 V
  Percentage drop  : 2.42 %

The pin check passed, with 34 pins on the west edge, 164 on the south, 9 on
the east and 18 on the north, and north and south pins west of 1,997.42 um::

  east edge: 9 pins
    ping_index[0]        Metal3   x  2560.440 y   299.880
    ...
    ping_start           Metal3   x  2560.440 y   380.100

The scan chains traced on ``dfb.v`` (``scripts/scan_chains.py``) hold 1,665
or 1,666 registers each on ``sclk`` and 675 on ``hclk``, 12,333 in all.

Faults met and mended
---------------------

The first slow session read the SPEF before it defined the shift scene. The
new scene then had no wires, and shift hold read -0.518 ns at the corner-turn
SRAMs' data inputs, against +0.61 ns on the same path with wires. The scenes
are now defined before ``read_spef``.

The first whole build failed its own check: the fast models carried a
nominal temperature of -55 C, the SRAMs' corner, where the cells' is -40 C.
The models now take the operating conditions and nominal values of the
corner's cell library.

The keys of the corner sessions were made by a pattern rule alone, so make
deleted them as intermediate files after the build and every later run would
have redone the views. They are now named targets of a static pattern rule.

Not checked
-----------

No chip has read the views yet. The obstructions that cover the pins'
Metal2 and Metal3 and the overlap footprint have not met a chip router or
placer. The GDS is copied as ``make gds`` left it and is not compared with the
database. The narrowed revision had no GDS yet, so ``make views VARIANT=narrow`` was
not run and its pin column in ``doc/integration.rst`` is empty. The two view
scripts were run by hand on a copy of its database of 12:01 (sha256
ba9a2e3b..., 2,286.72 by 1,829.52 um), which its own flow was still changing.
Those views passed the check but for the missing GDS, and their pins kept the
base's heights on the east edge at x 2,286.360 um. The sign-off command was
not run on the views.
