R41: crossing testbench on release 2.1's handshakes and on the mend
===================================================================

``tb/dfb_crossing_tb.sv`` was run with the simulator on release 2.1's RTL
(commit 9c486eb, whose ``cfg_sync`` and ``status_sync`` equal those of
e3af599) and on the mended handshakes of commit 194495a. The commands::

  make crossing-sim-fails      # the RTL with tests/cases/unmended_crossings.patch applied
  make crossing-sim            # the mended RTL
  make crossing-sim-netlist    # the mended base's routed netlist (1112727's layout)

Every run stopped at its first fault on release 2.1's handshakes, at sclk
8.138 ns:

.. code-block:: text

   BENCH FAIL commit_after_busy: try 0 (hclk 0.00 of sclk): hop 68 ran with ALPHA 1dc, written after the commit that followed commit_busy 0
   BENCH FAIL sreset_open_transfer: open try 0 (reset 0 hclk cycles and 10.0 ns after the commit, 51.5 ns long): a hop after the sclk reset ran with ALPHA 0c0, not the current ALPHA 2a0
   BENCH FAIL sreset_status: try 22: STATUS 00000009, sclk_reset clear after an sclk reset of 2.0 ns taken 64.3 ns before fft_overflow shows

On the mend all three runs passed on the RTL (about 10 s together) and on
the routed base netlist (1 min 45 s). Under Verilator, as the sign-off builds
benches, the runs took 0.7 to 4.6 s each at 8.138 and 7.398 ns.

A copy of the bench that logs every try and goes on after a fault was run
on release 2.1's handshakes at 12 hclk start offsets and both periods. It
gave these counts of failing tries (none on the mend):

.. list-table::
   :header-rows: 1

   * - Run
     - 8.138 ns
     - 7.398 ns
   * - ``commit_after_busy``
     - 12 to 14 of 24
     - 7 of 24
   * - ``sreset_open_transfer``, transfer in flight
     - 6 of 21 (resets 0 to 1 hclk cycle after the commit)
     - 6 of 21
   * - ``sreset_open_transfer``, transfer behind a backlog
     - 6 of 6
     - 6 of 6
   * - ``sreset_status``
     - 3 to 6 of 64
     - 12 to 15 of 64

What the runs leave out:

* ``sreset_status`` fails in few tries at 8.138 ns, the first at try 22, so
  a fault with a narrower window could pass. About 40% of its resets come
  before the overflow event, where the fault cannot show.
* In the committed run the backlog case is not reached on release 2.1's
  handshakes, because the in-flight case fails first. It failed on its own in
  the logging copy.
* Only ALPHA tells the settings sets apart, so a crossing that damaged other
  fields and kept ALPHA would pass.
* A lost ``fft_overflow`` across an sclk reset is not checked, since the
  interface allows it.
* With Verilator's random register starts (seeds 3, 7 and 11) eight of nine
  runs passed; ``commit_after_busy`` with seed 3 stopped on the RTL assertion
  ``flight_underflow`` of ``hop_ctrl`` at 34 us and passed with assertions
  off. A copy of the main testbench with its resets asserted at 1 ns failed
  ``workload``, ``bfp`` and ``settings`` under seed 7 on release 2.1's RTL as
  on the mend. A probe traced both to the simulation of the resets: when
  ``u_reset_sync.released`` starts at 0, the internal sclk reset never falls,
  and Verilator acts on an asynchronous reset only at its edge, so the
  registers behind the closed FFT and CFAR clock gates keep their random
  starts (``fft_scale.seen``, the valid bits of ``fft256``, the CFAR frame and
  done registers). Over 40 seeds every failure had that start, and with the
  reset synchronizer bypassed for the first 1.2 ns through ``test_mode`` all
  runs passed. A level reset clears these registers in silicon, and the
  sign-off's gate simulation clears them by a pulse at time zero, so the
  benches are run from zero starts, as the sign-off runs them.
