Duleek-DFB interface
====================

Duleek-DFB takes 16 beams of complex baseband from the beamformer, forms a
256-bin spectrum of every beam every four samples, notches each beam's
reverberation ridge and reports the bins that stand above a circular
cell-averaging CFAR threshold. This document gives what is seen at the ports
and in the registers, to the cycle where it matters. The arithmetic behind the
records is defined in the specification (sections "Arithmetic" and "Ridge
tracker and notch").

Ports
-----

All sclk ports are sampled and driven on the rising edge of ``sclk``, all
control ports on the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``sclk``
     - in
     - 1
     -
     - south
     - sample clock, 122.88 MHz
   * - ``sresetn``
     - in
     - 1
     - async
     - south
     - sclk domain reset, active low, asserted asynchronously, released
       through a two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 50 MHz, asynchronous to sclk
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - hclk domain reset, active low, asserted asynchronously, released
       synchronously to hclk by the system
   * - ``beam_valid``
     - in
     - 1
     - sclk
     - west
     - input word valid
   * - ``beam_data``
     - in
     - 32
     - sclk
     - west
     - ``[15:0]`` I, ``[31:16]`` Q, two's complement
   * - ``beam_ready``
     - out
     - 1
     - sclk
     - west
     - input word accepted when ``beam_valid`` and ``beam_ready`` are high
   * - ``ping_start``
     - in
     - 1
     - sclk
     - east
     - one-cycle strobe that restarts the range count
   * - ``ping_index``
     - in
     - 8
     - sclk
     - east
     - ping number, sampled with ``ping_start``
   * - ``det_valid``
     - out
     - 1
     - sclk
     - south
     - detection record valid
   * - ``det_data``
     - out
     - 64
     - sclk
     - south
     - detection record
   * - ``det_ready``
     - in
     - 1
     - sclk
     - south
     - record taken when ``det_valid`` and ``det_ready`` are high
   * - ``ahb_hsel`` .. ``ahb_hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - south
     - always high: the slave inserts no wait states
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - always low (OKAY)
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - low in functional operation; high bypasses the sclk reset
       synchronizer for scan
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - shift
     - north
     - scan chain inputs, chains 0 to 6 on sclk, chain 7 on hclk
   * - ``scan_out``
     - out
     - 8
     - shift
     - north
     - scan chain outputs

``test_mode`` and ``scan_en`` must be low in functional operation. Before scan
insertion ``scan_out`` is driven low.

Beam input
----------

Words arrive in beam order 0 to 15. The first word accepted after the sclk
reset is beam 0 of time sample 0, and every accepted word advances the beam
number. There is no framing signal, so a lost or extra word shifts the beam
numbering until the next sclk reset.

Sixteen accepted words make one time sample, and four time samples (64 words)
make one hop. The hop boundary is the cycle in which the hop's 64th word is
accepted at the port. Each hop boundary increments the range count.

``beam_ready`` is low while the sclk domain is in reset, until the sclk domain
holds a loaded settings set, and while the store is full. The store is full
when the next word belongs to a hop 17 or more hops after the oldest hop whose
windows have not all been read, so the input can run up to 16 hops ahead of
the processing. Beyond these three conditions ``beam_ready`` never falls: in
particular a busy memory bank never stalls the input. ``beam_ready`` may fall
in any cycle, including one in which ``beam_valid`` is low, and a word offered
while it is low is simply not taken.

The store holds 320 samples of every beam. The first hop whose windows are
computed is hop 63 after the sclk reset, the first with 256 samples of every
beam. Hops 0 to 62 produce no spectra but count for the range index.

Ping and range
--------------

The range count (12 bits, wrapping at 4,096) and the ping register (8 bits)
are cleared by the sclk reset. At every hop boundary the hop takes the current
range count and ping register, and the range count then increments.

When ``ping_start`` is high in a cycle, the ping register takes ``ping_index``
and the range count is cleared, so the first hop whose boundary comes in a
later cycle carries range 0 and the new ping. A hop whose boundary falls in the
same cycle as ``ping_start`` keeps the old ping and range and is not counted
again. ``ping_start`` is ignored while the sclk domain is in reset, and it is
taken in the first cycle after the reset ends.

Detection records
-----------------

Each hop gives 16 spectra, beams 0 to 15 in order. Every bin of a spectrum
that is not notched and whose power exceeds its CFAR threshold gives one
record. Records of a spectrum leave in ascending bin order, spectra in beam
order, hops in input order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - ``[63:60]``
     - beam
     - beam number 0 to 15
   * - ``[59:52]``
     - ping
     - ping index of the hop
   * - ``[51:40]``
     - range
     - range index of the hop
   * - ``[39:32]``
     - bin
     - Doppler bin 0 to 255 in natural order (bin k is k x 375 Hz,
       bins 128 to 255 are the negative frequencies)
   * - ``[31:16]``
     - power
     - bin power in the record float format
   * - ``[15:0]``
     - threshold
     - CFAR threshold in the record float format

The record float format is unsigned, with a 6-bit exponent ``e`` in bits
``[15:10]`` and a 10-bit mantissa ``m`` in bits ``[9:0]``. It stands for
``m x 2^e``. A value ``V`` is encoded with ``e = max(0, L - 10)``, where ``L``
is the bit length of ``V``, and ``m = V >> e`` (truncated). Codes compare as
unsigned integers in the same order as the values they encode. Power and
threshold are given on one scale, ``(I^2 + Q^2) x 4^E`` of the FFT output
with block exponent ``E``, as the specification defines.

``det_valid`` stays high until the record is taken, and ``det_data`` does not
change while ``det_valid`` is high and ``det_ready`` is low. The output holds
four records. When it is full the whole processing pipeline stops, from the
store read to the CFAR, and resumes without loss, so back-pressure of any
length and pattern changes no record. Held long enough, back-pressure fills the
store and ``beam_ready`` falls.

Throughput and latency
----------------------

The processing runs at one bin per cycle. With ``beam_valid`` and
``det_ready`` held high a hop takes 4,096 cycles plus a gap of at most 16
cycles between hops, against 5,120 cycles of input at the nominal rate.

Without back-pressure, and with hop boundaries at least 4,352 cycles apart
(5,120 at the nominal rate), the last record of a hop leaves at most 5,600
cycles after the hop boundary. The budget is derived in the specification (section
"Detection latency").

Control registers
-----------------

The control port is an AHB-Lite slave with no wait states and an OKAY response
to every transfer. Addresses are byte addresses, and registers are 32 bits
wide at word addresses. Writes of any size update the addressed bytes only
(``hsize`` and ``haddr[1:0]`` select the byte lanes). Reads return the whole
word. Unused addresses read as zero and ignore writes, as do the unused bits of
a register. ``htrans`` IDLE and BUSY transfers and transfers with ``hsel`` or
``hready`` low have no effect. ``hburst``, ``hprot`` and ``hmastlock`` are
ignored. A read in the data phase right after a write to the same register
returns the new value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x44464201
     - block identifier
   * - 0x004
     - ``CONTROL``
     - 0
     - RW
     - 1
     - ``notch_enable``
   * - 0x008
     - ``COMMIT``
     - 0
     - WO
     - 0
     - writing 1 sends the settings registers to the sclk domain, reads 0
   * - 0x00C
     - ``STATUS``
     - 0
     - W1C
     - 0
     - ``fft_overflow``: an FFT stage saturated since the bit was cleared
   * -
     -
     - 1
     - W1C
     - 0
     - ``sclk_reset``: the sclk domain was reset since the bit was cleared
   * -
     -
     - 2
     - RO
     - 1
     - ``commit_busy``: a settings transfer is in flight or waiting, with
       or without a commit, or one from before ``hresetn`` is being closed
   * -
     -
     - 3
     - RO
     - 0
     - ``sclk_configured``: the sclk domain holds a loaded settings set
   * - 0x010
     - ``SPEED``
     - 15:0
     - RW
     - 0
     - ownship speed, signed
   * - 0x014
     - ``DOPPLER_SCALE``
     - 15:0
     - RW
     - 0x0100
     - bins per unit of speed, unsigned 8.8
   * - 0x018
     - ``RIDGE``
     - 6:0
     - RW
     - 4
     - ``search_width``, bins either side of the prediction
   * -
     -
     - 22:16
     - RW
     - 2
     - ``notch_width``, bins either side of the notch centre
   * - 0x01C
     - ``CFAR``
     - 1:0
     - RW
     - 1
     - ``reference_code``: R = 4, 8, 16 for codes 0, 1, 2; code 3 acts as 2
   * -
     -
     - 5:4
     - RW
     - 1
     - ``guard``: G = 0 to 3 guard cells per side
   * - 0x020
     - ``ALPHA``
     - 15:0
     - RW
     - 0x0800
     - threshold factor, unsigned 8.8
   * - 0x040 + 4b
     - ``BEAM_COS[b]``
     - 15:0
     - RW
     - 0
     - direction cosine of beam b (b = 0 to 15), signed 1.15

``CONTROL``, ``SPEED``, ``DOPPLER_SCALE``, ``RIDGE``, ``CFAR``, ``ALPHA`` and
``BEAM_COS`` form the settings. They take effect only through a commit.

Settings transfer
-----------------

A write of 1 to ``COMMIT`` starts a transfer of a snapshot of all settings
registers, taken at the end of that write's data phase, to the sclk domain.
The registers stay writable without wait states during a transfer, and a
write then changes only the register, never the snapshot in flight. A commit
made while a transfer is in flight is remembered, and when that transfer ends
a new snapshot of the registers at that time is sent. Several commits during
one transfer give a single further transfer. ``commit_busy`` is high from the
commit until the last transfer has been acknowledged, and a commit made while
it reads 0 sends the registers as they are at the end of its own data phase.
``commit_busy`` is also high while a transfer without a commit is in flight or
waiting (after an sclk reset), and after ``hresetn`` until the sclk domain has
closed any transfer from before that reset, which takes at least two hclk
cycles.

The sclk domain keeps two settings sets. Every hop takes the set that is the
newest loaded one at its boundary and uses it for all 16 of its spectra, from
the window to the last record, whatever is committed later. A transfer is
loaded only into a set that no hop waiting in the store or in processing
refers to. If the newest set has not been taken by any hop yet it is
overwritten, otherwise the other set is loaded once its last hop has left the
CFAR. Until then the transfer waits and ``commit_busy`` stays high, so a
backlog of hops delays a commit but never changes the settings of a hop.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - hclk domain
     - sclk domain
   * - ``hresetn`` alone
     - registers to their reset values, ``fft_overflow`` and ``sclk_reset``
       cleared, no transfer started; a transfer already acknowledged by the
       sclk domain is complete, one not yet seen by the sclk domain may
       complete with the snapshot taken at its commit; ``commit_busy`` reads 1
       until the sclk domain has closed that transfer
     - keeps running with its loaded settings
   * - ``sresetn`` alone
     - keeps its registers; sets ``sclk_reset``; sends the settings
       registers without a commit, as they are when the hclk domain sees the
       sclk reset end, in place of any transfer that the sclk domain had not
       loaded; ``commit_busy`` reads 1 from the reset until they are loaded
     - store, pipeline, records, range count and ping register emptied or
       cleared; ``beam_ready`` rises once the settings are loaded

After ``hresetn`` rises, a transfer in the first hclk cycle is accepted.
After the sclk reset ends (two sclk cycles after ``sresetn`` rises, through
the synchronizer), ``beam_ready`` stays low until the settings arrive, so no
word is lost, and a ``ping_start`` in the first cycle is taken. After both
resets, the default registers are sent without a commit, so the block runs
with the reset values of the table above. ``sclk_reset`` then reads 1 once
both domains are out of reset.

The registers sent after an sclk reset are taken about three hclk cycles
after ``sresetn`` rises, after the last pulse if there are several, so
writes made during a long sclk reset take effect without a commit. An FFT overflow whose report is in flight when the sclk
domain is reset may be lost, while ``sclk_reset`` is always set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write while a transfer is in flight
     - register updated at once, snapshot in flight unchanged
   * - Commit while a transfer is in flight
     - remembered, the latest registers are sent when the transfer ends
   * - Commit while the sclk domain is in reset
     - the transfer waits for the reset to end and then completes; the bus
       never waits
   * - Commit while both sets are taken by waiting hops
     - the transfer waits until the older set is free
   * - Commit and hop boundary close together
     - the hop takes the newest set loaded before its boundary cycle; the
       load time is not visible at the ports, so software that needs a
       known hop reads ``commit_busy``
   * - ``ping_start`` in a hop boundary cycle
     - the boundary hop keeps the old ping and range, the next hop gets
       range 0
   * - Two ``ping_start`` strobes in one hop
     - the later one wins
   * - Word offered while the store is full
     - not taken (``beam_ready`` low)
   * - Write and read of one register in back-to-back transfers
     - the read returns the written value
   * - ``STATUS`` write-one-to-clear and a new event in the same cycle
     - the event wins, the bit stays set
