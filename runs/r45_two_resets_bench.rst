R45: two sclk resets close together, on release 2.2's handshake and on the mend
=================================================================================

Two ``sresetn`` pulses 43 to 90 ns apart broke release 2.2's settings
handshake. The second reset set the sclk side's closing flag again just after
the hclk side had sampled the first one low, so the echo fell for one hclk
cycle. The sclk side took that drop for the end of its closing and granted
while the hclk side, seeing the flag again, copied the registers into the
snapshot. The snapshot was loaded 2 to 12 ns after it changed, on a path that
only the crossings' 8 ns bound limits, and the copy taken when the hclk side
saw the last reset end was never loaded. An echo of a level that the sclk
side drops and that a reset raises again cannot tell a stale answer from a
new one.

The mend (commit 1511f66) takes ``sresetn`` into the hclk domain through a
``reset_sync`` of its own (``u_sreset_hclk_sync``), whose output clears
``written`` and ``open`` of ``cfg_sync`` at once on every sclk reset. The
hclk side takes the snapshot when it sees the reset end, and the sclk side
grants only after ``open``, which follows ``written`` one hclk cycle later,
has passed its synchronizer (``doc/specification.rst``, Clocks, resets and
crossings).

The test
--------

``+test=sreset_twice`` of ``tb/dfb_crossing_tb.sv`` runs 48 tries, each from
settings committed and loaded with no hop waiting. ALPHA is written with a new
value in every hclk cycle until the first load after the second pulse. The
first pulse is 2 to 30 ns long, the second 1 to 12 ns, 40 to 98.75 ns apart in
steps of 1.25 ns, with the hclk phase drifting from try to try. A probe bound
into ``cfg_sync`` (``tb/dfb_cfg_sync_probe.sv``) reports ``load_data``,
``load_request`` and ``load_grant``. A try fails when a load comes less than
two sclk periods after ``load_data`` changed, when the first load after the
last rise of ``sresetn`` carries an ALPHA that the register had lost before
that rise, or when 64 hops fed afterwards without a commit give no record
from hop 63. The commands::

  make crossing-sim            # the four runs at 8.138 ns, sreset_twice again at 7.398 ns
  make crossing-sim-fails      # release 2.1's handshakes, then release 2.2's settings handshake

On release 2.2's handshake (``tests/cases/closing_handshake.patch``) the run
stops at its first fault:

.. code-block:: text

   BENCH FAIL sreset_twice: try 7 (hclk at 0.51 of sclk, resets of 15.7 and 7.9 ns, 48.8 ns apart): load_data changed at 572143.217 ns and was loaded 11.080 ns later, at 572154.297 ns
   BENCH FAIL sreset_twice: try 11 (hclk at 0.23 of sclk, resets of 23.5 and 2.1 ns, 53.8 ns apart): load_data changed at 826283.217 ns and was loaded 3.102 ns later, at 826286.319 ns

The first line is at 8.138 ns, the second at 7.398 ns. A copy of the bench that
goes on after a fault counted 12 of 48 faulty tries at 8.138 ns and 10 of 48
at 7.398 ns, with loads 2.8 to 12.2 ns after the change. On release 2.1's
handshakes the run fails try 0 on the ALPHA check (ALPHA 142, lost 10.8 ns
before ``sresetn`` rose), and the other three runs fail as in R41.

On the mend all 48 tries pass at both periods. The closest load came 44.7 ns
(8.138 ns) and 42.2 ns (7.398 ns) after a change of the snapshot, and every
first load carried the ALPHA written two hclk cycles after ``sresetn`` rose,
85.8 to 110.1 ns after the rise. The four runs together take about 11 s.

Other changes to the bench
--------------------------

``sreset_status`` failed on the mend at try 24 (``STATUS 0000000a after a
write of 3``). Each try waited for ``sclk_reset`` after its long reset, but
the bit was still set by the try before, so the wait ended at once, and the
write-one-to-clear could land before the new reset's event, which the mend
now lets arrive after ``beam_ready``. The bench now clears the bit before the
long reset (commit 379a671), and the run passes on the mend and still fails on
release 2.1's handshakes.

``status_sync`` was read for the same cause. A second sclk reset during its
closing can find the ``cleared`` answer still high from the first, and the
sclk side can then send early. No request has been sent since that answer
was raised, because the sclk side sends only after seeing it fall, so the
hclk side still sees the request and its acknowledge low and delivers the
next request. No change was made there, and no run shows this case.

What the run leaves out
-----------------------

* ``sreset_twice`` watches ``cfg_sync``'s ports inside the design, which the
  flat netlists lack. It runs on the RTL alone (``make crossing-sim``, and
  ``make ci``), not in ``crossing-sim-netlist`` nor as an extra bench of the
  sign-off, whose mutant check builds the benches on a flat netlist.
* The simulator loads whole values, so a mixed load is inferred from the
  timing of the snapshot against the load edge, not seen.
* The bench instantiates ``dfb`` at its default coefficient width of 14. A
  copy at width 18 gave the same failures on release 2.2 and passed on the
  mend.
* A pulse too short to reset a flip-flop is not modelled.
