R31: synthesis with clock gates
===============================

The baseline of R30 shows 6,211 registers that hold through a multiplexer on
an enable and are clocked in every cycle. This run turned those enables into
clock gates of the kit's scan gate ``sg13g2_slgcp_1`` in synthesis, with the
RTL left at its freeze (ba0002a). Each trial used the synthesis script of
release 1.3 with the gating settings added, at 4 threads, in a build folder of
its own (about 3.5 minutes each). The figures come from the synthesis tool's
own summary of gating and its estimate of the layout, both in its log (the
messages are named in ``tools/README.rst``).

Register policy and gates
-------------------------

The script keeps every register under its RTL name (register policy ``keep``
with every register kept), so that the sign-off can pair the registers with
the RTL. The tool's notes say that a kept register's enable keeps its
multiplexer. The first trial showed that this holds only for the enable's
multiplexer inside the register and not for the gate: with both settings in
place, registers keep their names and go behind new gates, and the register
record of synthesis names the gate of each one.

Timing of the enables
---------------------

Under the functional SDC only three units got gates, and most enables stayed
on their multiplexers as late or untimed. With no SDC read before the build
and one period for every clock, no enable was late:

.. list-table:: Trial builds, minimum bits per gate as given
   :header-rows: 1

   * - Constraints in synthesis
     - Gates
     - Bits gated
     - Late or untimed bits
   * - functional SDC, as release 1.3
     - 282
     - 1,340
     - 695
   * - the SDC's two clocks alone, one period of 7.398 ns
     - 214
     - 1,004
     - 1,018
   * - no SDC, one period of 8.138 ns, no minimum
     - 1,335
     - 6,166
     - 0
   * - no SDC, one period of 7.398 ns, 8 bits or more
     - 746
     - 5,599
     - 0
   * - as above, 16 bits or more
     - 691
     - 5,301
     - 0
   * - 7.398 ns, 8 bits or more, port registers excepted (chosen)
     - 625
     - 4,639
     - 0

The SDC's clocks alone are enough to leave most enables ungated, so the
cause lies in how the tool times an enable against a defined clock, not in
the exceptions or budgets of the SDC. This was not traced further. The
chosen script reads no SDC before the build, times every clock at the fast
grade's sclk period of 7.398 ns with inputs and outputs at a fifth of it, and
reads the functional SDC after the build for its reports
(``tools/synth.tcl``, described in ``tools/README.rst``). Every later stage
times the full constraints, and the gating checks of all four levels are the
sign-off's (R32, R34).

Choice of the gated enables
---------------------------

A gate costs its own clock pin, about what a register's costs, and the
buffer of the tree behind it. A gate of eight registers that hold in most
cycles therefore keeps about three quarters of what the registers' clock pins
would save, and one of two or three saves little. The minimum is eight bits
(``CLOCK_GATE_MIN_BITS``); 583 bits in smaller sets keep their multiplexers.
Sixteen bits left 927 bits ungated and kept 256 on multiplexers with fewer
gates, for less saving.

Port registers keep an ungated clock, so that the chip's view of the ports
stays as in release 1.3. The script finds them by query before the build: the
registers that an input port reaches (clocks, resets, ``test_mode``,
``scan_en`` and ``scan_in`` left out) and those that reach an output port,
1,040 registers in 35 words, listed in ``build/synth/port_registers.txt``. The
exception names whole words, and the script fails if a port register ends up
behind a gate. With the port registers out, the 128 registers that had kept a
multiplexer beside a gate went too.

Registers behind the FFT and CFAR idle gates of the RTL get gates of their
own as well, nested behind the idle gate. The workload runs the processing
back to back, so the idle gates are open in 96% of the time (R30), and the
inner gates carry the saving.

Result
------

.. list-table:: Synthesis, slow corner, estimate of the layout
   :header-rows: 1

   * - Figure
     - Release 1.3 (8.138 ns)
     - Gated (7.398 ns)
   * - cells
     - 65,808
     - 55,982
   * - registers
     - 12,333
     - 12,333
   * - clock gates
     - 2
     - 627
   * - registers behind a gate of synthesis
     - 0
     - 4,639
   * - area (um2, cells and macros)
     - 2,044,366
     - 1,976,325
   * - estimated clock margin
     - +0.16 ns
     - +0.14 ns

The netlist (sha256 994eb4e5...) is proved equal to the RTL with the
synthesis hints, the gates taken as the enables of their registers, scan held
off (``make equiv-synth``, exit 0; the equivalence tool's verdict is quoted in
``tools/README.rst``).

Estimate of the saving
----------------------

``scripts/gating_estimate.py`` weights the sign-off's power of each register
that synthesis put behind a gate, in R30's table of release 1.3, by the share
of the workload in which its enable held it:

.. code-block:: text

  unit             registers       mW  held mW  unread unread mW
  u_cfar                1522     6.84     5.73     172      0.81
  u_hop_ctrl            1070     5.53     5.16      72      0.36
  u_fft                  687     3.53     1.90     191      0.99
  u_ridge                604     3.33     1.28     178      0.89
  total                 4639    23.66    15.48     906      4.89
  held share of the readable registers' power: 0.824; the same share of the unread ones: 4.03 mW

About 19.5 mW of register power, less about 2.7 mW for the 627 gates (the
tree report's figure for them when open), puts the base at about 105.7 mW at
the standard grade, against 122.5 mW in release 1.3. The estimate was
computed after the first trial layout of R32 had run, from R30's tables alone.
The measured figure is in R32 and R33.
