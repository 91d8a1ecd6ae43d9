R03: CFAR buffer behind a closed channel
========================================

The same flow at COEF_WIDTH 14 with the twiddle fix (commit ba0002a, build
``r03``, 4 threads) missed setup by 2.13 ns with a TNS of -26.9 ns, on the
CFAR's lead sum::

  u_cfar.sum_lead[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.55    9.69   -2.13 (VIOLATED)
  u_cfar.capture_0[14]$_DFF_P_/Q   fanout 2   cap 0.649   slew 3.706   delay 2.145

The capture register of CFAR buffer 0 drove 0.649 pF. The two CFAR buffers
stood one above the other, both facing north, so buffer 0 faced a 60 um
channel closed by buffer 1, and its read data had to detour round buffer 1 to
reach the CFAR logic. The FFT delays were stacked in the same way. Repair left
456 capacitance violations, 448 of them on macro outputs.

The fix placed both pairs side by side, each pin edge facing its logic (commit
c389236). With that alone (R04, not recorded separately) the slack became
+0.44 ns.
