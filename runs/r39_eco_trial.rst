R39: metal-only ECO trial on release 2.1
========================================

The trial change of ``tests/eco/`` (``det_out`` holds ``advance`` low until
a full queue has drained to two records: one new register and four gates)
was made in metal alone on the routed databases of both revisions of
release 2.1, R38's own layouts (``final.def`` sha256 b03874ee... and
d64fb9c6...), copied from R38's build into a working build of the same
code. The commands, in order::

  make eco-trial-synth            # the patched RTL synthesized and proved equal to it
  make eco-trial-equiv            # the netlist patch as plain cells, proved against both
  make metal-eco                  # the stage on both revisions
  make scan-sim SCAN_NETLIST=build/eco_trial/VARIANT/final.v SIM_DIR=build/eco_trial/sim_VARIANT
  signoff run signoff/trial/eco_VARIANT.toml --only logic,layout,timing,decks -j 7
  signoff run signoff/trial/eco_fast_VARIANT.toml --only logic,layout,timing,decks -j 7

Synthesis of the patched RTL gave 55,843 cells by its own count (55,834 by
the sign-off's) and 12,334 registers, with
the release's 625 clock gates, and was proved equal to the patched RTL
(exit 0). The patched routed netlists of both revisions were proved equal to
it register by register with scan held off, and to the patched RTL (exit 0
each). ``make eco-trial-equiv-synth-fails`` found a netlist with the new
register but the old ``advance`` input unequal, at exactly
``u_det_out.advance$_DFF_PP0_``.

Mapping and stage
-----------------

``scripts/eco_map.py`` chose one spare for each new cell for both revisions,
the distance being from the centre of the cell's existing pins:

.. list-table::
   :header-rows: 1

   * - New cell
     - Kind
     - Spare
     - Base (um)
     - Narrowed (um)
   * - ``u_det_out.draining$_DFF_PP0_``
     - register
     - ``spare_g052_sdff0``
     - 64.3
     - 116.0
   * - ``drain_open_gate``
     - AND-OR-invert
     - ``spare_g010_aoi0``
     - 50.6
     - 68.3
   * - ``drain_wait_gate``
     - inverter
     - ``spare_g025_inv1``
     - 130.0
     - 122.0
   * - ``advance_room_gate``
     - inverter
     - ``spare_g052_inv0``
     - 73.4
     - 125.2
   * - ``advance_next_gate``
     - NOR
     - ``spare_g052_nor0``
     - 71.5
     - 123.2

In each revision the stage took those five spares off their ties, rerouted
17 nets and needed no spare diode. The new register took its clock from
``clknet_leaf_109_sclk`` (base) and ``clknet_leaf_135_sclk`` (narrowed), leaves
of the ungated ``sclk`` tree with room for a ninth load, and its reset from a
net of the ``u_det_out`` reset tree. It joined chain 1 of the base between
``u_hop_ctrl.users[7]`` and ``u_hop_ctrl.newest_late`` (1,666 registers, one
more), and chain 2 of the narrowed revision between
``u_bin_power.square_q[20]`` and ``u_reset_sync.meta`` (1,667). ``make
scan-sim`` on both changed netlists traced 12,334 scan registers on eight
complete chains and shifted them through (SCAN PASS, 8,410 and 8,415 shift
cycles).

The first runs of the stage showed two faults that the sign-off found
(electrical fanout 9 of 8 on a scan enable net, and a clock slew of 312 ps
at the new register, whose named leaf stood 139 um away and already held eight
loads), and one in the narrowed revision, where the register would have been
put ahead of a synchronizer's second stage. The stage now takes clock, reset
and scan enable from the nearest net of the same tree with room, passes over
a register whose scan input is its data, and stops on any net over the
fanout limit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, standard
     - Base, fast
     - Narrowed, standard
     - Narrowed, fast
   * - verdict
     - SIGNOFF PARTIAL, 23 passed
     - SIGNOFF PARTIAL, 23 passed
     - SIGNOFF PARTIAL, 23 passed
     - SIGNOFF PARTIAL, 23 passed
   * - frozen ``base_layers``, ``pins``, ``outline``
     - 0, 0, 0 changes
     - same
     - 0, 0, 0 changes
     - same
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 17
     - same
     - 0, 0, 0, 0; 17
     - same
   * - setup slack, slow corner (ns)
     - +0.808
     - +0.068
     - +0.899
     - +0.159
   * - hold slack, fast corner (ns)
     - +0.098
     - +0.098
     - +0.095
     - +0.095
   * - DRC, LVS, antenna
     - 0 markers, clean, 0 nets
     - same
     - 0 markers, clean, 0 nets
     - same

In each revision ``equiv`` proved all 100 outputs and 12,336 registers
equal to the patched RTL's synthesized netlist, and ``rtl`` matched the
patched RTL with 531 of 39,388 compare points resting on 20,000 random
cycles, the ``u_bin_power`` squares of the release's note among them. The
worst setup and hold slack equal the release's to within 0.1 ps at each
revision and grade (R38), since the new logic lies off the worst paths. The
bench, coverage, mutants and gate-level simulation were not run, because
the bench is the release's, so every verdict is SIGNOFF PARTIAL.

Stops
-----

``make metal-eco-fails`` passed on the base: the mapping stopped with a
reach of 1 um (``eco_map: STOP no free sdff spare within 1 um``), and the
stage stopped on a floating net of about 3 mm with the antenna ratios cut to
a hundredth and no diode allowed (``metal_eco: STOP antenna faults left
on``), writing nothing and leaving ``final.odb``'s sha256 as it was. At a
hundredth of the ratios nearly every net of the design breaks the rules, so
the stop lists them all, and it shows the stop's handling, not a fault that
the real ratios would find. A gate
on wires of 1.5 mm, over the antenna rules in the global router's estimate,
came out of the detailed router clean with no diode, by its layer changes.
No wire of the trial itself broke the rules, so no spare diode was wired in.
