R23: the surviving mutants and the bin-power saturation
=======================================================

After R08 seven mutants of the sign-off's draw (16, 29, 90, 95, 98, 101 and
108) were neither caught nor proved equivalent, mutant 106 was caught only by
the extra commit bench, which counts for nothing at a release, and the
bin-power saturation (``bin_power.sv`` line 42) had no stimulus and no proof.
These runs were made on the frozen RTL of ba0002a with the testbench of
commit 45d9935, the proofs of commits ba244df and ac4b278 and the check of
commit 8f89358.

Commit race in the main testbench
---------------------------------

The commit race of ``tb/dfb_commit_tb.sv`` now also runs as the last phase of
the testbench's ``ahb`` run. Both domains are reset first, so that every
setting is at its reset value, and the phase then drives the same words,
commits and hclk phase as the extra bench. Its records go to a table of the
hops that reported bin 0 instead of the scoreboard, because no case predicts
them. The extra bench is unchanged. The frozen RTL gave the crossing at the
same attempt as the extra bench::

  commit race attempt 6: hop 75 did not take the committed set, second commit after 934 reads
  commit race attempt 7: hop 77 took the committed set, second commit after 3 reads

and a Verilator build of mutant 106's copy (``scripts/apply_mutant.py 106``)
failed the run::

  BENCH FAIL ahb: commit race attempt 7: hop 77 took the committed set, yet the second commit took 935 reads

The testbench check passed with the new phase
(``signoff run signoff/dfb.toml --only lock,design,bench,coverage --out
build/signoff/tb_check_1``), with 11.5 s of simulation for all twelve runs,
and ``make bfp-sim`` and ``make bfp-sim-fails`` still pass in the simulator.
The mutant check (``signoff run signoff/dfb.toml --only mutants -j 4 --out
build/signoff/tb_mutants_1``, 533 s) caught mutant 106 in the main bench::

  106,control,caught,test=ahb,rtl/hop_ctrl.sv:295: u_hop_ctrl.load_taken stuck at 0

The gatesim check (``signoff run signoff/dfb.toml --only gatesim -j 4 --out
build/signoff/tb_gatesim_1``, 533 s) passed all twelve runs, the new phase
among them, on ``build/synth/synth.v`` and on ``build/flow/base/final.v`` as
it stood then (written at 22:43 that day by another build), from three random
starts and from all ones::

  PASS  gatesim      24 of 24 items passed, 533 s

Search for a stimulus
---------------------

Mutants 29, 90 and 98 were each built beside the frozen RTL in one Verilator
model, their modules renamed, and every port of the two copies was compared
in every cycle through the twelve runs of the testbench as it stood before
the commit race phase, whose ``resets`` run asserts ``sresetn`` while the
pipeline holds data. No port differed in any cycle. Runs that added
``sresetn`` pulses at random times told nothing more: with pulses 8,000 to
60,000 cycles apart only three of twelve reached a pulse, and with pulses
3,000 to 12,000 cycles apart the store never filled again between them, so no
frame was processed after the first. The other four mutants were not run this
way. Four of the seven were then proved equal in units, and the other three
keep the reasons given under Survivors.

Proofs
------

The equivalence run of R08 gave no answer for the whole design, nor for
``fft256`` with mutants 95 and 101, and it compares the macros at their pins,
where mutant 16 does differ. At module level it would compare outputs such as
``peak_beam`` in every cycle, also where they differ and nothing reads them,
so no module-level run of it was made. The proofs therefore use the model
checker.

``make prove-mutants`` proves a mutant equal to the frozen RTL in a unit that
holds the mutant's block and the blocks that read what it changes. The unit
is elaborated once with the frozen modules and once with the mutant's copy,
every register starts at zero, as in the sign-off's own proofs of mutants,
and every input of the unit is free, the resets among them. Blocks that the unit leaves
out, and the delay macros, are cut into free outputs, which allows more than
the design does, so a proof in the unit holds in the design. Where a unit
compares an output only under a condition, the condition is the only one
under which the design reads that output. ``scripts/prove_mutant.py`` runs a
bounded check of four cycles with the model checker, which writes the model,
and then the unbounded proof of the same model (register correspondence,
induction and reachability) with a limit of 900 s each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Compared
     - Result
     - Time
   * - 16
     - 64-sample FFT delay, macro cut
     - delay output, and each access at the macro's pins (``A_MEN`` with
       ``A_WEN`` or ``A_REN``, address and data), both macros returning the
       same words
     - proved
     - 1 s
   * - 95
     - FFT stage 6
     - every output, ``peak_beam`` while ``peak_valid`` is high, the only
       time that the scale unit reads it
     - proved
     - 2 s
   * - 101
     - FFT stage 2 (shared, macro cut), its twiddle multiplier and stage 3
     - the twiddle's outputs but ``tag_beam``, which only stage 3 reads, and
       every output of stage 3
     - proved
     - 14 s
   * - 108
     - FFT output stage (stages, twiddles and scale unit cut) and bin power
     - every output, ``out_frame`` while ``out_first`` is high, the only time
       that the ridge unit reads it
     - proved
     - 2 s

In the bin power unit ``step`` is held high, because every register of the
FFT and the bin power loads only on a step, the FFT's through its clock gate,
so a cycle of the unit is one step of the design.

