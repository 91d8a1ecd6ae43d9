Duleek-DFB specification
========================

Duleek-DFB is the Doppler filter bank of a 16-beam obstacle-avoidance sonar.
It receives beam-interleaved complex samples, forms a Hann-windowed 256-point
spectrum of every beam every four samples, flags the bins near each beam's
reverberation ridge, and reports bins that stand above a circular
cell-averaging CFAR threshold along the Doppler axis. It is one flat block in
IHP SG13G2 with nine SRAM macros, running at 122.88 MHz (``sclk``) with an
AHB-Lite control port on a 50 MHz fabric clock (``hclk``). The ports,
registers and records are defined in the interface document; this document
defines the function bit by bit, the microarchitecture and the derived budgets.

Rates
-----

``sclk`` is 1,280 times the 96 kHz beam sample rate, so one input word
arrives every 80 cycles on average. A hop is four samples of every beam, 64
input words and 5,120 cycles. Every hop computes 16 spectra of 256 bins,
4,096 bins at one bin per cycle, an 80% load. Every unit from the store read
to the CFAR handles one bin per cycle, so throughput is independent of the
coefficient width and of the CFAR settings.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Bin spacing
     - 375 Hz
     - 96 kHz / 256
   * - Hop
     - 5,120 cycles
     - 4 samples x 1,280 cycles
   * - Processing per hop
     - 4,096 cycles
     - 16 beams x 256 bins
   * - Store
     - 320 samples a beam
     - 256-sample window + 16 hops x 4 samples of slack
   * - Hop records
     - 17
     - the hop being read and 16 waiting

Data flow
---------

::

   beam_in -> corner_turn -> window -> fft256 -> bin_power -> ridge -> cfar -> det_out
                  ^                                                                |
               hop_ctrl  (hop records, frame sequencer, settings sets)     step <--+

   ahb_regs -> cfg_sync -> hop_ctrl        status_sync -> ahb_regs

The input side (``beam_in`` and the store writes) runs whenever words arrive.
Everything from the store read to the record output is one pipeline that
moves on a single enable, ``step``. ``step`` is high when the frame sequencer
emits a sample and the output holds room for a record. Every register of the
pipeline loads only on ``step``, either through its enable or, for the FFT and
the CFAR, through a clock gate whose enable is ``step``. A stopped output
therefore stops the FFT output, the CFAR writes and the CFAR reads together,
and every relative timing inside the pipeline is fixed in steps. Latencies
below are counted in steps.

The frame sequencer emits frames of 256 samples with no gap inside a frame.
A frame is either a data frame (one beam's window of one hop) or a flush frame
of zeros, which carries no records. After the last data frame of a hop the
sequencer emits flush frames until the CFAR has finished that hop's last
spectrum, and then goes idle at the next frame boundary. A hop that is ready
at a frame boundary starts there, so hops that wait in the store follow each
other with no flush frame.

Units pass samples to each other as a stream of four signals: ``first``
(high on the step that carries position 0 of a frame, reset to 0), ``frame``
(the descriptor of the current frame, loaded with ``first`` and held, its
``data`` bit reset to 0), ``index`` (the position in the frame) and the
sample itself. Each unit has a fixed latency in steps. The outputs of the two
clock-gated units change only on a step, exactly like registers with the
``step`` enable, so every consumer samples them, single-cycle indications
included, on its next step.

Each frame carries a descriptor, loaded with its first sample and passed along
by every unit: data or flush, beam (4 bits), the hop's range index (12 bits),
ping index (8 bits) and settings set (1 bit), first and last frame of the hop,
and, from the FFT output on, the block exponent (4 bits).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``beam_in``
     - port register, beam counter, pairing of beams 2p and 2p+1
   * - Corner-turn
     - ``corner_turn``
     - five 512x64 banks, two-entry write buffer, write addressing, window
       read addressing, read capture, bank select
   * - Hop control
     - ``hop_ctrl``
     - word and hop counting, range and ping, hop record queue, store-full
       rule, frame sequencer, two settings sets, ``step`` source for the
       clock gates
   * - Window
     - ``window``
     - Hann coefficient table, complex by real multiply
   * - FFT
     - ``fft256``
     - radix-2\ :sup:`2` single-path delay feedback, eight butterfly
       stages, three twiddle multipliers, block floating point
   * - Bin power
     - ``bin_power``
     - I\ :sup:`2` + Q\ :sup:`2`, saturated to 31 bits
   * - Ridge tracker and notch
     - ``ridge``
     - prediction, peak search, notch flag
   * - CFAR
     - ``cfar``
     - ping-pong buffers, delay line, wrap registers, running sums,
       threshold, compare
   * - Output
     - ``det_out``
     - record formatting, four-entry FIFO, ``advance``
   * - Control
     - ``ahb_regs``, ``cfg_sync``, ``status_sync``
     - AHB-Lite slave, registers, crossings
   * - Wrappers
     - ``sram_sp_512x64``, ``sram_sp_64x64``, ``sram_sp_256x32``,
       ``sync_2ff``, ``reset_sync``, ``clock_gate``
     - one module for each macro type and each special cell

Input
~~~~~

``beam_in`` registers the port word when it is accepted and counts beams. An
even beam's word is held, and the following odd beam's word completes a pair
word: bits ``[31:0]`` carry beam 2p and ``[63:32]`` beam 2p+1. It also gives
``hop_ctrl`` a pulse for every accepted word, one register stage after the
port, the same stage that ``ping_start`` passes through, so the port order of
words and strobes is kept.

Corner-turn store
~~~~~~~~~~~~~~~~~

The pair word of time slot s (the sample number since the sclk reset, modulo
320) and pair p is written to bank ``s mod 5`` at row ``64p + floor(s / 5)``.
The bank and the row offset are kept as counters. All 2,560 words of the five
banks are used. A write waits in a two-entry buffer while its bank is being
read in the same cycle. Every write is a full word, so ``A_BM`` is tied high.

A window of beam b ending at slot e reads slots ``e - 255`` to ``e`` (modulo
320) in order, from the pair word of pair ``p = floor(b / 2)``, and keeps half
``b mod 2``. Successive reads visit the banks in turn, one read every cycle on
the shared read bus and one every five cycles for each bank. Because 255 is a
multiple of 5, the last read of one window and the first read of the next hit
the same bank, so a write can wait two cycles. Input pairs arrive at most
every two cycles, so two entries are enough and the input never stops for a
bank. An assertion in the RTL checks that no write waits more than two
cycles.

The read address and the read enable are issued on a ``step``. The macro's
output is captured one step later in a register at the macro's pin edge (one
for each bank), and the bank and half are selected one step after that. The
macro holds its output until its next read, and a write does not change it,
so a read captured several cycles after it was issued is still correct.

