R42: recorded sign-off of the first release 2.2 layouts, superseded
===================================================================

The whole sign-off ran from a clean clone of commit 1112727 (the mended
handshakes, the crossing bench and the scaled hand-off SPEF)::

  make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis gave 56,071 cells by the sign-off's count (56,080 by its own) with
12,344 registers and kept 1,041 port registers in 36 words ungated. Every
project check passed, and all four levels gave SIGNOFF PASS with 31 checks
passed each. The run took 62 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - setup slack, standard / fast grade (ns)
     - +0.869 / +0.130
     - +0.829 / +0.089
   * - hold slack, fast corner (ns)
     - +0.081
     - +0.090
   * - workload power, standard / fast grade (mW)
     - 103.87 / 114.05
     - 104.94 / 115.22
   * - clock tree power, standard grade (mW)
     - 17.19
     - 17.55
   * - mean ``sclk`` arrival, slow corner (ns)
     - 1.750
     - 1.967
   * - mean ``hclk`` arrival, slow corner (ns)
     - 0.874
     - 0.888

The run is superseded, because the mean ``sclk`` arrivals of the two
revisions lie 217 ps apart, against the limit of 50 ps that the chip's one
clock budget needs. The narrowed tree came out 0.225 ns later than the
base's in the flow (1.933 against 1.708 ns), where on release 2.1's netlist
it had come out earlier and been padded up to the base's (R38). The narrowed
ECO can only delay its own tree, so commit 1a08def pads the base's ``sclk``
up to a target of 1.94 ns in its finish stage, as it does ``hclk``. One
``sg13g2_buf_1`` took the base to 1.908 ns in the flow, and a trial of the
sign-off's ``clocks`` and ``slack`` checks on that layout read 1.951 against
1.967 ns with the same slacks. The release 2.2 layouts are recorded in R43.
