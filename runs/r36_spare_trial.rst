R36: spares in release 2.0's routed base, logic and timing checks
================================================================

One spare of every kind was put into a copy of release 2.0's routed base
(``build/flow/base/final.odb`` of the working build, whose ``final.def``
equals R34's by sha256) before any layout with spares was built, to see
whether the sign-off takes registers and gates that the frozen RTL lacks.
``scripts/spare_trial.tcl`` (run since by ``make spare-trial``), at commit
eda5041 with the script as 15d16be commits it, took out fill cells near
the core's centre and placed, FIRM and under ``dont_touch``, one
``sg13g2_sdfrbpq_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1``,
``a21oi_1``, ``o21ai_1``, ``xnor2_1``, ``buf_8`` and ``antennanp``, with
every input, the register's clock, reset and scan pins included, on one
``sg13g2_tielo`` and every output open. The tie net was routed incrementally
with no violation, and the diode was left unconnected.

The sign-off then ran the logic and timing checks on it, with the
configuration ``signoff/trial/spares.toml`` (``signoff/dfb.toml`` less the
frozen check, the rebuilt feed points and the goals)::

  signoff run signoff/trial/spares.toml --only equiv,rtl,structure,clocks,constrained,slack -j 6

.. code-block:: none

   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 25 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  constrained  19 of 19 items passed, 191 s
   PASS  rtl          7 of 7 items passed, 307 s
   SIGNOFF PARTIAL dfb-spare-trial (not signed off): 6 passed

``points.txt`` of ``equiv`` is empty. That of ``rtl`` lists the 533
registers of ``u_bin_power``'s and ``u_cfar``'s products that rest on random
cycles, the same note as release 2.0's. Neither names a spare, and no check
reported the register with a tied clock as unclocked or unconstrained. The
spares therefore stay in the layout alone, with no entry in the
configurations and no spare module in the RTL, and the RTL stays at its
freeze.

Not run here: the crossing, layout, deck and power checks. The first
layouts with spares (R37) showed one more fault, which this trial's single
tie net could not: the flow named each new tie net after its cell, and the
netlist reader of the structure, crossing and frozen checks refused the
clash. The tie nets now carry a suffix of their own.
