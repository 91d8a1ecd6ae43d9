Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from reading the plan and the requirements. Each
finding below is either fixed in the specification or stated as not a fault,
and each names the testbench run (``+test=NAME``) or the flow run that covers
it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One CFAR delay line needs 256 + G + R cycles a spectrum while spectra
       come every 256. At G = 7, R = 16 the reader slips 23 cycles a
       spectrum, and from the third spectrum bit-reversed writes overwrite
       unread bins.
     - high
     - Consecutive spectra overlap in the CFAR: captured wrap cells serve
       the ending and the starting spectrum, the sums load precomputed
       starting values, G is limited to 0 to 3, and early writes of bins
       240 and 248 have holding registers.
     - ``cfar_wrap`` (G = 3, R = 16, back-to-back spectra with distinct
       wrap powers); ``workload`` and ``latency`` figures
   * - 2
     - Block floating point judged stage by stage ignores upstream scaling.
       A 0.2 full-scale tone: the first hop scales every stage, the second
       scales none and stages 3 to 8 saturate.
     - high
     - Scale pattern chosen in stage order, each previous peak corrected
       by the change of upstream scaling before the half-scale test.
     - ``bfp`` (0.2 full-scale tone from reset, decaying level, full-scale
       input; spectra and overflow flag against the model)
   * - 3
     - Range, ping and settings go stale when hops queue: one latched tag
       is overwritten before a hop's records leave, and a commit changes G,
       R and the notch of spectra still in the pipeline.
     - high
     - A queue of 17 hop records written at the input boundary and carried
       by every frame; two settings sets, each frame using the set of its
       hop.
     - ``backpressure`` (det_ready low across a boundary with a ping in the
       gap), ``settings``
   * - 4
     - North and south pins at 0.85 W fall into the narrowed outline's
       eastern tenth.
     - high
     - North and south pins west of 0.78 W of the base die and clear of
       the macros.
     - floorplan check in CI on both outlines
   * - 5
     - A reset of one domain corrupts the settings handshake: an hclk reset
       just after a commit clears the data while the sclk side holds the
       request; after an sclk reset the input waits for software.
     - medium-high
     - Snapshot registers without reset, acknowledge synchronizers reset to
       busy, automatic resend after an sclk reset.
     - ``resets``, ``ahb``
   * - 6
     - An access in the first cycle after a reset is lost: a synchronized
       hresetn drops the first address phase, and ping_start after sresetn
       is dropped silently.
     - medium
     - hresetn used directly with its release timed as an input; ping_start
       ignored only while in reset, and its outcome stated.
     - ``ahb`` (transfer in the first hclk cycle), ``resets``
   * - 7
     - SRAM hold was planned for the wrong pins: the slow view asks 0.85 ns
       on A_ADDR and 0.4 ns on the enables besides 1.05 ns on A_DIN, while
       A_BM needs no function.
     - low
     - A_BM tied high; address, enables and data listed as hold items.
     - hold reports of the first clock tree run (runs/)
   * - 8
     - A corner-turn write can wait two cycles because the last and first
       reads of adjacent windows hit the same bank.
     - low
     - Two-entry write buffer.
     - ``workload`` with an RTL assertion that no write waits more than two
       cycles, and the port check that beam_ready falls only when the store
       is full
   * - 9
     - The cell and flop estimate was too low for the CFAR.
     - low
     - Estimates raised.
     - first synthesis, cells and flops by module (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - With G = 3, R = 16 an output stall stops the CFAR reads near cell 0
       while the FFT keeps writing the next spectrum, so writes of bins 244
       and 252 replace captured last bins that the running sum still needs.
     - high
     - One enable (``step``) moves the store read, the FFT output, the CFAR
       writes and the CFAR reads together, so an output stall freezes all
       of them and the offsets between writes and reads never change.
     - ``cfar_wrap`` with short det_ready low pulses while early cells are
       evaluated
   * - 11
     - Two settings sets cannot serve 17 queued hops: with hops waiting on
       sets A and B, a third commit overwrites A under hops that still need
       it.
     - high
     - A set is loaded only when no waiting or running hop refers to it;
       until then the acknowledge is withheld and commit_busy stays high.
       A set no hop has taken yet is overwritten first.
     - ``settings`` (commits made while hops wait in the store)
   * - 12
     - A register write or commit during a transfer had no defined outcome,
       for example while the sclk domain is in reset.
     - medium
     - Transfers send a snapshot; the registers stay writable with no wait
       states; a commit during a transfer is remembered and the latest
       registers are sent when the transfer ends.
     - ``settings`` (commit without waiting, then writes and a commit),
       ``ahb``
   * - 13
     - The first-bin registers of spectrum N are replaced by spectrum N+1's
       first reads before N's last cells subtract them (G = 1, R = 4: sum
       -500 instead of 400).
     - high
     - Each first-bin register is loaded from the delay line late enough
       that the ending spectrum is done with the old value.
     - ``cfar_wrap`` (targets in the last three bins, G from 1 to 3)
   * - 14
     - The notch centre was defined by a search of a spectrum that is no
       longer stored once the speed changes.
     - medium
     - The peak found around the old prediction is stored and used only if
       it lies within the search width of the new prediction, otherwise
       the prediction is the centre; ties go to the lowest bin.
     - ``ridge``
   * - 15
     - The hop that receives range 0 after ping_start was undefined, and
       the boundary depended on internal write arbitration.
     - medium
     - The boundary is the acceptance of the hop's 64th word at the port.
       The first hop whose boundary comes after the strobe's cycle gets
       range 0 and the new ping, so a strobe in the boundary cycle applies
       from the next hop.
     - ``ping``