Hop control
~~~~~~~~~~~

The hop boundary is the acceptance of a hop's 64th word at the port. At the
boundary a hop record (range index, ping index, settings set) is pushed into a
queue of 17 entries, for hops 63 and later since the sclk reset. A hop is
ready to start when its last pair word has been written to the store. Its 16
data frames, beams 0 to 15, read windows that end at the hop's last slot. The
record is popped when its last window has been read, which frees the store
space of the oldest four slots. The input is stopped (``beam_ready`` low)
while 17 hops are pending, that is, pushed and not yet fully read.

Range and ping follow the interface document (section "Ping and range").

The two settings sets and their loading rule are described under Clocks,
resets and crossings. A set stays in use from the boundary of the first hop
that takes it until the CFAR has finished the last spectrum of the last hop
that took it.

Window
~~~~~~

Each sample of a data frame is multiplied by the Hann coefficient of its
position in the window (see Arithmetic). Flush frames pass zeros.

FFT
~~~

The FFT is a 256-point radix-2\ :sup:`2` single-path delay feedback
pipeline of eight butterfly stages with delays of 128, 64, 32, 16, 8, 4, 2
and 1 samples. Stages 2, 4 and 6 are followed by twiddle multipliers. The even
stages also apply the trivial factor -j. The 128- and 64-sample delays are the
two 64x64 macros. Each macro word holds two 32-bit samples, so one word is
read and one written every two steps on the single port. The 64-sample delay
uses 32 of its 64 words. The delays of 32 to 1 samples are registers, 63
samples of 32 bits. Data stays 16-bit I and Q between stages.

Block floating point is applied by stage. Each stage can halve its outputs.
For beam b the scale pattern of a frame is fixed before the frame enters, from
the peaks that each stage saw in beam b's frame of the previous hop, whose
window shares 252 of its 256 samples (see Arithmetic). The pattern travels with
the frame, and each stage applies its bit while the frame passes through its
butterfly. The number of halvings is the frame's block exponent. The RTL keeps
for each beam and stage a 4-bit level, the peak's bit length plus the number
of earlier stages that scaled, less 14 and floored at zero. A stage scales
when its level exceeds the number of earlier stages that scale in the new
frame, which gives the decisions of the rule below with 528 registers instead
of 784. The FFT's latency is 273 steps, the window's and the bin power's 2
each, and the ridge unit's 5.

The output leaves in bit-reversed order: the k-th output sample of a frame is
bin ``bitrev8(k)``.

Bin power
~~~~~~~~~

``I^2 + Q^2`` of each output, saturated to ``2^31 - 1``. Only I = Q = -32768
reaches the saturation.

Ridge tracker and notch
~~~~~~~~~~~~~~~~~~~~~~~

At the first sample of each data frame the prediction and the notch centre of
the beam are formed from the frame's settings set and from the peak stored for
the beam. While the frame passes, each bin is flagged if it lies within the
notch width of the centre, and the peak near the prediction is searched and
stored for the next hop (see Arithmetic). The flag is written with the power.

CFAR
~~~~

