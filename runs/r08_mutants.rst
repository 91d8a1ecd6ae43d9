R08: surviving mutants
======================

The mutant check of the sign-off passed after R07 with 28 of 30 mutants
caught over all modules and 14 of 20 in control logic, the second bar (70%)
met exactly. Its eight survivors had been judged equivalent only by
reasoning. The check was run again on commit aabb468 with 4 jobs
(``signoff run signoff/dfb.toml --only mutants -j 4 --out
build/signoff/verif_mutants``, 626 s) and left the same eight::

  survivor 16 (all): rtl/sram_sp_64x64.sv:11: u_fft.u_stage_2.g_delay_sram.u_delay.enable stuck at 1 at pin A_MEN of u_fft.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.u_macro
  survivor 29 (all): rtl/fft_twiddle.sv:30: u_fft.u_twiddle_2.lead is never reset
  survivor 90 (control): rtl/ridge.sv:170: u_bin_power.step stuck at 1 as the condition of 'if (step) begin', in the logic of u_ridge.best_bin
  survivor 95 (control): rtl/fft_butterfly.sv:200: 'position_next == 8'd0' stuck at 1, in the logic of u_fft.u_stage_6.done_beam
  survivor 98 (control): rtl/cfar.sv:224: '!in_first' stuck at 1 in 'in_frame.data && !in_first', in the logic of u_cfar.last_bins
  survivor 101 (control): rtl/fft_twiddle.sv:42: 'lead_next == 8'd3' inverted, in the logic of u_fft.u_twiddle_2.tag_beam
  survivor 106 (control): rtl/hop_ctrl.sv:295: u_hop_ctrl.load_taken stuck at 0
  survivor 108 (control): rtl/bin_power.sv:59: u_bin_power.first_1 inverted as the condition of 'out_frame <= in_frame;', in the logic of u_bin_power.out_frame

``scripts/apply_mutant.py`` writes each of them as an edit of a copy of the
RTL, limited to the instance that the check names.

Mutant 106
----------

Mutant 106 is not equivalent. With ``load_taken`` stuck at 0 the request
stays open in the cycle after a grant. When a hop is pushed in that cycle
and the other set is free, the mutant loads the same settings into the other
set as well and makes it the newest. The pushed hop holds the first set, the
next hops take the second, and a later commit then waits until the pushed
hop has left the CFAR instead of loading the free set at once. No run of the
testbench put a grant exactly one cycle before a push.

``tb/dfb_commit_tb.sv`` now does so from the ports. While the pipeline is
idle it commits settings that clear the notch and ends the hop 0 to 13
cycles later, at a fixed phase of hclk against sclk. The hop reports bin 0 of
its constant input only when it took the committed set. The frozen RTL (``make commit-race-sim``)::

  attempt 6: hop 75 did not take the committed set, second commit after 935 reads
  attempt 7: hop 77 took the committed set, second commit after 3 reads

and the mutant's copy (``make commit-race-sim-fails``)::

  BENCH FAIL commit_race: attempt 7: hop 77 took the committed set, yet the second commit took 935 reads

The bench reads only ports, so that it also runs on the mutant check's flat
netlist. It is listed as ``[[extra_bench]]`` in ``signoff/dfb.toml``, since
the testbench already has the twelve runs that the sign-off allows. The
mutant check on commit 24e4399 (``build/signoff/verif_mutants2``, 602 s)
caught it there::

  106,control,caught,dfb_commit_tb.test=commit_race,rtl/hop_ctrl.sv:295: u_hop_ctrl.load_taken stuck at 0

Equivalence runs
----------------

``make equiv-mutant MUTANT=N`` synthesizes the mutant's copy with
``tools/synth.tcl`` and compares the netlist with the reference of the
frozen RTL after both resets, with scan and test mode held off.
``make equiv-mutants-fails`` runs the same on a copy whose identifier word
differs, and passes because the equivalence run finds ``ahb_hrdata[8]``
unequal.

The unchanged copy is proved in 37 s, so the run can decide the design as a
whole. For the survivors it found a difference only for mutant 16, and did
not decide the others within the budget. The runs
used 2 threads and ``EQUIV_MUTANT_WALL_S=900``, except those of mutant 108
and of the unchanged copy, which used 4 threads and 1200 s. The tool's own
verdict lines are kept in ``tools/mutant_equivalence.txt``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Tool time (s)
   * - unchanged
     - proved equivalent
     - 37
   * - ``id_word``
     - not equivalent at ``ahb_hrdata[8]``
     - 232
   * - 16
     - not equivalent at the stage-2 delay macro, in the first cycle
     - 326
   * - 29, 90, 95, 98, 101
     - no answer
     - 817 to 871
   * - 108
     - no answer
     - 1,008

Mutants 95 and 101 change only ``fft256``, and their effect ends inside it,
so both were also compared at that module (``EQUIV_MUTANT_UNIT=fft256
EQUIV_MUTANT_PARAMETERS=COEF_WIDTH=14``, 2 threads, 900 s), where an
unchanged copy is proved in 22 s. They gave no answer after 837 s each, and
again after 846 and 849 s with ``EQUIV_MUTANT_UNSET`` set as the tool
suggested for the registers that the reset leaves unset. A run of the
synthesized unchanged ``fft256`` against mutant 95's netlist found that its
``done_beam`` registers differ while no port showed it, and gave no answer
within 600 s.

Mutant 16 holds the macro's ``A_MEN`` high from the sclk reset to the FFT's
first clock, where the frozen RTL holds it low. Read and write are low then,
and the kit's model accesses the macro only with one of them high, so no
port shows the difference and no test can catch it. The equivalence run
compares the macro at its pins and reports the difference.

The other six change a register in cycles in which nothing reads it:

* 29: ``lead`` of the stage-2 twiddle multiplier counts from any value after
  a reset until the first frame loads it, and until then every tag that it
  loads is zero.
* 90: ``best_bin`` loads while ``step`` is low, but every input of the peak
  search is held then, so the load repeats the value that the next step
  stores.
* 95: ``done_beam`` of stage 6 is read only in the tick after the frame's
  last sample, when it holds the same tag as in the frozen RTL.
* 98: on a frame's first sample the CFAR's position counter is 0, so no
  last-bin register is addressed.
* 101: stage 3 takes the tag of the stage-2 twiddle multiplier two ticks
  after the tick that the mutant skips, when both hold stage 2's tag of the
  same frame.
* 108: ``out_frame`` of the bin power changes one step before the frozen
  RTL's, and the ridge unit reads it only with the first sample.

These six and mutant 16 stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``verif_mutants``)
     - After (``verif_mutants2``)
   * - Mutants caught over all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants caught in control logic
     - 14 of 20 (70%)
     - 15 of 20 (75%), 14 by the testbench alone
   * - Survivors
     - 16, 29, 90, 95, 98, 101, 106, 108
     - 16, 29, 90, 95, 98, 101, 108
