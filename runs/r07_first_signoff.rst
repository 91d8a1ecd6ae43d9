R07: first whole sign-off
=========================

The whole sign-off command on the routed base design, built in ``build/`` at
08:55 from the working tree of commit be20b43. Its clock tree, routing and
finish stages were committed a little later (c7b14c6, eaa61e7), and the
outline was still the derived one (die 2,589.60 by 1,848.42 um), so the run
cannot be repeated exactly from one commit. The sign-off ran with 8 cores for
44 minutes, with the extra DRC rules off as for a release of this size.

The verdict was ``SIGNOFF FAIL``: 26 checks passed, five failed::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 9 constant outputs not listed under [[allow]]
          fail unread_input: 18 unread inputs not listed under [[allow]]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 655 crossings with no [[crossing]] entry
  FAIL  coverage     1 of 3 items passed
          fail lines: 85.401 % (at least 90), 1521 of 1781 covered
          fail branches: 78.716 % (at least 90), 969 of 1231 covered
  FAIL  mutants      1 of 2 items passed
          fail control: 65 % (at least 70), 13 of 20 caught
  ERROR record       runs/signoff.csv has no row for dfb-base

Every layout, timing and deck check passed: slack in both modes at the slow,
typical and fast corners, clocks, electrical, sdc, constrained, exceptions,
parasitics, corners, placement, macros, grid, routing (0 router violations),
antenna, power, IR, DRC (0 markers, main rules) and LVS, as well as equiv,
rtl, gatesim on both netlists, size and bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func slow / typical / fast (ns)
     - +0.470 / +1.984 / +2.616
   * - hold slack, func slow / typical / fast (ns)
     - +0.270 / +0.162 / +0.085
   * - setup slack, shift slow (ns)
     - +2.233
   * - clock skew / latency at the port registers (ns)
     - 0.295 / 2.188
   * - power on the workload run (mW)
     - 127.8
   * - static drop, fed at the TopMetal2 crossings (%)
     - 0.053
   * - synthesized cells / logic cells / placed cells
     - 65,799 / 62,480 / 77,125
   * - cell area (um2) and sign-off utilization (%)
     - 1,363,318 and 48.7
   * - wire length (um) and vias
     - 4,074,184 and 581,434

The structure, crossings and coverage failures were lists that the
configuration lacked. The allowed AHB inputs and constant read bits, the
four crossing schemes (handshake synchronizers, reset synchronizer, two held
snapshots) and the 129 twiddle exponents that no multiplier forms were added
in f9cdc32, and a rerun of those three checks passed (coverage 99.9% of lines
and 99.8% of branches). The control mutant #97 (a settings set's hop count
that no longer falls) only delayed a commit, so the testbench now bounds the
wait of a commit that must free the older set (6debefc), and a notch width of
35 reaches bit 5 of the width (203aa97). The mutant check then caught 28 of 30
and 14 of 20. The record needs a whole run with ``--record``, which was not
made in this session.