The CFAR buffer word holds a bin's power (31 bits) and its notch flag at the
bin's own address, which puts the spectrum in natural order. The two 256x32
macros take turns: while the FFT writes spectrum N+1 into one, the CFAR reads
spectrum N from the other, one bin every step and each bin once, in bin order.
A notched bin is never reported, but its power enters the reference sums, so
the threshold beside the ridge follows the reverberation level.

The reads feed a delay line of ``2(G + R) + 1`` powers, whose centre is the
cell under test. Two running sums, lag and lead, are updated every step by one
entering and one leaving power each. The cells that wrap around the ends of
the spectrum come from registers: the last ``G + R`` bins are captured as the
spectrum is written, and the first ``G + R`` as it is read. At the boundary
between two spectra the lead side of the ending spectrum takes its first bins
from those registers while the delay line already fills with the next
spectrum, and the next spectrum's first cells take their lag side from its
captured last bins. The sums load starting values accumulated in advance.

Two hazards come from the overlap, and both are handled so that every wrap
cell takes spectrum N's own value whatever the stall pattern.

* The first-bin registers of spectrum N are still needed after spectrum N+1
  starts to be read. They form a chain of 19 registers loaded from the
  centre tap of the delay line while cells 0 to 18 are evaluated, and the
  chain shifts one bin out for each of the last cells that uses it. The next
  spectrum's first bins reach the centre tap only after that, so no value is
  replaced early. The guard bins leave the lead sum R cells after they enter
  it and are held in three registers of their own.
* Spectrum N+2 is written in bit-reversed order while the first cells of
  spectrum N+1 still use N+1's last bins. With the RTL's offsets, bin b is
  last needed at position ``b - 234 + G + R`` of the following frame and is
  rewritten at position ``bitrev8(b)``. Bins 240 (rewritten at 15, needed up
  to 25) and 248 (rewritten at 31, needed up to 33) therefore have holding
  registers, copied at the frame boundary. Bins 244 (47 against 29) and 252
  (63 against 37) need none.

The read of a spectrum starts with the first sample of the following frame.
The centre tap is 22 steps behind the read address, so the candidate for
cell k leaves 282 + k steps after the spectrum's first sample reaches the
CFAR, and the end of the spectrum is reported one step after cell 255.

The threshold is the programmed factor times the mean of the two sums. The
settings (G, R, factor) come from the frame's set.

Output
~~~~~~

``det_out`` formats the record of every detection into the record float
format, and keeps a four-entry FIFO. ``advance`` is a register that is high
when the FIFO will have room for one more record in the next cycle, and
``step`` is ``advance`` and the sequencer's emit, so the FIFO never
overflows.

Arithmetic
----------

All values are two's complement unless stated. ``>>`` is an arithmetic shift
to the right (rounding towards minus infinity). ``sat16`` clips to -32,768 to
32,767. W is ``COEF_WIDTH``, 14 by default at the top (``rtl/dfb.sv``) and in
the model, the width chosen after the first synthesis (R01). 14 to 18 are
allowed.

Coefficients
~~~~~~~~~~~~

Coefficients are first formed at 18 bits and then rounded to W bits, and the
model and the RTL use exactly these integers.

.. list-table::
   :header-rows: 1

   * - Table
     - 18-bit value
     - W-bit value
   * - Hann, n = 0 to 255
     - ``h18[n] = min(floor((0.5 - 0.5 cos(2 pi n / 256)) 2^18 + 0.5), 2^18 - 1)``
     - ``h[n] = min(floor((h18[n] + 2^(17-W)) / 2^(18-W)), 2^W - 1)``, unsigned
   * - cosine, e = 0 to 255
     - ``c18[e] = min(floor(cos(2 pi e / 256) 2^17 + 0.5), 2^17 - 1)``
     - ``c[e] = min(floor((c18[e] + 2^(17-W)) / 2^(18-W)), 2^(W-1) - 1)``
   * - sine, e = 0 to 255
     - ``s18[e] = min(floor(sin(2 pi e / 256) 2^17 + 0.5), 2^17 - 1)``
     - ``s[e]`` as ``c[e]``

For W = 18 the W-bit value is the 18-bit value.

Window
~~~~~~

For the sample x at position n of the window (n = 0 for the oldest), each of
I and Q becomes ``(x h[n] + 2^(W-1)) >> W``. The result always fits 16 bits.

Butterflies
~~~~~~~~~~~

The FFT is defined on a frame array ``x[0..255]`` of complex 16-bit values,
position 0 being the first sample of the frame. For stages s = 1 to 8 with
span ``d = 256 >> s``, for every block start ``b`` (a multiple of ``2d``) and
every ``i`` in 0 to ``d - 1``:

1. ``u = x[b + i]``, ``v = x[b + d + i]``.
2. If s is even and position bit ``2d`` of ``b`` is set (``b & 2d``), v is
   multiplied by -j: ``v = (sat16(v.im), sat16(-v.re))``.
3. ``p = u + v`` and ``q = u - v`` (17 bits each part).
4. The stage's peak is the largest ``|value|`` of the real and imaginary
   parts of p and q over the frame (17 bits, before scaling).
