R44: release run of release 2.2
===============================

``signoff run --release`` on commit 4e62efa, which holds the record of R43,
for each of the four levels, each with ``-j 7`` and a folder of its own, two
at a time. The build was R43's clean build of commit 1a08def in the same
clone, taken as it stood: between the two commits only ``runs/``, ``doc/``
and the README changed, so no input of any check differs::

  signoff run signoff/dfb.toml --release -j 7 --out build/signoff/release-dfb
  signoff run signoff/dfb_narrow.toml --release -j 7 --out build/signoff/release-dfb_narrow
  signoff run signoff/dfb_fast.toml --release -j 7 --out build/signoff/release-dfb_fast
  signoff run signoff/dfb_fast_narrow.toml --release -j 7 --out build/signoff/release-dfb_fast_narrow

The standard levels ran first, side by side, and the fast levels after them.

All four passed, each within its record (17 of 17 figures) and with every
goal met (8 of 8 at the standard grade, 6 of 6 at the fast one), and the
lock check passed at each::

  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-narrow: 32 passed; not applicable: levels, faults

All four levels of release 2.2 thus pass the release bars on 4e62efa, which
is named release 2.2.

``levels`` is not applicable because no macro is a hardened block, and
``faults`` because the configurations list no ``[[fault]]``. A release counts
no extra bench, so the crossing testbench was not run by these four runs; it
ran with the simulator in R43 (``make crossing-sim`` and
``crossing-sim-netlist``, both revisions) and in the coverage and mutant
checks of R43. The figures are R43's (``runs/r43_recorded_signoff.rst``).
