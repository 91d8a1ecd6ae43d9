R01: first synthesis of the full design
=======================================

Synthesis of the complete RTL at the slow corner, with registers kept by name
and the technology LEF for wire estimates, at COEF_WIDTH 16 and 14 (builds
``w16`` and ``w14``, commit a90e525).

.. list-table::
   :header-rows: 1

   * - COEF_WIDTH
     - Cells
     - Area with macros (um2)
     - Estimated WNS (ns)
   * - 16
     - 67,994
     - 2,064,705
     - -1.30
   * - 14
     - 65,642
     - 2,039,348
     - -1.40

The design is about twice the estimate of 31,000 cells, while its area (about
1.11 mm2 of cells before scan) is close to the 0.97 mm2 that the plan expects
after scan and repair. The library's cells are small, so a 16 by 16
multiplier takes about 950 of them. Cells by unit, from a hierarchical
synthesis at 16 bits made for this breakdown only:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (mm2)
     - Flip-flops
   * - fft256
     - 30,074
     - 0.460
     - 4,541
   * - cfar
     - 14,293
     - 0.275
     - 3,653
   * - ridge
     - 4,628
     - 0.067
     - 603
   * - hop_ctrl
     - 4,357
     - 0.084
     - 1,155
   * - corner_turn
     - 3,215
     - 0.054
     - 703
   * - window
     - 2,988
     - 0.032
     - 109
   * - det_out
     - 2,854
     - 0.042
     - 410
   * - ahb_regs
     - 1,632
     - 0.028
     - 340
   * - bin_power
     - 1,509
     - 0.020
     - 142
   * - cfg_sync
     - 1,110
     - 0.023
     - 333

The narrowest accepted coefficient width, 14, comes nearest to the estimate,
so COEF_WIDTH was set to 14 (commit ba0002a) and the expected records were
regenerated with the model at that width. At 14 bits the design has 65,808
cells and 12,333 flip-flops (R05's synthesis). The planned size is corrected
to about 66,000 cells from this run. The limits' 62,000 cells are the basis of
the size check, which allows 1.5 times that figure.

The estimated slack of -1.30 ns came from the twiddle product sums, which the
placed run R02 confirmed.