5. If the stage scales, each part t becomes ``sat16((t + 1) >> 1)``,
   otherwise ``sat16(t)``.
6. ``x[b + i] = p``, ``x[b + d + i] = q``.

After stages 2, 4 and 6 every position r is multiplied by the twiddle
``W^e = cos(2 pi e / 256) - j sin(2 pi e / 256)`` with

.. list-table::
   :header-rows: 1

   * - After stage
     - Exponent e
   * - 2
     - ``(r & 63) x bitrev2((r >> 6) & 3)``
   * - 4
     - ``4 x (r & 15) x bitrev2((r >> 4) & 3)``
   * - 6
     - ``16 x (r & 3) x bitrev2((r >> 2) & 3)``

For e = 0 the sample passes unchanged. Otherwise, with a and b the real and
imaginary parts, the result is ``sat16((a c[e] + b s[e] + 2^(W-2)) >> (W-1))``
and ``sat16((b c[e] - a s[e] + 2^(W-2)) >> (W-1))``. The output bin k is
``x[bitrev8(k)]``. Any saturation in a butterfly, in -j or in a twiddle
multiplier is an FFT overflow event, which sets the sticky status bit
``fft_overflow``.

Block floating point rule
~~~~~~~~~~~~~~~~~~~~~~~~~

For each beam the FFT keeps, from that beam's previous frame, every stage's
scale bit and the bit length of its peak (``L = 0`` for a peak of 0, else the
number of bits of the peak, 1 to 17). For a new frame the stages are decided in
order 1 to 8. For stage k let ``delta`` be the number of stages before k that
scaled in the previous frame minus the number of stages before k that scale
in this frame. Stage k scales when ``L_k + delta >= 15``, that is, when its
previous peak, doubled for each upstream stage that scaled then and does not
now and halved for the reverse, is at least 16,384 (half of full scale). The
first frame of each beam after the sclk reset scales at every stage. The block
exponent E is the number of stages that scale (0 to 8).

The peaks are those of the data frames only; flush frames neither use nor
change the stored values.

The rule leaves one bit of headroom. A stage that does not scale had a
corrected previous peak below 2^14, and its sums saturate only beyond
32,767, so it overflows only if its peak more than doubles from one frame of
the beam to the next. The two frames share 252 samples. The newer window
drops four samples whose weights are at most ``h[3]`` (0.0013) and takes four
new ones at positions 252 to 255 (weights at most 0.0024), and every shared
sample moves four positions towards the start of the window, so that its
weight changes from ``h[n]`` to ``h[n - 4]``. A stage-k sum over the shared
samples also turns by a phase, which can bring a peak from the diagonal of
the complex plane onto an axis and make its larger part 1.41 times larger.
The weight changes add up over the 2^k samples of a stage-k sum, so the
possible growth rises with the stage.

``model/bfp_bound.py`` finds the largest growth with one linear program for
every output of a stage. It takes samples 0 to 259 of a beam (the older
window ends at 255, the newer at 259) within -32,768 to 32,767, keeps every
part of every sum of stages 1 to k of the older window below 2^14, so that
none of these stages scales in the newer frame, and maximizes one part of a
stage-k sum of the newer window. Rounding is left out. It moves a stage-6 sum
by less than 100 LSB. The results are those of run R10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Largest part in the newer frame
     - Growth
   * - 1
     - 17,990
     - 1.10
   * - 2
     - 19,173
     - 1.17
   * - 3
     - 25,019
     - 1.53
   * - 4
     - 26,969
     - 1.65
   * - 5
     - 32,463
     - 1.98
   * - 6
     - 35,331
     - 2.16

From stage 6 on the growth exceeds the headroom, so an FFT overflow can be
reached from the ports. Beam 15 of the ``bfp`` test case is the solution for
stage 6 output 96 with the older sums kept below 16,000, which covers the
rounding. Hop 63, the beam's first frame, scales every stage, and its peaks
make hop 64 scale stages 7 and 8 only (block exponent 2). The real part of
that output then reaches 33,957 and saturates, the model reports the
overflow, and the testbench reads ``STATUS.fft_overflow`` set at the end of
the case.

The bin power saturates only for an output of -32,768 in both parts. When
stage 8 does not scale, this needs a stage-8 sum of at least 46,341 towards
-(1 + j). With the older stage-8 peak below 2^14 and no earlier stage scaling,
the same kind of program bounds that sum at 45,110 (run R10), as long as
neither frame saturated at an earlier stage. Scaling earlier stages only
lowers the bound in units of the output, because the samples keep their
range. When stage 8 scales, both of its inputs must be -32,768 in both parts,
a stage-7 output of magnitude 46,341, for which no bound was computed. No
stimulus that saturates the bin power is known.

Power, ridge and notch
~~~~~~~~~~~~~~~~~~~~~~

Bin power ``P[k] = min(I^2 + Q^2, 2^31 - 1)`` of the output bin k. The
record values are ``P[k] x 4^E`` and ``T[k] x 4^E``.

