R35: release run of release 2.0
===============================

``signoff run --release`` on commit 14771bf, which holds the record of R34,
for each of the four levels, each with ``-j 7`` and a folder of its own, two
at a time (R29 showed that four side by side need more than the machine's
47 GB). The build was R34's clean build of commit 450ac70, taken as it stood:
between the two commits only ``runs/signoff.csv`` changed, so no input of any
check differs::

  signoff run signoff/dfb.toml --release -j 7 --out build/signoff/release-dfb
  signoff run signoff/dfb_narrow.toml --release -j 7 --out build/signoff/release-dfb_narrow
  signoff run signoff/dfb_fast.toml --release -j 7 --out build/signoff/release-dfb_fast
  signoff run signoff/dfb_fast_narrow.toml --release -j 7 --out build/signoff/release-dfb_fast_narrow

The standard levels ran first, side by side, and each fast level followed its
revision's standard one. All four passed, each within its record (17 of 17
figures) and with every goal met (8 of 8 at the standard grade, 6 of 6
at the fast one)::

  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-narrow: 32 passed; not applicable: levels, faults

All four levels of release 2.0 thus pass the release bars on 14771bf. A
reading of ``free`` during the standard levels' runs showed 6 GB of the 47 GB
in use; the peak was not measured.
