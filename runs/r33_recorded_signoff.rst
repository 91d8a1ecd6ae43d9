R33: first recorded sign-off of the gated layouts
=================================================

The whole sign-off of both revisions at both grades from a clean clone of
commit 5d984f8, with an empty ``build/``::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

A first start on commit f310b01 was stopped after ten minutes, when its
``rebuilt`` check failed: the committed feed points (``signoff/power_*.toml``)
were still those of release 1.3's outlines. Commit 5d984f8 brought them to
the new dies. The layouts of this run equal R32's run 3 file for file
(``final.def`` sha256 f6ed26fd... and 677be4b6...).

Both standard levels signed off, and both fast levels failed on one
endpoint each::

  SIGNOFF PASS dfb-base: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS dfb-narrow: 31 passed; not applicable: levels, faults, record
  SIGNOFF FAIL dfb-fast-base (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record
  SIGNOFF FAIL dfb-fast-narrow (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record

  setup/func/slow_1p08V_125C -0.047276 ns (at least 0), u_corner_turn.u_bank_0.u_macro/A_DOUT[63] to u_corner_turn.capture[63]$_DFF_P_/D; 1 of 25835 endpoints miss
  setup/func/slow_1p08V_125C -0.13021 ns (at least 0), u_corner_turn.u_bank_0.u_macro/A_DOUT[63] to u_corner_turn.capture[63]$_DFF_P_/D; 1 of 25835 endpoints miss

Cause
-----

The path is the corner-turn SRAM read of release 1.3's worst path, 6.76 ns
of clock-to-output at the slow corner, which only clock skew moves. The
SRAM's clock pin sat at 1.739 ns and the capture register's at 1.665 ns.
The flow's own report read the same endpoint at -0.05 ns after the tree and
after routing, and useful skew left it alone, because it took
``u_corner_turn.capture[63]`` for a port register::

  u_corner_turn.capture[63]$_DFF_P_: D max -0.047224 D min 2.202240 Q max 3.796233 port 1

The register is the last of scan chain 0 since the chain-end rule of R32 run
3, so it drives ``scan_out[0]``, and useful skew counted every output port.
The scan outputs carry only a bound outside shift and no budget, so useful
skew now leaves them out of the port registers (``flow/useful_skew.tcl``). In
R32's runs 1 and 2 the chain ended elsewhere and the register moved.

Figures of the standard levels
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfb-base``
     - ``dfb-narrow``
   * - power (mW)
     - 104.14
     - 104.07
   * - clock tree power (mW)
     - 17.78
     - 17.39
   * - setup slack (ns)
     - +0.693
     - +0.610
   * - hold slack, fast corner (ns)
     - +0.085
     - +0.099
   * - port skew, sclk (ns)
     - 0.110
     - 0.108
   * - mean sclk, hclk arrival, slow corner (ns)
     - 1.823, 0.689
     - 1.927, 0.744
   * - static drop (%)
     - 0.056
     - 0.045

The fast levels gave 114.32 and 114.25 mW, with clock tree power of 19.48
and 19.05 mW. The narrowed revision's mean sclk arrival came out 0.104 ns
after the base's. The routed ECO of the narrowed revision measured the same
on its own extraction (0.109 ns) and added no buffer, since buffers ahead of
the root can only make a late tree later. This run is not the release record;
R34 repeats it with the fix.