The ridge prediction of beam b is
``pred = floor(floor(SPEED x BEAM_COS[b] / 2^15) x DOPPLER_SCALE / 2^8) mod 256``
with SPEED and BEAM_COS signed and DOPPLER_SCALE unsigned. The circular
distance of two bins is ``dist(a, c) = min((a - c) mod 256, (c - a) mod 256)``.

During a data frame, the peak is the bin with the largest P among the bins with
``dist(k, pred) <= search_width``. A tie goes to the lowest bin number. The
peak is stored for the beam and replaces the previous one.

At the start of a data frame the notch centre is the stored peak of the beam
if there is one (a data frame of the beam has passed since the sclk reset)
and ``dist(peak, pred) <= search_width``, with pred and search_width of the
current frame. Otherwise the centre is pred. Bin k is notched when
``notch_enable`` is set and ``dist(k, centre) <= notch_width``.

CFAR
~~~~

With G guard cells and R reference cells per side, all indices modulo 256:

* ``S_lag[k] = P[k-G-R] + ... + P[k-G-1]``
* ``S_lead[k] = P[k+G+1] + ... + P[k+G+R]``
* ``T[k] = floor(ALPHA x (S_lag[k] + S_lead[k]) / 2^(8 + log2(2R)))``

Bin k is a detection when it is not notched and ``P[k] > T[k]``. The sums take
notched bins like any other. ``S_lag + S_lead`` is below ``2^36`` and T below
``2^41``, so the record's threshold, ``T x 4^E``, is below ``2^57`` and its
exponent field below 48.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words used
     - Wrapper
   * - Corner-turn banks
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5
     - 512
     - ``sram_sp_512x64``
   * - FFT delays of 128 and 64
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 64 and 32
     - ``sram_sp_64x64``
   * - CFAR ping-pong buffers
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 256
     - ``sram_sp_256x32``

Each wrapper ties the BIST inputs off, ``A_DLY`` high and ``A_BM`` to all ones,
and passes clock, enable, write enable, read enable, address, data in and data
out. The macro area is 0.950 mm2.

The slow Liberty views give a clock-to-output of 6.42 ns for the 512x64 and
about 5.15 ns for the others. Against the period of 8.138 ns, less 0.25 ns of
uncertainty and 5% derate, 0.77 ns is left for the 512x64, so every read port
is captured in registers at the macro's pin edge with no logic in between.
The same views ask for up to 1.05 ns of hold on ``A_DIN``, 0.85 ns on
``A_ADDR`` and 0.4 ns on ``A_MEN``, ``A_WEN`` and ``A_REN`` at the slow corner,
which costs delay cells on each of those pins.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``sclk``
     - 8.138 ns, 7.398 ns at the fast grade
     - input, store, pipeline, output, sclk halves of the crossings
   * - ``sclk`` through the FFT clock gate
     - as ``sclk``
     - ``fft256`` and its two macros
   * - ``sclk`` through the CFAR clock gate
     - as ``sclk``
     - ``cfar`` and its two macros
   * - ``sclk`` through a register clock gate
     - as ``sclk``
     - registers that load on a shared enable (see Clock gates)
   * - ``hclk``
     - 20 ns
     - ``ahb_regs``, hclk halves of the crossings

Both clocks are 40 ns in scan shift. The FFT and CFAR clock gates are
``sg13g2_slgcp_1`` cells in ``clock_gate``, enabled by ``step``, with
``scan_en`` as the test enable, so the FFT and the CFAR stop when idle or
stalled.

``hresetn`` is asserted asynchronously and released synchronously to hclk by
the system, as AHB-Lite requires. The hclk domain uses it directly, and its
release is timed as an hclk input (recovery and removal), so a transfer in
the first cycle after reset is accepted. ``sresetn`` is asserted
asynchronously and released through ``reset_sync``. In ``test_mode`` the
synchronizer is bypassed so that scan controls every reset. Pipeline data
registers have no reset, since every one of them is qualified by a reset
valid or frame bit.

Settings cross from hclk to sclk by a four-phase request and acknowledge
handshake (``cfg_sync``). A commit copies the settings registers into a
snapshot register without reset, raises the request and holds the snapshot
until the acknowledge returns. In the sclk domain the synchronized request
asks ``hop_ctrl`` for a load. ``hop_ctrl`` grants it when the newest set has not
been taken by any hop (the set is overwritten) or when the other set is free
(it is loaded and becomes the newest), and the acknowledge rises on the grant.
``commit_busy`` is high while the request or the synchronized acknowledge is
high, while a commit is pending and from an sclk reset until the hclk side
has taken its new snapshot, so a commit made while it reads 0 finds the
handshake idle and takes its snapshot at once. The acknowledge
synchronizer of the hclk side resets to busy, so that after an hclk reset no
transfer starts until the sclk side has closed the previous handshake.

