R25: release runs of release 1.2
================================

``signoff run --release`` on commit 52b7f2e, which holds the record that R24
wrote, for both revisions side by side with ``-j 6`` each, on R24's build in
the same clean clone (the commits between 1f70f45 and 52b7f2e change the
order of two report steps in the ``Makefile`` and no file that the build or
the sign-off reads). Each took 40 minutes::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults

Every recorded figure came out as R24 recorded it (setup +0.547 and
+0.544 ns, hold +0.083 and +0.101 ns, 121.7 and 123.0 mW), and every goal was
met (clock tree 17.6 and 18.2 mW against at most 21.0 mW). The limits were
the locked ones (``lock``, 0 of 1 locked files changed). At a release the
coverage and mutant checks count the main testbench alone: 100.0% of lines
and 99.9% of branches, 28 of 30 mutants over all modules and 15 of 20 in
control logic, with 16, 29, 90, 95, 98, 101 and 108 listed as survivors
(R23 proves four of them in units, which the sign-off does not read).

While these ran, the hand run of the base's path reports in the same clone
was first given ``THREADS=3`` and rebuilt base stages 1 to 6 for about
40 s before it was stopped (R24). No file that either release run reads was
written: the base run's inputs hashed as R24's (``final.def`` 9472d23e...,
``7_detail_place.def`` d30f3645..., ``synth.v`` 023da977...).

Commit 52b7f2e is tagged ``v1.2``.

Not run: ``levels`` and ``faults`` had nothing to judge, as in R18.
