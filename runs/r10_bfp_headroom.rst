R10: headroom of the block floating point rule
==============================================

No stimulus tried so far had saturated the FFT or the bin power, so the
overflow status path and the bin-power saturation were listed as open. These
runs bound how far a stage's peak can grow from one frame of a beam to the
next, against the one bit of headroom that the scale rule leaves, and turn the
bound into a stimulus. The derivation is in the specification (Block floating
point rule). All runs used ``model/bfp_bound.py`` and ``model/gen_cases.py``
as committed in f4135d8, SciPy 1.17.1 (HiGHS) and COEF_WIDTH 14, one process
each.

``python3 model/bfp_bound.py`` solves one linear program for every output of
stages 1 to 6, with every part of every earlier sum of the older window below
2^14::

  stage  output  largest part  growth  saturates
      1     188         17990   1.098  no
      2      78         19173   1.170  no
      3     197         25019   1.527  no
      4     198         26969   1.646  no
      5      28         32463   1.981  no
      6      30         35331   2.156  yes

Stage 6 took about 6 minutes. Stages 7 and 8, whose programs have 520
variables and up to 8,192 rows, were not run, since stage 6 already settles
the question. ``python3 model/bfp_bound.py --power`` bounds the stage-8 sum
towards -(1 + j) with the older stage-8 peak alone (25 minutes)::

  stage 8, older stage 8 peak below 16384: sum towards -(1 + j) at most 45110 (output 2), bin power saturation needs 46341

``python3 model/gen_cases.py bfp`` then put the solution for stage 6
output 96, with the older sums below 16,000 (33,957), into beam 15 of the
``bfp`` case::

  bfp        hops   75  processed  12  records   417  per hop 29..39  overflow 1  every hop 1

In the model, hop 63 scales every stage of beam 15 and hop 64 only stages 7
and 8, and only hop 64 overflows. The records of the other beams are the same
as before.

The testbench's ``bfp`` run passed in Verilator (``signoff run --only
lock,design,bench,coverage``, ``build/signoff/verif_check``) and in the
simulator (``make bfp-sim``, 5 s)::

  STATUS.fft_overflow set by the case, kept by other writes and cleared by a written one
  417 records taken, 0 cut by sclk resets, 75 hops, STATUS 0000000b

The sign-off's gatesim check (``build/signoff/verif_gatesim``, 706 s, 4 jobs)
passed every run, ``bfp`` among them, on the synthesized and the final
netlist from three random starts and from all ones.

``make bfp-sim-fails`` runs the same case on a copy of the RTL in which
``u_status_sync`` never sees the event, and passes because the run fails::

  BENCH FAIL bfp: STATUS.fft_overflow 0 at the end, expected 1 (at 442263.717 ns, sclk cycle 54346)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R07)
     - After
   * - ``bfp`` case records, overflow bit
     - 461, 0
     - 417, 1
   * - RTL branches that no run reaches
     - 2 (``ahb_regs.sv`` line 150, ``bin_power.sv`` line 42)
     - 1 (``bin_power.sv`` line 42)
   * - Coverage of lines and branches (%)
     - 99.9 and 99.8
     - 100.0 and 99.9

The programs leave out rounding, which the case's limit of 16,000 covers for
stage 6. Their figures hold only when no earlier stage scales in the newer
frame. The bin-power saturation was not reached, and a scaled stage 8 fed by
two stage-7 outputs of -32,768 in both parts was not bounded.