Every sclk reset also reaches the hclk side of ``cfg_sync`` through a second
``reset_sync`` (``u_sreset_hclk_sync``), clocked by hclk. Its output clears
two hclk registers, ``written`` and ``open``, as soon as ``sresetn`` falls,
however short the pulse. Once the hclk side sees the reset end and its
synchronized acknowledge low, it copies the registers into the snapshot and
sets ``written``. With no request open it raises one, and an open request
takes the new snapshot. ``open`` follows ``written`` one hclk cycle later and
crosses to the sclk side through a synchronizer that the reset clears too,
and the sclk side grants only while it sees ``open`` high. After any sequence
of sclk resets, of any length and spacing, nothing is granted until the hclk
side has taken its snapshot after the last one, and that snapshot has then
stood still for one hclk cycle and two sclk stages. The first set loaded after
an sclk reset is therefore the registers as the hclk side held them when it
saw the reset end, and a request from before the reset is never loaded with
its old snapshot. Otherwise the snapshot is written only when the handshake
is idle, and none of this rests on the ratio of the clocks.
A synchronized ``sclk_configured``
level also starts a transfer without a commit when the hclk side finds the
sclk side unconfigured after its own reset.

Status crosses the other way by the same kind of handshake (``status_sync``).
The sclk side collects events (FFT overflow, and an sclk reset, which is set
by the reset itself) and sends them when the handshake is free, clearing what
it sent. The hclk side ORs them into the sticky ``STATUS`` bits. An sclk reset
can cut a request that the hclk side has seen but not yet acknowledged, so
the sclk side then sends nothing until the hclk side has shown it the request
and its own acknowledge low. A ``closing`` flag, set by the reset, crosses to
the hclk side, which answers with a ``cleared`` register once it sees the
flag with the request and the acknowledge both low. The sclk side clears the
flag on the answer and sends again once the answer has fallen. A stale
acknowledge can then no longer close the request that reports the reset, for
a reset of any length and any ratio of the clocks.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``cfg_sync`` request (hclk to sclk), acknowledge (back)
     - two-stage synchronizers
   * - ``cfg_sync`` snapshot
     - held data, sampled on the grant that follows the synchronized request
       and the synchronized ``open``, and written after an sclk reset only
       while ``open`` is low
   * - ``status_sync`` request, acknowledge
     - two-stage synchronizers
   * - ``status_sync`` events
     - held data, written only when the handshake is idle and closed after
       any sclk reset, sampled after the synchronized request
   * - ``cfg_sync`` ``open``, ``status_sync`` ``closing`` and its answer
     - two-stage synchronizers of levels
   * - ``sclk_configured``
     - two-stage synchronizer of a level
   * - ``sresetn``
     - reset synchronizers by sclk and, for ``cfg_sync``, by hclk (bypassed
       in ``test_mode``)

Clock gates
~~~~~~~~~~~

Besides the two gates of the RTL, synthesis turns register enables into
clock gates. Where at least eight registers load on the same enable, they
share one ``sg13g2_slgcp_1`` whose ``GATE`` is that enable, and they lose
their hold multiplexers. Smaller sets keep their multiplexers. The RTL is
unchanged, and the gated netlist is proved equal to it with every gate taken
as the enable of its registers (``make equiv-synth``).

Port registers are never gated. A port register is one that an input port
reaches or one that reaches an output port, leaving out the paths from
``sclk``, ``hclk``, the resets, ``test_mode``, ``scan_en`` and ``scan_in``
and those to ``scan_out``. The exception covers every bit of a register word
that holds a port register, 1,041 registers in 36 words (R46), so the port
timing that the chip sees keeps an ungated clock. Synthesis stops if a port
register ends up behind a gate.

A register gate inside the FFT or the CFAR hangs below that unit's idle
gate, so its registers are clocked only in cycles in which ``step`` and
their own enable are both high. The settings registers of ``hop_ctrl``,
which sample the held ``cfg_sync`` snapshot on the grant, are among the
gated registers (all 646 of them). The crossing scheme above is unchanged.

Synthesis ties the test enable (``SCE``) of its gates low, and the layout's
scan stage connects it to ``scan_en``, so that every register is clocked in
shift. In the functional mode ``scan_en`` is held low.

Enables are chosen with every clock timed at 7.398 ns, the fast grade's sclk
period, and every layout stage times the gates' setup and hold checks at that
period. After placement the logic is only sized and buffered, so an enable
chosen at 8.138 ns could not be restructured later to meet the fast grade.

.. list-table:: Register clock gates of synthesis, netlist of R46
   :header-rows: 1

   * - Unit
     - Registers gated
     - Below the unit's idle gate
   * - ``cfar``
     - 1,522
     - yes, 194 gates
   * - ``hop_ctrl``
     - 1,070
     - no
   * - ``fft256``
     - 687
     - yes, 98 gates
   * - ``ridge``
     - 604
     - no
   * - ``corner_turn``
     - 359
     - no
   * - ``det_out``
     - 148
     - no
   * - ``bin_power``
     - 142
     - no
   * - ``window``
     - 107
     - no
   * - total
     - 4,639 of 12,344 registers
     - 292 of 625 gates

