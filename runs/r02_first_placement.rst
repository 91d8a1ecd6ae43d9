R02: first placed timing
========================

Synthesis at COEF_WIDTH 16 through detailed placement, with slew and
capacitance repair after global placement (commit a90e525 with that repair,
build ``w16``).

The functional mode missed setup by 0.405 ns, with a TNS of -1.89 ns. Every
failing endpoint was a product sum of the twiddle multipliers after stages 2
and 4::

  u_fft.u_twiddle_2.real_shifted[17]$_DFF_P_/D    7.54    7.94   -0.41 (VIOLATED)
  u_fft.u_twiddle_2.real_shifted[16]$_DFF_P_/D    7.52    7.84   -0.32 (VIOLATED)
  u_fft.u_twiddle_4.imaginary_shifted[17]$_DFF_P_/D 7.54  7.63   -0.10 (VIOLATED)

The path ran from the coefficient register through two 17 by 16 products and
two additions in one cycle. The products are now registered before they are
summed, and the coefficients are taken one tick earlier, so the latency is
unchanged (commit 019220c). The unit's bit-exact comparison with the model
passed at widths 14 and 16 after the change. The shift mode met with
+4.34 ns.
