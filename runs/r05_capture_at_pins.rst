R05: capture registers at the macro pins
========================================

Commit c389236, build ``r05``: macros side by side, every read capture
register held in one of the two rows beside its macro pin during global
placement (512 registers), and a second slew and capacitance repair after the
scan chains are stitched.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R05
   * - sclk setup WNS (ns)
     - -2.133
     - +0.490
   * - sclk setup TNS (ns)
     - -26.87
     - 0
   * - hclk setup WNS (ns)
     - +5.13
     - +5.39
   * - hold WNS, ideal clocks (ns)
     - -0.613
     - -0.636
   * - shift mode setup WNS (ns)
     - +3.63
     - +3.89

The die is 2,589.60 by 1,848.42 um (core 2,580.00 by 1,840.86 um), derived by
the floorplan from the synthesized area. Utilization after placement is 0.481
by the project's definition (cells 1,323,483 um2 with scan flops and repair
buffers, macros 950,467 um2, core less keep-out 4,728,188 um2). The floorplan
and scan check passed: eight chains, seven of 1,665 or 1,666 registers on sclk
and one of 675 on hclk.

The 448 macro outputs still show a capacitance violation in the placer's own
report, with a limit printed as 0.00 pF against a Liberty limit of 0.064 pF
and loads of about 0.01 pF. This was not resolved here and is left for the
sign-off command's electrical check to judge.

Hold is negative before the clock tree, as expected for the SRAM input pins,
and is repaired after the tree.
