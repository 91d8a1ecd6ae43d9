Trial late change
=================

The trial change proves the metal-only ECO stage on release 2.1. It is a
small fix in ``det_out``, kept as a patch of the frozen RTL
(``trial_rtl.patch``) and as a patch of the routed netlist written with spare
kinds alone (``trial_netlist.patch``). Neither is applied to ``rtl/`` or to a
committed netlist: the patched RTL is a copy in ``build/eco_trial/rtl``, and
the patched netlists are proved against it before the layout stage maps the
new cells onto spares.

Change
------

Once the four-entry output queue has filled, ``det_out`` holds ``advance``
low until the queue has drained to two records. A new register,
``draining``, is set by a full queue and held while the queue holds three
records or more. ``advance`` may rise only while neither holds:

.. code-block:: systemverilog

   assign drain_wait = valid[DEPTH-1] || (draining && valid[DEPTH-2]);

Without the change a sink that takes one record at a time from a full queue
can let ``advance`` rise for one cycle after each record, so ``step``, which
enables the FFT's and the CFAR's clock gates, switches on and off from one
cycle to the next. With it, a stopped pipeline restarts only once two entries
are free.

The change is a plausible late fix because it is local to one unit, reads
register outputs alone and changes the input of one register. Every record
and the order of records stay as they were, since the pipeline stops and
resumes without loss under any pattern of back-pressure. With ``det_ready``
held high the queue never holds more than one record, so the change shows
only under back-pressure, where it moves ``det_valid`` and ``det_data`` in
time and, held long enough, ``beam_ready``.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Clock
     - Next state
   * - ``u_det_out.draining`` (new)
     - 0, ``sreset_n``
     - ``sclk``, ungated
     - ``drain_wait``
   * - ``u_det_out.advance``
     - 0, ``sreset_n``
     - ``sclk``, ungated
     - ``!drain_wait`` and the release's room condition

Netlist patch
-------------

A patch holds one statement a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``net NAME``
     - a new net
   * - ``cell NAME KIND PIN=NET ...``
     - a new cell of a spare kind, with a net on every pin
   * - ``move INST/PIN NET``
     - an existing input pin taken off its net and put on ``NET``

A ``NET`` is a new net or ``@INST/PIN``, the net on an existing pin as the
release has it, before any move. The kinds are ``sdff``
(``sg13g2_sdfrbpq_1``), ``nand``, ``nor``, ``inv``, ``mux``, ``aoi``
(``sg13g2_a21oi_1``), ``oai`` (``sg13g2_o21ai_1``), ``xnor`` and ``buf``
(``sg13g2_buf_8``). A new register gives ``D``, ``Q``, ``CLK`` and
``RESET_B``, and takes ``CLK=@INST/CLK`` and ``RESET_B=@INST/RESET_B`` of
one existing register of its unit whose clock comes from a port through
buffers, with no clock gate on the way. ``SCD`` and ``SCE`` are left to the
scan stage, which threads the register into a chain.

The trial patch names registers alone, because combinational cells, port
buffers and repair buffers are named differently in the two revisions
(``det_valid`` is driven by ``output13135`` in the base and ``output25511``
in the narrowed revision). Every register keeps its name, so the one patch
applies to both. ``advance`` takes ``sclk`` through clock buffers alone, ten
in the base and nine in the narrowed revision.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``u_det_out.draining$_DFF_PP0_``
     - ``sdff``
     - ``draining``, named as synthesis names it
   * - ``drain_open_gate``
     - ``aoi``
     - ``!(draining & valid[2] | valid[3])``
   * - ``drain_wait_gate``
     - ``inv``
     - ``drain_wait``
   * - ``advance_room_gate``
     - ``inv``
     - the release's next ``advance``, inverted
   * - ``advance_next_gate``
     - ``nor``
     - the new next ``advance``, which the move puts on its ``D``

The change takes five spares: one ``sdff``, one ``aoi``, two ``inv`` and
one ``nor``, with five new nets and one moved pin.

``scripts/apply_netlist_patch.py`` adds the cells as plain instances of the
names that the patch gives, for the proofs. Until the scan stage runs, a new
register's ``SCE`` shares the scan enable of the register that gives its
clock and its ``SCD`` is its own ``Q``, so it holds its value in shift. The
script stops with a ``FAIL`` line for every unknown instance, pin, kind or
net, every moved output, every register behind a clock gate and every line
that it cannot read, and writes nothing then.

