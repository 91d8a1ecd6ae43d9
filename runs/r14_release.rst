R14: release runs
=================

``signoff run --release`` of both revisions on commit cac0d1d, whose
``runs/signoff.csv`` holds the figures that R13 recorded. The runs used the
build of R13 in the same clean clone (no file that the layout or the sign-off
reads changed between 982e9b7 and cac0d1d), 7 jobs each, side by side, from
15:25 to 16:04 (base) and 16:07 (narrowed)::

  signoff run signoff/dfb.toml --release -j 7 --out build/signoff/release-base
  signoff run signoff/dfb_narrow.toml --release -j 7 --out build/signoff/release-narrow

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dfb-base: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults

Every figure lay within the record's 2%. The extra DRC rules were not run,
as the sign-off leaves them out of a release over 10,000 cells, and ``levels``
and ``faults`` had nothing to judge. ``signoff/pending`` held one row of the
project's own (bin-power saturation), which names no sign-off check.