``beam_in``, ``ahb_regs``, ``cfg_sync``, ``status_sync`` and the ``hclk``
domain have no register gate.

Power
-----

Power is the sign-off's figure for the testbench's ``workload`` run at the
typical corner (1.20 V, 25 C), with ``sclk`` at the period of the grade.
The clock tree power is the sign-off's figure for the tree cells and the
clock gates.

.. list-table:: Power goals
   :header-rows: 1

   * - Figure
     - Standard grade (8.138 ns)
     - Fast grade (7.398 ns)
   * - workload power
     - at most 110.0 mW
     - at most 121.0 mW
   * - clock tree power
     - at most 21.0 mW
     - recorded, no bound

The workload does the same work at both grades, so its energy is the same
and the fast grade's bound is the standard grade's scaled by the clock,
110.0 x 8.138 / 7.398 = 121.0 mW. ``scripts/fast_configs.py`` writes the
scaled bound into the fast configurations. The clock tree bound is that of
release 1.1 and holds at the standard grade's clock.

Most of the power of release 1.3 was the internal power of register clock
pins, which is drawn in every cycle whether a register loads or not. The
registers took 72.7 of 122.5 mW at the standard grade, and 6,211 of them
held through a multiplexer on an enable (R30). A gate saves in proportion to
the share of time in which its registers hold, not to how often their
outputs change. Weighted by that share, R31 put the saving at about 19.5 mW
of register power less about 2.7 mW for the gates themselves, which gives
about 105.7 mW for the base at the standard grade.

.. list-table:: Measured power, mW
   :header-rows: 1

   * - Revision, grade
     - Power, release 2.2 (R43)
     - Power, release 2.3 (R46)
     - Clock tree, release 2.2 (R43)
     - Clock tree, release 2.3 (R46)
   * - base, standard
     - 103.87
     - 104.03
     - 17.20
     - 17.57
   * - base, fast
     - 114.06
     - 114.20
     - 18.87
     - 19.24
   * - narrowed, standard
     - 104.94
     - 104.98
     - 17.55
     - 17.45
   * - narrowed, fast
     - 115.22
     - 115.27
     - 19.25
     - 19.14

Release 2.1 read 103.45, 113.59, 103.82 and 114.00 mW with clock trees of
16.94, 18.58, 17.24 and 18.90 mW (R38), release 2.0 104.25, 114.44, 103.14
and 113.25 mW (R34), and release 1.3 122.5, 134.5, 123.0 and 135.1 mW (R28).
The spares, present since release 2.1, are held at constants and add
leakage alone.

The flow's own power report (``make report-power``) reads about 20% less
than the sign-off. Nearly all of the gap is internal power of the register
clock pins, because the two timers treat the default power group of the scan
flop's clock pin differently (R30). The goals are judged on the sign-off's
figure.

Detection latency
-----------------

Without back-pressure, and with hop boundaries at least 4,352 cycles apart
(5,120 at the nominal rate), the last record of a hop leaves at most 5,600
cycles after the hop boundary. The table gives the planned budget. The
testbench's latency run measures 4,668 cycles for the worst hop, and its
workload run measures 4,096 cycles a hop in steady state (run R07 in the run
records).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Hop start after the boundary (port register, pairing, write)
     - 8
   * - 16 windows at one bin per cycle
     - 4,096
   * - Read capture, window, butterfly and multiplier registers
     - 40
   * - Last frame leaving the FFT
     - 255
   * - Power, ridge and notch
     - 10
   * - CFAR on the last spectrum (256 + G + R + pipeline)
     - 290
   * - Output FIFO
     - 3
   * - Total
     - about 4,700

The margin is about 900 cycles. A frame-level buffer (256 cycles), or a CFAR
that reads any bin twice, would use most of it.

Corner-turn bandwidth
---------------------

The shared read bus carries one 64-bit word every step, 4,096 words a hop, of
which each bank sees one in five. Writes are 32 pair words a hop at the
nominal rate and at most one every two cycles at full input rate. A bank is
busy for reads one cycle in five, or two in a row at a window boundary, so
the two-entry write buffer never fills and the input stops only for the
store-full rule.

Area and outline
----------------

The plan counts about 9,600 flip-flops, two thirds of the cell area at
63.5 um2 for ``sg13g2_sdfrbpq_1``, and about 0.97 mm2 of cells after scan,
clock tree and repair. Utilization is (standard-cell area + macro area) /
(core area - keep-out area), fill and decap excluded. At 50% this gives a core
of about 3.9 mm2, about 2,330 by 1,660 um at 1.4:1. The measured synthesized
area and the outline derived from it are recorded in the run records.
From release 2.1 each revision also holds 141 groups of spare cells for late
changes in metal (23,536 um2, 1,128 logic spares, ``doc/layout.rst``), which
count in the utilization. Every logic cell must lie within 150 um (x plus y)
of a group, and the base and narrowed revisions stay at 50% and 56% on
release 2.0's dies.