Review of the first full pass
-----------------------------

A third set of findings came from reading the landed layout, records and
documents after the first whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 16
     - The core's Metal5 mesh was tied to TopMetal1 alone, so it carried
       almost none of the rails' current while it took about 7% of the
       Metal5 tracks that the corner-turn read buses need.
     - medium
     - The core mesh is removed, and Metal5 carries the SRAM grid alone.
     - R12 (drop, global-route overflow and Metal5 wire before and after)
   * - 17
     - The floorplan check did not finish on the routed database.
     - medium
     - The wire loop compares the decoder's numeric opcode, chains are
       followed through buffers and inverter pairs, and the keep-out is
       judged on wire segments. The check runs on the routed database in
       ``make signoff``.
     - R12, R13; ``check-floorplan-final-fails``
   * - 18
     - No stimulus had reached FFT overflow or bin-power saturation.
     - medium
     - The growth of a stage's peak between hops is bounded in the
       specification (Block floating point rule). Stage 6 can grow 2.16
       times, so the ``bfp`` case overflows and the status path is tested
       from the ports. Bin-power saturation stays open. Release 1.2 shows
       with the model's arithmetic that it needs the last unscaled stage of
       a frame to reach -32,768 in both parts of one output.
     - ``bfp``; R10; ``make bin-power-reach``, R23
   * - 19
     - Eight surviving mutants were judged equivalent by reasoning only.
     - medium
     - A commit-race bench catches mutant 106. The equivalence runs leave
       16 unequal at an SRAM pin and 29, 90, 95, 98, 101 and 108
       undecided, so seven stay open. In release 1.2 the main testbench's
       ``ahb`` run catches 106, the model checker proves 16, 95, 101 and 108
       equal in units that hold the blocks reading what they change, and
       29, 90 and 98 stay open.
     - R08; ``commit_race``; R23, ``make prove-mutants``
   * - 20
     - The planned size of 31,000 cells was low, and 62,000 was called a
       ceiling that the design exceeds.
     - low
     - The planned size is about 66,000 cells, from the first synthesis,
       and 62,000 is the basis of the size check.
     - R01; specification (Area and outline)
   * - 21
     - The layout pictures were drawn with an open tool without a recorded
       failure of the place-and-route tool.
     - low
     - The place-and-route tool's ``save_image`` writes nothing, which
       ``tools/README.rst`` records.
     - ``tools/README.rst`` (Pictures)
   * - 22
     - The sclk tree is 17 to 18 levels deep, and the 5% derate applies to
       every part of it that two registers do not share.
     - low
     - The structure is reported by the clock check and explained in
       ``doc/layout.rst``. Release 1.0 kept the tree, since the slack held
       the margin. Release 1.1 rebuilds it with 10 levels at most.
     - R12, R13 (``make check-clocks``); R16