Proofs
------

``make eco-trial-synth`` synthesizes the patched copy with the release's
synthesis script and proves it equal to the patched RTL with the hints, as
``make equiv-synth`` does for the release. ``make eco-trial-equiv`` then
proves both patched routed netlists against it, register by register with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs left out, as
the sign-off's inserted entry holds them, and against the patched RTL as
``make equiv`` does.

.. list-table::
   :header-rows: 1

   * - Target
     - Compared
     - Result
   * - ``eco-trial-synth``
     - patched synthesized netlist, patched RTL
     - equal
   * - ``eco-trial-equiv-synth``
     - patched routed base and narrowed netlists, patched synthesized netlist
     - equal, both, in 6 s together
   * - ``eco-trial-equiv-rtl``
     - patched routed base and narrowed netlists, patched RTL
     - equal, both, in 2 min 31 s together
   * - ``eco-trial-equiv-synth-fails``
     - routed base with ``draining`` but the release's ``advance``, patched
       synthesized netlist
     - differs, at the ``D`` of ``u_det_out.advance$_DFF_PP0_``
   * - ``eco-trial-equiv-rtl-fails``
     - unpatched routed base, patched RTL
     - no answer within the budget
   * - ``eco-trial-netlist-fails``
     - ``tests/cases/eco_bad_netlist.patch`` on the routed base
     - stopped, every fault named

The synthesized netlist of the patched RTL holds 55,843 cells and 12,334
registers, against the release's 55,982 and 12,333, and the same 625 clock
gates for 4,639 bits. It is a fresh synthesis and serves only as the
reference of the proofs.

The proof of the unpatched netlist against the patched RTL ends without an
answer rather than with a difference. The queue fills only after the first
spectra leave the CFAR, hundreds of thousands of cycles after the reset,
so no search from the reset reaches a case in which the two designs part,
and with the release's ``advance`` no relation between the registers holds.
With the full budget of 2,400 s the search ended at 1,605 s. A decided
difference needs the registers paired, which a netlist without ``draining``
cannot be, hence the second failing case, which adds the register and
leaves ``advance`` as the release has it.

Simulation
----------

``make eco-trial-bench`` runs the testbench's twelve runs on the patched RTL in
the simulator, inside ``tests/cases/eco_bench_monitor.sv``, which counts the
records, the cycle of the last record and the cycles with a full queue.
``ECO_BENCH_RTL='$(RTL_FILES)'`` runs the release's RTL in the same way. All
twelve runs pass on both. Seven runs never fill the queue and give the same
figures on both, and in the five that fill it the same records leave at other
times:

.. list-table::
   :header-rows: 1

   * - Run
     - Records
     - Last record, release / patched (cycle)
     - Queue full, release / patched (cycles)
   * - ``backpressure``
     - 432
     - 211,325 / 211,333
     - 155,660 / 155,646
   * - ``store_full``
     - 2,772
     - 541,574 / 553,756
     - 426,301 / 426,889
   * - ``cfar_wrap``
     - 12,894
     - 47,825 / 48,362
     - 1,408 / 707
   * - ``ridge``
     - 608
     - 53,794 / 53,810
     - 18 / 11
   * - ``settings_hreset``
     - 1,300
     - 257,217 / 257,220
     - 203,327 / 203,265

``make eco-trial-bench-fails`` must see the ``bfp`` run fail on a copy of the
patched RTL that drops the overflow event.

Sign-off configurations
-----------------------

``signoff/trial/eco_base.toml`` and ``eco_narrow.toml``, with
``eco_fast_base.toml`` and ``eco_fast_narrow.toml`` at the fast grade, sign
off the layouts that the stage writes to ``build/eco_trial/VARIANT``. They
read the patched RTL through ``build/eco_trial/design.json`` (``make
eco-trial-design``) and the patched synthesized netlist, and compare the
layout with ``build/eco_trial/VARIANT/release.def``, the database that the
stage starts from, keeping its base layers, pins and outline. They carry no
goals and are not release levels.
