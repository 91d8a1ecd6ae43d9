R48: an undriven ahb_hresp in the four-state run
================================================

With the line ``assign hresp = 1'b0;`` removed from ``rtl/ahb_regs.sv``,
``hresp`` has no driver and ``ahb_hresp`` of ``dfb`` has none either. The
main testbench checks ``ahb_hresp`` against OKAY (0) in every hclk cycle
after power-up, but the sign-off runs it in a two-state simulator, which
reads the undriven output as 0, so the fault passed every target of ``make
ci`` at a5aff6c.

The four-state run (``tb/dfb_xprop_tb.sv``) starts from X, releases both
resets and fails any X or Z on its watched outputs, ``ahb_hresp`` among them.
It ran only in ``make signoff``. From commit 6b00e05 ``make ci`` runs it, its
existing failing case and a new one::

  make four-state                # the RTL as it stands
  make four-state-fails          # output FIFO without reset (tests/cases/no_det_out_reset.sed)
  make four-state-hresp-fails    # hresp's driver removed (tests/cases/no_hresp.sed)

Results on 6b00e05, the simulator at seed 1:

.. list-table::
   :header-rows: 1

   * - Target
     - RTL
     - Result
   * - ``four-state``
     - as committed
     - ``FOUR-STATE PASS``, 3,000 sclk cycles watched
   * - ``four-state-fails``
     - ``u_det_out`` without reset
     - fails, 3,000 samples X or Z (``det_valid``)
   * - ``four-state-hresp-fails``
     - ``hresp`` undriven
     - fails, 1,223 samples X or Z; the 20 that the run prints are all
       ``ahb_hresp`` X, from the hclk edge at 173.217 ns, and the RTL as
       committed gives none

The three targets took 4 s together. No layout was run: the RTL and the
layouts are those of release 2.3.