Review of release 1.0
---------------------

These findings came from reading release 1.0 (commit cac0d1d) and its
records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 23
     - The port budgets count from the mean sclk arrival at the port
       registers, 1.879 ns in the base and 2.144 ns in the narrowed
       revision at the slow corner (R13), and the integration notes gave
       neither figure.
     - medium
     - ``doc/integration.rst`` gives the arrival for each revision and
       corner from the sign-off of release 1.1.
     - R17
   * - 24
     - The views were checked only against each other and the routed
       database.
     - medium
     - The LEF is read by the router as a macro in a top of one instance,
       and the Liberty by the timing tool with the delivered constraints,
       with the port arcs against the port budgets.
     - R19; ``make chip-read``, ``chip-read-fails``
   * - 25
     - The hold cells and the tie cells were counted nowhere.
     - low
     - ``make report-clock-tree`` counts both by the pins that they serve.
       The base's 10,826 reset pins of registers without a reset hang on
       one tie cell through 1,965 buffers.
     - R15, R16
   * - 26
     - The floorplan check passed any utilization from 0.40 up to the
       target, so a narrowed outline at 52% would have passed.
     - medium
     - A routed revision must be at its target in whole percent (50 and
       56). A placed design, before the tree and repair, is still held to
       the range.
     - ``check-floorplan-utilization-fails`` (a narrowed layout at 53%)

Review of the clock tree plan
-----------------------------

The plan of the clock tree work was read against the requirements, the plan
and release 1.0 before it started, and changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 27
     - Register clock gating by synthesis would give each small group of
       registers a gate of one size with no tree of its own (slew and
       fanout limits on its clock pins), would save little on a workload
       that runs at full rate, and would change the frozen netlist.
     - medium
     - Dropped. The tree is rebuilt by buffering and sizing alone.
     - R16 (``frozen`` and the proof against release 1.0)
   * - 28
     - The flow's vectorless estimate at the slow corner (183 mW against
       the sign-off's 127.8 mW) is no measure of a tree's power.
     - medium
     - Every trial is judged at the typical corner with the clocks at the
       workload's rate (``flow/report_clock_power.tcl``, calibrated on
       release 1.0), and each routed candidate by the sign-off's power
       check.
     - R15, R16
   * - 29
     - A tree that clocked the SRAMs with the registers would cost hold
       cells at 612 macro inputs, and both outlines sit within about 0.5%
       of their utilization targets.
     - medium
     - The clock check fails an SRAM clocked after its branch's registers
       or not ahead of them on average. Every record carries the
       utilization.
     - ``check-clocks-sram-fails``; R16, R17
   * - 30
     - Goals on the slack must bind the worst setup and hold figures, and a
       missed goal must hold the release back.
     - medium
     - The sign-off configurations carry goals on ``setup_slack_ns``,
       ``hold_slack_ns`` and ``clock_power_mw`` for each revision, so a
       miss leaves the sign-off open.
     - R17, R18
   * - 31
     - A rebuilt tree must keep the netlist that the chip holds.
     - high
     - The base's configuration has a ``[frozen]`` table against its own
       placed database before the tree, whose hash equalled release 1.0's
       up to release 1.2 (release 1.3 places the same netlist again, row
       39), and both routed netlists are proved equal to 1.0's register by
       register.
     - R16; ``make equiv-release``

