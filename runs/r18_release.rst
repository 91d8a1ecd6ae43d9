R18: release runs of release 1.1
================================

``signoff run --release`` on commit 7154ba2, which holds the record that R17
wrote, for both revisions side by side with ``-j 7`` each, on R17's build in
the same clean clone (the commits between e197c52 and 7154ba2 change no file
that the build reads). The base took 38 minutes and the narrowed revision 36::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dfb-base: 32 passed; not applicable: levels, faults

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dfb-narrow: 32 passed; not applicable: levels, faults

Every recorded figure came out as R17 recorded it (setup +0.547 and
+0.484 ns, hold +0.083 and +0.089 ns, 121.7 and 123.0 mW), and every goal was
met (clock tree 17.6 and 18.3 mW against at most 21.0 mW). The testbench and
the limits were the locked ones (``lock``, 0 of 6 locked files changed).
Commit 7154ba2 is tagged ``v1.1``.

Not run: ``levels`` and ``faults`` had nothing to judge, as in R14.