The first estimate of 31,000 cells was low. The first synthesis (run R01)
counted 65,642 cells at COEF_WIDTH 14 for the cell area that the plan expects,
because the kit's cells are small (a 16 by 16 multiplier takes about 950), so
the planned size is about 66,000 cells. The limits' figure of 62,000 cells is
the basis of the size check, which accepts up to 1.5 times it (93,000
synthesized cells). Cells by unit, from R01's hierarchical synthesis at 16
bits:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - fft256
     - 30,074
     - 4,541
   * - cfar
     - 14,293
     - 3,653
   * - ridge
     - 4,628
     - 603
   * - hop_ctrl
     - 4,357
     - 1,155
   * - corner_turn
     - 3,215
     - 703
   * - window
     - 2,988
     - 109
   * - det_out
     - 2,854
     - 410
   * - ahb_regs
     - 1,632
     - 340
   * - bin_power
     - 1,509
     - 142
   * - cfg_sync
     - 1,110
     - 333

Verification
------------

The reference model (``model/``) implements this document at hop level in
Python. It writes stimulus and expected records for the testbench into
``tests/cases/``. The testbench drives the ports only, compares every record
with the model, and checks the port behaviour of the interface document.

The sign-off runs the twelve runs of ``tb/dfb_tb.sv`` that ``design.json``
lists. Its coverage and mutant checks also run two benches of the ports
listed as ``[[extra_bench]]`` in ``signoff/dfb.toml``, which do not count at
a release. ``tb/dfb_commit_tb.sv`` commits settings that clear the notch
while the pipeline is idle, and ends the next hop 0 to 13 cycles later, so
that one attempt has the grant in the cycle before the hop's push. The hop
reports bin 0 of its constant input only when it takes the committed set.
When it does, the other set stays free and the next commit must be granted
within 200 status reads. The ``ahb`` run of the main testbench ends with the
same race. ``tb/dfb_crossing_tb.sv`` drives the settings and status
handshakes against commits and sclk resets (``commit_after_busy``,
``sreset_open_transfer`` and ``sreset_status``). Its fourth run,
``sreset_twice``, gives two ``sresetn`` pulses close together and reads the
snapshot and the grant through a probe bound into ``cfg_sync``, so it runs on
the RTL alone (``make crossing-sim``), at both sclk periods. The other three
also run on both routed netlists (``make crossing-sim-netlist``).

The main testbench checks that ``ahb_hresp`` reads OKAY (0) and
``ahb_hreadyout`` reads 1 in every hclk cycle after power-up. The sign-off
runs it in a two-state simulator, which reads an undriven output as 0, so an
``ahb_hresp`` left without a driver passes there (R48). ``tb/dfb_xprop_tb.sv`` runs
in the four-state simulator (``make four-state``, in ``make ci`` and ``make
signoff``) from X: it releases both resets and then fails any X or Z on
``beam_ready``, ``det_valid``, ``scan_out``, ``ahb_hreadyout`` and
``ahb_hresp``, sampled before each edge of its clock, for 3,000 sclk cycles.
``make four-state-fails`` and ``make four-state-hresp-fails`` (both in
``make ci``) show it failing on a copy of the RTL whose output FIFO has no
reset, and on one whose ``ahb_regs`` leaves ``hresp`` undriven.

The ``bfp`` case overflows stage 6 of the FFT (see Block floating point
rule), so its run checks the path from the butterfly through
``status_sync`` to ``STATUS.fft_overflow`` and the bit's write-one-to-clear.
The saturation of the bin power (``rtl/bin_power.sv`` line 42) is the only
RTL branch that no run reaches.

The mutant check of the sign-off caught 28 of its 30 mutants and 15 of its 20
control mutants in R46, and left seven survivors. ``make prove-mutants``
proves four of them unobservable with the model checker, each in a unit that
holds the mutant's block and the blocks that read what it changes, with
every input of the unit free. The sign-off does not read these proofs, so
its mutant check counts all seven. The other three change a register only in
cycles in which nothing reads it, and no run or proof has decided them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 16
     - ``enable`` of the stage-2 delay macro stuck at 1
     - proved unobservable, 1 s
   * - 29
     - ``lead`` of the stage-2 twiddle multiplier without reset
     - not decided
   * - 90
     - ``best_bin`` of the ridge unit loaded while ``step`` is low
     - not decided
   * - 95
     - ``done_beam`` of stage 6 loaded every tick
     - proved unobservable, 2 s
   * - 98
     - last bins of the CFAR captured also on a frame's first sample
     - not decided
   * - 101
     - ``tag_beam`` of the stage-2 twiddle multiplier loaded on every tick
       but its own
     - proved unobservable, 10 s
   * - 108
     - ``out_frame`` of the bin power loaded on every step but the first
     - proved unobservable, 1 s

The proof times are those of ``make prove-mutants`` run again at commit
39dfc41, whose RTL is R46's. Mutant 106 (``load_taken`` of ``hop_ctrl``
stuck at 0) is caught by the commit race of the ``ahb`` run.