Review of the hand-off plan
---------------------------

The plan of the hand-off work of release 1.2 was read against the
requirements, the plan and release 1.1 before it started, and changed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 32
     - Rebuilding the reset tie saves about 4,500 um2 at best under the
       fanout limit of 8 (1,354 tie cells of 7.26 um2 in place of 1,979
       buffers), and one tie cell for each of the 10,826 pins would add
       about 64,600 um2 and break both utilization targets.
     - low
     - Dropped. The layout stays, and the README gives the 4,500 um2.
     - README (open items), ``make report-clock-tree``
   * - 33
     - A cell-area goal derived from the change that it judges, with a
       margin below the 1,337 um2 by which two layouts of one netlist
       differ, measures nothing.
     - low
     - Dropped. The goals stay those of release 1.1.
     - ``signoff/dfb.toml``, ``signoff/dfb_narrow.toml``
   * - 34
     - Distinct top cell names for the two revisions would break the
       benches, the gate-level runs and the netlist proofs, which all
       instantiate ``dfb``.
     - medium
     - Dropped. Both revisions keep the top ``dfb``. The chip carries one
       instance, and the revisions differ by die width.
     - ``make chip-read`` on both revisions' views
   * - 35
     - An extra bench counts for neither coverage nor mutants at a release.
     - medium
     - New tests go into the main bench.
     - ``tb/dfb_tb.sv``; the release run
   * - 36
     - The stage loader takes the first database of the stage number
       before it, so a new layout stage would be skipped silently by the
       next one.
     - medium
     - No stage is added. The narrowed tree's skew bound stands inside its
       clock tree stage.
     - ``flow/narrow/8_clock_tree.tcl``

Review of release 1.2 and of the fast grade's plan
--------------------------------------------------

