R47: release run of release 2.3
===============================

``signoff run --release`` on commit 39dfc41, which holds the record of R46,
for each of the four levels, each with ``-j 7`` and a folder of its own, two
at a time. The build was R46's clean build of commit 01007c6 in the same
clone, taken as it stood: between the two commits only ``runs/signoff.csv``
and the pictures in ``doc/images/`` changed, so no input of any check
differs::

  signoff run signoff/dfb.toml --release -j 7 --out build/signoff/release-dfb
  signoff run signoff/dfb_narrow.toml --release -j 7 --out build/signoff/release-dfb_narrow
  signoff run signoff/dfb_fast.toml --release -j 7 --out build/signoff/release-dfb_fast
  signoff run signoff/dfb_fast_narrow.toml --release -j 7 --out build/signoff/release-dfb_fast_narrow

The standard levels ran first, side by side, and the fast levels after them,
45 minutes in all.

All four passed, each within its record (17 of 17 figures) and with every
goal met (8 of 8 at the standard grade, 6 of 6 at the fast one), and the
lock check passed at each::

  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-narrow: 32 passed; not applicable: levels, faults

All four levels of release 2.3 thus pass the release bars on 39dfc41, which
is named release 2.3.

``levels`` is not applicable because no macro is a hardened block, and
``faults`` because the configurations list no ``[[fault]]``. A release counts
no extra bench, so the crossing testbench was not run by these four runs. Its
three port-level runs ran in the coverage and mutant checks of R46, and all
four ran with the simulator in R46 (``make crossing-sim``, with
``sreset_twice`` also at 7.398 ns, and ``crossing-sim-netlist`` on both
revisions). The figures are R46's (``runs/r46_recorded_signoff.rst``).