``make prove-mutants-fails`` proves each unit against a copy that carries a
change on top of the mutant, which the unit's ports show, and passes because
every proof fails::

  mutant_16_bad: FAIL after 1 s (limit 300 s)
  mutant_95_bad: FAIL after 2 s (limit 300 s)
  mutant_101_bad: FAIL after 10 s (limit 300 s)
  mutant_108_bad: FAIL after 2 s (limit 300 s)

A first attempt proved mutant 95 by property directed reachability alone in
282 s, and gave no answer for mutant 101 within 900 s, so the script uses the
reduction by register correspondence first.

The sign-off does not read these proofs. Its mutant check lists all seven as
survivors, since its own proof has about a minute and the whole design.

Survivors
---------

Mutants 29, 90 and 98 stay open. Each changes a register only in cycles in
which the design never reads it. For 90 and 98 a unit that shows this needs
the frame timing of the sequencer, which makes it too large for the proof,
and the FFT unit for 29 gave no answer.

* 29: after a reset, ``lead`` of the stage-2 twiddle multiplier counts from
  its old value until the first frame's ``in_first`` sets it. Until then every
  tag that it loads is zero, since stage 1 takes its tag only from a frame,
  and the samples that the other exponents produce leave the FFT before the
  frame's first output, as junk of a frame whose descriptor is zero. The
  unit of the whole FFT with its four delay macros cut
  (``python3 scripts/prove_mutant.py 29 --timeout 600``) passed the bounded
  check and timed out in the unbounded proof after 600 s, so it stays out of
  ``make prove-mutants``. Its bad copy fails at the first cycle.
* 90: ``best_bin`` loads whenever ``take`` is high, also while ``step`` is
  low, but every input of ``take`` is a register that loads on a step, so
  the load repeats the value that the next step stores. Only a reset between
  the two can change ``take``, and the next data frame then reloads
  ``best_bin`` at its first bin within the search window, before any read,
  since every frame reaches the ridge unit with all 256 bins. In the ridge
  unit alone, with free indices, a frame can end with no bin in the window,
  so that unit is not equivalent.
* 98: the extra write of a last-bin register at ``in_first`` needs the
  CFAR's position counter at a value other than 0 there. Frames are exactly
  256 steps long, so this holds only at the first frame after a reset. The
  spectrum read during that frame carries the reset descriptor, whose data
  bit is clear, so it gives no record, and the frame itself rewrites every
  last-bin register before the next spectrum reads them. In the CFAR alone,
  with ``in_first`` free, the write is seen.

Bin-power saturation
--------------------

No stimulus was built and the saturation was not proved unreachable, so the
row ``bin_power_saturation`` stays in ``signoff/pending`` with a new reason.
What was shown is a reduction. ``make bin-power-reach``
(``model/bin_power_reach.py``) checks with the model's arithmetic and
coefficient tables that

* the window never gives -32,768 (lowest output -32,766),
* the -j factor never gives -32,768 in the imaginary part (lowest -32,767),
* a scaled butterfly gives -32,768 only from -32,768 + -32,768, so only the
  sum output of a block without -j, with both inputs at -32,768 in both
  parts, and
* no twiddle multiplier with an exponent other than 0 gives -32,768 in both
  parts (126 exponents, smallest margin 65,537 LSB of the products).

The check ends with::

  REDUCTION HOLDS: a bin of -32768 in both parts needs a stage that does not scale, whose sum is -32768 or less in both parts of one output

Tracing such a bin back from stage 8, every stage that scales needs two
inputs at -32,768 in both parts, so the last stage of the frame that does not
scale must form a butterfly sum of -32,768 or less in both parts of one
output. A frame that scales every stage, such as a beam's first frame after
the sclk reset, never saturates the bin power. With ``--coef-width 18`` the
window reaches -32,768 at position 128 and the script fails, which
``make bin-power-reach-fails`` requires::

  window: lowest output -32768
  REDUCTION FAILS: the window can give -32768

The specification's program bounds such a sum for stage 8 alone, at 45,110
against the 46,341 that both parts need. The same kind of bound for stages 1
to 7 was not computed, and a saturation at stage 6, which the ``bfp`` case
reaches, makes the later sums no longer linear in the samples, so no bound
covers it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R08, ``verif_mutants2``)
     - After (``tb_mutants_1``)
   * - Mutants caught over all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants caught in control logic
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - Control mutants caught by the main testbench alone
     - 14 of 20 (70%)
     - 15 of 20 (75%)
   * - Survivors proved equal in a unit
     - none
     - 16, 95, 101, 108
   * - Survivors open
     - 16, 29, 90, 95, 98, 101, 108
     - 29, 90, 98 (and 16, 95, 101, 108 for the sign-off)
   * - Simulation time of the twelve runs (s)
     - 12.3 (R10's ``verif_check``)
     - 11.5 (``tb_check_1``)
   * - Coverage of lines and branches (%)
     - 100.0 and 99.9 (R10's ``verif_check``)
     - 100.0 and 99.9 (``tb_check_1``)
   * - Gate-level runs passed
     - 24 of 24 (R10's ``verif_gatesim``)
     - 24 of 24 (``tb_gatesim_1``)

Still open: mutants 29, 90 and 98, which no stimulus and no proof settled,
the sign-off's own count of the four proved mutants as survivors, and the
bin-power saturation beyond the reduction.