Release 1.2 was read once more before the fast grade was planned, and the plan
of the fast grade was read against the requirements, the plan and release 1.2
before layout work started. Each finding was handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 37
     - R19 and R22 named build folders outside the checkout by absolute
       paths, which a clone cannot follow.
     - low
     - Both records name the clean build by the commit it was built from
       and its files by their paths from that build's root.
     - R19, R22
   * - 38
     - The README said that releases 1.0 and 1.1 stay buildable from their
       tags, and the ``equiv-release`` note started from a ``v1.0`` tag,
       while a clone carries no tags.
     - medium
     - Releases are named by commit (1.0 cac0d1d, 1.1 7154ba2, 1.2
       52b7f2e). ``make equiv-release`` builds release 1.0's routed base
       from cac0d1d itself and holds it to the committed hashes.
     - README, R26
   * - 39
     - Setup repair at 7.398 ns on hundreds of multiplier endpoints would
       copy gates and swap pins, which the base's stages allowed and the
       frozen check accepts, and a period variable that reached synthesis
       would map a new netlist.
     - high
     - The base keeps its logic from the tree on, as the narrowed
       revision does, and setup repair runs with ``-skip_gate_cloning
       -skip_pin_swap``. Synthesis runs without ``SCLK_PERIOD_NS``, and
       ``make signoff`` holds ``synth.v`` to release 1.0's hash and proves
       both routed netlists equal to release 1.0's (``make
       equiv-release``).
     - R27, R28 (``check-synth-netlist``, ``equiv-release``, ``frozen``)
   * - 40
     - Every bench run gets the first clock's period of ``design.json``
       appended, so the fast levels' power and IR drop would be taken from
       122.88 MHz activity and fail the sign-off's period check, or judge
       the drop below full load.
     - high
     - The fast configurations name their workload ``test=workload
       +period_ns=7.398``, and the bench takes the first ``+period_ns``.
     - The fast levels' ``power`` and ``ir`` checks in R28
   * - 41
     - The narrowed revision removes the base's buffers and builds its own
       tree, so skew buffers placed only in the base would vanish and the
       narrowed stage-6 twiddle path would return to about -0.2 ns.
     - high
     - Useful skew is a step of both tree stages, which finds its
       registers by query from that revision's own timing after its tree.
     - R27 (skew counts of each revision)
   * - 42
     - Kept at 8.0 ns, the crossing bound would be longer than an sclk
       period of 7.398 ns, against its written reason.
     - medium
     - ``constraints/func.sdc`` bounds the crossings by the shorter of
       8.0 ns and the sclk period, and its reason says so.
     - The fast levels' ``sdc`` and ``exceptions`` checks in R28
   * - 43
     - In R21 a tree that looked balanced at the tree stage read 0.298 ns
       of port skew at sign-off, so a port-register arrival judged at the
       tree stage says nothing of what the chip sees.
     - medium
     - The revisions' mean ``sclk`` arrival is judged on the sign-off's own
       figures. The narrowed routed ECO matches it to the base's on
       extracted wires scaled as the sign-off scales them, after routing.
     - R27, R28 (``clock_arrival_sclk_*`` figures of all four levels)
   * - 44
     - The flow timed every corner on the nominal extracted capacitance,
       which the sign-off scales by 1.12 at the slow corner and 0.88 at the
       fast one, so the routed repairs left a weak cell on a 60 fF net 0.47
       ns slower at sign-off than in the flow.
     - high
     - The routed repairs and the flow's timing reports read the extraction
       scaled by corner (``read_extracted`` in ``flow/timing.tcl``).
     - R27 (run 3)
   * - 45
     - A global placement at the fast period puts the registers elsewhere,
       and the scan stitch, which orders each chain by location after
       global placement, then builds other chains. The routed netlists
       differ from release 1.0's in every scan path, which the proof
       against release 1.0 rejects (10,163 points in the first recorded
       run of release 1.3).
     - high
     - Synthesis and the stages up to placement keep the standard period,
       so that ``7_detail_place.def`` is release 1.0's file and its chains
       stay. The fast period drives the tree, its repair and the routed
       repairs.
     - R27 (run 4), R28 (``equiv-release``)

Review of the clock-gating work
-------------------------------

Release 2.0 takes up the register clock gating that row 27 dropped while the
netlist was frozen. Its netlist is new, so rows 31, 39 and 45, which held the
netlist to release 1.0's, apply to releases 1.1 to 1.3 alone. The clock-gating
work was reviewed with these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The tree builder leaves a small gate beside its registers without a
       tree, with the registers on the gate's own output net, which the
       project's clock check and the sign-off both fail.
     - high
     - Both tree stages put one ``sg13g2_buf_2`` between every such gate and
       its registers (``flow/gate_buffers.tcl``), so every gate has a
       buffered tree behind it.
     - ``make check-clocks`` on both revisions; the sign-off's clocks check
       (R32, R34)
   * - 47
     - The fast configurations are generated from the standard ones and
       would copy the standard grade's power goal of 110.0 mW, which the
       fast grade's clock alone exceeds.
     - medium
     - ``scripts/fast_configs.py`` scales the goal by the period ratio,
       110.0 x 8.138 / 7.398 = 121.0 mW.
     - ``make check-fast-configs``, and ``check-fast-configs-fails``, which
       must see a copied bound rejected
   * - 48
     - Enables chosen at 8.138 ns can miss their gating checks at 7.398 ns
       once the logic is fixed after placement, and useful skew looked at
       data pins alone, so it never moved a late gate.
     - high
     - Synthesis times every clock, and every layout stage ``sclk``, at
       7.398 ns. Useful skew and setup repair count the gates' enable pins,
       and the flow's timing reports give the gating slack of each scene
       (``flow/report_timing.tcl``).
     - R32 and R34 (gating slack after the tree and on the routes); the
       fast levels' slack checks (R32, R34)
   * - 49
     - The saving rests on how long the enables hold their registers, not
       on how often the outputs change, and the clock power report counted
       every gate as open in every cycle.
     - medium
     - ``make report-power`` splits the registers by the share of the
       workload in which their enable is low. ``flow/report_clock_power.tcl``
       runs each gate's branch at the share of the workload in which its
       enable is high. Workload power goals bind all four levels.
     - R30; the power goals of all four levels (R32, R34)
   * - 50
     - The outline moves with the new netlist, while the locked die-area goal
       of 4,686,000 um2 is only a ceiling, so a die that changed below it
       would pass unnoticed.
     - medium
     - The new base die (4,570,600 um2) and narrowed die (4,081,500 um2) are
       goals of the configurations, from R32. The floorplan check holds each
       routed revision at its utilization, and the integration notes give
       the new sizes.
     - R32, R34; ``make check-floorplan-final``; ``doc/integration.rst``

