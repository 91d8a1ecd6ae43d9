R29: release run of release 1.3
===============================

``signoff run --release`` on commit 3d4a6d6, which holds the record of R28,
for each of the four levels, each with ``-j 4`` and a folder of its own, all
four side by side. The build was R28's clean build of commit 871caf7, taken as
it stood: between the two commits only records and documents changed, so no
input of any check differs::

  signoff run signoff/dfb.toml --release -j 4 --out build/signoff/release-dfb
  signoff run signoff/dfb_narrow.toml --release -j 4 --out build/signoff/release-dfb_narrow
  signoff run signoff/dfb_fast.toml --release -j 4 --out build/signoff/release-dfb_fast
  signoff run signoff/dfb_fast_narrow.toml --release -j 4 --out build/signoff/release-dfb_fast_narrow

Three of the runs passed, each within its record (17 of 17 figures) and with
every goal met::

  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-base: 32 passed; not applicable: levels, faults
  SIGNOFF PASS dfb-fast-narrow: 32 passed; not applicable: levels, faults

The fourth, ``dfb-narrow``, was killed by the kernel for want of memory 20
minutes in, after 13 checks had passed: each of the four runs held about 8 GB
in its own process, and with the DRC, LVS and routing checks' tools beside
them the machine's 47 GB ran out (``Out of memory: Killed process``, exit
137). It was started again once the other three were near their end, with
``-j 6`` and an emptied folder of its own::

  signoff run signoff/dfb_narrow.toml --release -j 6 --out build/signoff/release-dfb_narrow

It passed within its record (17 of 17 figures) and with every goal met::

  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults

All four levels of release 1.3 thus pass the release bars on 3d4a6d6.

Four release runs need more than 47 GB side by side; two at a time, as in
R25, fit.