Review of the spare-cell work
-----------------------------

Release 2.1 puts spare cells and tie cells beside their loads into both
revisions on release 2.0's outlines, and adds a stage that makes a late
change in metal alone. The plan of this work was reviewed against the
requirements, the plan and release 2.0 before the work began, with these
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - Spares added in the layout, or in the synthesized netlist alone, may
       be refused register by register by ``equiv`` and ``rtl``, since the
       frozen RTL holds no spare.
     - high
     - One spare of every kind, the register's clock, reset and scan pins
       tied, was put into release 2.0's routed base first and judged by the
       sign-off's logic and timing checks. Both logic checks took it with
       no setting and listed no spare, so the spares stay in the layout
       alone and the RTL stays at its freeze.
     - R36; ``equiv`` and ``rtl`` of all four levels (R38)
   * - 52
     - The narrowed rebuild would drop or renew the spares, and a late
       change mapped onto a base spare would then break the narrowed
       revision's check against the base.
     - high
     - The narrowed outline stage stops unless every spare instance of the
       base is kept, spares are under ``dont_touch`` so buffer removal
       leaves them, and the groups are placed again over the narrowed core
       with a distance check of their own. The ECO stage's mapping chooses
       each spare for both revisions at once.
     - ``make narrow-checks`` (``check-spares``), the narrowed ``frozen``
       check (R38); the trial's mapping and both revisions' ``equiv``
       (R39)
   * - 53
     - A fresh synthesis of the changed RTL differs from the routed netlist
       in hundreds of cells and may need a new clock gate, which no spare
       provides.
     - medium
     - The stage takes a netlist patch in spare kinds, an enable being made
       with a spare multiplexer. The patched RTL is synthesized in a folder
       of its own as the equivalence reference, and ``build/synth`` stays
       held to its hash.
     - ``make eco-trial-synth``, ``eco-trial-equiv`` and
       ``check-synth-netlist`` (R39)
   * - 54
     - A trial judged without the kit's DRC and LVS, or with the used spares
       excepted from the base-layer check, could pass a change that fails at
       the foundry or breaks a chain.
     - high
     - The trial's configurations run DRC and LVS on a GDS streamed from the
       changed database and keep ``base_layers``, ``pins`` and ``outline``
       with no exception, and ``make scan-sim`` shifts through the changed
       netlists.
     - R39
   * - 55
     - The flow cures antennas with new diodes alone, which a metal-only
       change cannot add.
     - medium
     - Every group holds an unconnected spare diode, which the stage wires to
       a net that breaks the antenna rules. A fault left after its rounds
       stops the stage and leaves the release database as it was.
     - ``make metal-eco-fails`` (the stop seen on a floating net with the
       antenna ratios cut to a hundredth and no diode allowed, and the
       router's layer changes seen to cure a gate on wires of 1.5 mm); the
       trial's ``antenna`` checks (R39). The stop on real ratios was not
       seen, because no wire of the trials broke them

Review of release 2.1's crossings and views
-------------------------------------------

These findings came from directed runs at the ports of release 2.1's RTL
(commit e3af599), at COEF_WIDTH 14 and 18, with sclk at 8.138 and 7.398 ns
and hclk at 20 ns with a drifting phase, and from reading the views stage.
Each of the first three fails on that RTL in its own run of
``tb/dfb_crossing_tb.sv`` (run R41).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - ``commit_busy`` fell in the cycle in which the acknowledge arrived,
       two to four hclk cycles before the handshake was idle. A commit in
       those cycles was deferred, and its snapshot was taken when the
       handshake became idle, with a register written after the commit
       (ALPHA 0x1dc sent in place of 0x072). After ``hresetn``, and during
       the transfer sent without a commit after an sclk reset, the bit read
       0 while a commit would also have been deferred.
     - high
     - ``commit_busy`` is made of the request, the synchronized acknowledge,
       the open flag of row 60 (inverted) and the pending commit, so a commit
       made while it reads 0 starts at once. The interface states what the bit
       reads after each reset.
     - ``+test=commit_after_busy``
   * - 57
     - After ``sresetn`` alone with a settings transfer in flight or waiting
       behind a backlog, the sclk side granted the request from before its
       reset as soon as the reset ended, and ``sclk_configured`` rose again
       before the hclk side was idle, so the registers written since were
       never sent (A1 and S2 ran in place of A2 and S3).
     - high
     - No grant follows an sclk reset until the hclk side has copied the
       registers into the snapshot after seeing the reset end, and an open
       request takes that snapshot, so the first set loaded after the reset
       is the registers as they are after it, for a reset of any length
       (the mechanism is that of row 60).
     - ``+test=sreset_open_transfer`` (cases A and B)
   * - 58
     - A short ``sresetn`` pulse during a status handshake let the hclk side
       acknowledge the cut request after the sclk side had sent the reset
       event, and that acknowledge closed the new request, so
       ``sclk_reset`` was lost. The event snapshot also changed while the
       hclk side could sample it.
     - medium
     - After an sclk reset the sclk side sends nothing until the hclk side
       has answered that it sees the request and its own acknowledge low,
       and until that answer has fallen again. The crossing reasons of
       ``signoff/dfb.toml`` state the qualification of both snapshots as it
       now is.
     - ``+test=sreset_status``; the ``crossings`` check (R42)
   * - 59
     - The views stage wrote the slow and fast SPEF files with nominal
       capacitance and built the timing models on them, while the sign-off
       scales extracted capacitance by 1.12 at slow and 0.88 at fast. The
       models and the chip reading were less pessimistic than the block's
       own sign-off, for setup at slow and hold at fast.
     - medium
     - The views stage writes each corner's ``*C_UNIT`` with the flow's
       ``extraction_scale`` and reads that file back for the models.
     - ``make check-views`` and ``check-views-fails``; the chip reading of
       both revisions at both grades (R42)
   * - 60
     - Two ``sresetn`` pulses 43 to 90 ns apart. The second reset set the
       closing flag again just after the hclk side had sampled the first one
       low, so the echo fell for one hclk cycle, the sclk side took that drop
       for the end of its closing and granted while the hclk side, seeing the
       flag again, copied the registers into the snapshot. The snapshot was
       loaded 2 to 12 ns after it changed, and the copy taken when the hclk
       side saw the last reset end was never loaded.
     - high
     - The sclk reset also enters the hclk domain through a reset
       synchronizer of its own, whose output clears ``written`` and ``open``
       at once on every reset. The hclk side takes the snapshot once it sees
       the reset end, and ``open``, which the sclk side needs to grant,
       rises one hclk cycle later. The closing flag and its echo are gone.
     - ``+test=sreset_twice``, which watches the snapshot at every load; the
       ``crossings`` check
