Runs
====

Every run that decided something is listed here, newest last, with its record.
Slack is at the slow corner (1.08 V, 125 C) in the functional mode, with 5%
derates and 0.25 ns setup uncertainty on sclk. Before the clock tree the clocks
are ideal, so hold figures are only indications. Layout runs used 8 threads
unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_first_synthesis`
     - a90e525
     - synthesis
     - -1.30 (estimate)
     - -481
     - n/a
     - n/a
     - n/a
     - 1,114,238
   * - :doc:`r02_first_placement`
     - a90e525
     - detailed placement
     - -0.405
     - -1.89
     - -0.646
     - n/a
     - n/a
     - not recorded
   * - :doc:`r03_cfar_channel`
     - ba0002a
     - detailed placement
     - -2.133
     - -26.87
     - -0.613
     - n/a
     - n/a
     - not recorded
   * - :doc:`r05_capture_at_pins`
     - c389236
     - detailed placement
     - +0.490
     - 0
     - -0.636
     - n/a
     - n/a
     - 1,323,483
   * - :doc:`r06_first_route`
     - c69d0e4
     - GDS
     - +0.511
     - 0
     - +0.095 (fast corner)
     - 0
     - 0
     - 1,363,159
   * - :doc:`r07_first_signoff`
     - be20b43 and later stages
     - whole sign-off
     - +0.470
     - 0
     - +0.085
     - 0
     - 0
     - 1,363,318
   * - :doc:`r08_mutants`
     - aabb468 and 24e4399
     - mutant check, equivalence of the survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r09_views_base`
     - cae71e7
     - views of the routed base
     - +0.464
     - 0
     - +0.092 (fast corner)
     - n/a
     - n/a
     - not measured
   * - :doc:`r10_bfp_headroom`
     - f4135d8
     - growth bound and FFT overflow case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r11_narrow_outline`
     - 1d1b2ff
     - whole sign-off, narrowed outline
     - +0.366
     - 0
     - +0.068 (fast corner)
     - 0
     - 0
     - 1,366,171
   * - :doc:`r12_fixed_outline_signoff`
     - b7713a3
     - whole sign-off, fixed outline, no core Metal5 mesh
     - +0.404
     - 0
     - +0.078 (fast corner)
     - 0
     - 0
     - 1,369,676
   * - :doc:`r13_recorded_signoff`
     - 982e9b7
     - recorded whole sign-off, base and narrowed, SIGNOFF PASS
     - +0.404, +0.366
     - 0
     - +0.078, +0.068 (fast corner)
     - 0
     - 0
     - 1,369,676, 1,366,171
   * - :doc:`r14_release`
     - cac0d1d
     - release runs, base and narrowed, SIGNOFF PASS
     - +0.404, +0.366
     - 0
     - +0.078, +0.068 (fast corner)
     - 0
     - 0
     - 1,369,676, 1,366,171
   * - :doc:`r15_clock_tree_start`
     - cac0d1d
     - clock trees of release 1.0 read, base and narrowed
     - +0.404, +0.366 (R13)
     - 0
     - +0.078, +0.068 (R13)
     - 0
     - 0
     - 1,369,676, 1,366,171
   * - :doc:`r16_clock_tree_recovery`
     - 76fa59d to e197c52
     - tree trials, routed candidates and ECO, base and narrowed
     - +0.547, +0.484
     - 0
     - +0.083, +0.089 (fast corner)
     - 615, 1,828 gcell edges at the first global route
     - 0
     - 1,355,431, 1,356,768
   * - :doc:`r17_recorded_signoff`
     - e197c52
     - recorded whole sign-off of release 1.1, base and narrowed, SIGNOFF PASS
     - +0.547, +0.484
     - 0
     - +0.083, +0.089 (fast corner)
     - 0
     - 0
     - 1,355,431, 1,356,768
   * - :doc:`r18_release`
     - 7154ba2
     - release runs of release 1.1, base and narrowed, SIGNOFF PASS
     - +0.547, +0.484
     - 0
     - +0.083, +0.089 (fast corner)
     - 0
     - 0
     - 1,355,431, 1,356,768
   * - :doc:`r19_chip_read`
     - d1c95f4, views of cac0d1d
     - views read at the chip, base and narrowed, port budgets met
     - +1.017, +1.059 (port budgets)
     - 0
     - +0.120, +0.087 (port budgets, fast corner)
     - n/a
     - 0 router violations at the top
     - n/a
   * - :doc:`r20_worst_paths`
     - 1f70f45 (R24's sign-off)
     - worst setup and hold paths of both revisions and of each port group, on the sign-off's parasitics
     - +0.546, +0.543
     - 0
     - +0.083, +0.101 (fast corner)
     - n/a
     - n/a
     - n/a
   * - :doc:`r21_narrow_port_clock`
     - 54b2822
     - narrowed revision placed and routed again, sign-off of electrical, slack, clocks and power; port skew 0.097 ns (was 0.273)
     - +0.544
     - 0
     - +0.101
     - n/a
     - not run
     - n/a
   * - :doc:`r22_chip_read_complete`
     - 2b46aa9, views of e197c52
     - views read at the chip with shift models and GDS, base and narrowed, every reading passed
     - +0.949, +0.635 (port budgets; shift +26.011, +25.690)
     - 0
     - +0.100, +0.098 (port budgets, fast corner; narrowed in shift)
     - n/a
     - 0 router violations, GDS on Metal1 to TopMetal1
     - n/a
   * - :doc:`r23_open_tests`
     - 45d9935 to ac4b278, RTL of ba0002a
     - commit race in the main testbench, four survivors proved in units, bin-power saturation reduced
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r24_recorded_signoff`
     - 1f70f45
     - whole sign-off of both revisions from a clean build, SIGNOFF PASS for both, recorded; chip reading of the 1.2 views passed
     - +0.547, +0.544
     - 0
     - +0.083, +0.101 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,355,431, 1,350,913
   * - :doc:`r25_release`
     - 52b7f2e
     - signoff run --release on both revisions, SIGNOFF PASS for both, every figure within its record and every goal met
     - +0.547, +0.544
     - 0
     - +0.083, +0.101 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,355,431, 1,350,913
   * - :doc:`r26_equiv_release`
     - dcbe1f4, release 1.0 rebuilt from cac0d1d
     - synthesized netlist held to release 1.0's hash; release 1.0's routed base rebuilt bit for bit and both revisions of release 1.2 proved equal to it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r27_fast_grade_layout`
     - 586f90d to 90f9b3e
     - four layout runs of both revisions for the fast grade; run 4 (release 1.0's placement, the fast period from the tree on) kept
     - fast grade +0.164, +0.081; standard +0.904, +0.821
     - 0
     - +0.095, +0.102 (fast corner)
     - n/a
     - n/a
     - 1,357,091, 1,357,547
   * - :doc:`r28_recorded_signoff`
     - 871caf7
     - whole sign-off of both revisions at both grades from a clean build, SIGNOFF PASS for all four levels, recorded; both netlists proved equal to release 1.0's
     - +0.904, +0.821 (fast grade +0.164, +0.081)
     - 0
     - +0.095, +0.102 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,357,091, 1,357,547
   * - :doc:`r29_release`
     - 3d4a6d6
     - signoff run --release on all four levels, SIGNOFF PASS for each, every figure within its record and every goal met; the narrowed run was killed for memory once and run again
     - +0.904, +0.821 (fast grade +0.164, +0.081)
     - 0
     - +0.095, +0.102 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,357,091, 1,357,547
   * - :doc:`r30_power_baseline`
     - 2a38af2, build of a17c46c
     - power of the release 1.3 base at the workload by class, unit and register enable at both grades, 97.4 and 107.0 mW against the sign-off's 122.5 and 134.5 mW; clock tree at the gates' enables 18.6 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,357,091
   * - :doc:`r31_gating_synthesis`
     - 58db36b
     - synthesis with clock gates: 625 gates for 4,639 register bits, port registers ungated, one period of 7.398 ns; proved equal to the RTL
     - +0.14 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,976,325 (cells and macros)
   * - :doc:`r32_gated_layout`
     - ec5f199, 0c41e19
     - layouts of the gated netlist, both revisions, sign-off groups at both grades; power 103.6 and 104.0 mW (fast grade 113.7 and 114.2 mW); every stage at the fast period; chains end off first stages
     - +0.902, +0.941 (fast grade +0.162, +0.201; run 2 +0.233)
     - 0
     - +0.093, +0.092 (fast corner)
     - 0
     - n/a
     - 1,297,612, 1,298,945
   * - :doc:`r33_recorded_signoff`
     - 5d984f8
     - first recorded sign-off of the gated layouts: standard levels SIGNOFF PASS, fast levels one endpoint short at the corner-turn read, whose capture register useful skew took for a port register as the last of a scan chain
     - +0.693, +0.610 (fast grade -0.047, -0.130)
     - -0.047 (fast grade)
     - +0.085, +0.099 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,297,612, 1,298,945
   * - :doc:`r34_recorded_signoff`
     - 450ac70
     - whole sign-off of release 2.0, both revisions at both grades from a clean build, SIGNOFF PASS for all four levels, recorded; power 104.2 and 103.1 mW (fast grade 114.4 and 113.2 mW)
     - +0.848, +0.791 (fast grade +0.108, +0.106)
     - 0
     - +0.083, +0.097 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,298,267, 1,294,747
   * - :doc:`r35_release`
     - 14771bf
     - signoff run --release on all four levels of release 2.0, SIGNOFF PASS for each, every figure within its record (17 of 17) and every goal met
     - +0.848, +0.791 (fast grade +0.108, +0.106)
     - 0
     - +0.083, +0.097 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,298,267, 1,294,747
   * - :doc:`r36_spare_trial`
     - eda5041, with the trial script of 15d16be
     - one spare of every kind in release 2.0's routed base, its register's clock, reset and scan pins tied: equiv, rtl, structure, clocks, constrained and slack passed, no spare among the unproved points; spares stay in the layout alone
     - +0.848 (base, standard)
     - 0
     - +0.083 (fast corner)
     - 0
     - not run
     - 1,298,267 and the spares
   * - :doc:`r37_recorded_signoff`
     - 37ccf61
     - whole sign-off of the first layouts with spares and tie cells on release 2.0's outlines, SIGNOFF PASS for all four levels, recorded, superseded by R38 after the flow check failed on its commit; power 103.4 and 104.9 mW (fast grade 113.6 and 115.2 mW); mean hclk arrivals 5 ps apart
     - +0.808, +0.907 (fast grade +0.068, +0.167)
     - 0
     - +0.098, +0.095 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,307,654, 1,314,847
   * - :doc:`r38_recorded_signoff`
     - 0e31611 (the code of e20f960)
     - whole sign-off of release 2.1's layouts, both revisions at both grades from a clean build, SIGNOFF PASS for all four levels with the lock check passing, recorded; power 103.4 and 103.8 mW (fast grade 113.6 and 114.0 mW), clock tree 16.9 and 17.2 mW; mean sclk and hclk arrivals 29 and 18 ps apart
     - +0.808, +0.899 (fast grade +0.068, +0.159)
     - 0
     - +0.098, +0.095 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,307,656, 1,311,780
   * - :doc:`r39_eco_trial`
     - e3af599 and later, on R38's layouts
     - metal-only ECO trial: one new register and four gates in det_out mapped onto five spares of both revisions, 17 nets routed again, no cell added, moved or removed; SIGNOFF PARTIAL with every check that ran passing at both revisions and grades, and the scan simulation of both changed netlists passing
     - +0.808, +0.899 (fast grade +0.068, +0.159)
     - 0
     - +0.098, +0.095 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,307,656, 1,311,780
   * - :doc:`r40_release`
     - e3af599
     - signoff run --release on all four levels of release 2.1, SIGNOFF PASS for each, every figure within its record (17 of 17), every goal met and the lock check passing; e3af599 is release 2.1
     - +0.808, +0.899 (fast grade +0.068, +0.159)
     - 0
     - +0.098, +0.095 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,307,656, 1,311,780
   * - :doc:`r41_crossing_bench`
     - 9c486eb (release 2.1's handshakes), 194495a and 1112727
     - crossing testbench: every run fails on release 2.1's handshakes (a commit right after commit_busy reads 0 sends ALPHA 1dc for 072, a hop after an sclk reset runs 0c0 for 2a0, STATUS reads 9 with sclk_reset clear) and passes on the mend, on the RTL and the routed base
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r42_recorded_signoff`
     - 1112727
     - whole sign-off of the first release 2.2 layouts, SIGNOFF PASS at all four levels, recorded; superseded because the mean sclk arrivals lay 217 ps apart against 50 ps
     - +0.869, +0.829 (fast grade +0.130, +0.089)
     - 0
     - +0.081, +0.090 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,315,302, 1,314,106
   * - :doc:`r43_recorded_signoff`
     - 1a08def
     - whole sign-off of release 2.2's layouts, both revisions at both grades from a clean build with the base's sclk padded to the narrowed tree, SIGNOFF PASS for all four levels with the lock check passing, recorded; power 103.9 and 104.9 mW (fast grade 114.1 and 115.2 mW), clock tree 17.2 and 17.6 mW; mean sclk and hclk arrivals 16 and 15 ps apart
     - +0.871, +0.829 (fast grade +0.131, +0.089)
     - 0
     - +0.081, +0.090 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,315,309, 1,314,106
   * - :doc:`r44_release`
     - 4e62efa
     - signoff run --release on all four levels of release 2.2, SIGNOFF PASS for each, every figure within its record (17 of 17), every goal met and the lock check passing; 4e62efa is release 2.2
     - +0.871, +0.829 (fast grade +0.131, +0.089)
     - 0
     - +0.081, +0.090 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,315,309, 1,314,106
   * - :doc:`r45_two_resets_bench`
     - a213afe (release 2.2's handshake), 1511f66 and 0b581c9
     - crossing testbench's sreset_twice: two sresetn pulses 40 to 100 ns apart load the settings snapshot 2.8 to 12.2 ns after it changed on release 2.2's handshake (12 and 10 of 48 tries at 8.138 and 7.398 ns), and pass on the mend with every load at least 42.2 ns after a change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r46_recorded_signoff`
     - 01007c6
     - whole sign-off of release 2.3's layouts, both revisions at both grades from a clean build, SIGNOFF PASS for all four levels with the lock check passing, recorded; power 104.0 and 105.0 mW (fast grade 114.2 and 115.3 mW), clock tree 17.6 and 17.5 mW; mean sclk and hclk arrivals 48 and 10 ps apart
     - +0.810, +0.903 (fast grade +0.070, +0.163)
     - 0
     - +0.096, +0.097 (fast corner)
     - 0
     - 0 markers, LVS clean
     - 1,310,389, 1,315,086
   * - :doc:`r47_release`
     - 39dfc41
     - signoff run --release on all four levels of release 2.3, SIGNOFF PASS for each, every figure within its record (17 of 17), every goal met and the lock check passing; 39dfc41 is release 2.3
     - +0.810, +0.903 (fast grade +0.070, +0.163)
     - 0
     - +0.096, +0.097 (fast corner)
     - n/a
     - 0 markers, LVS clean
     - 1,310,389, 1,315,086
   * - :doc:`r48_undriven_hresp`
     - 6b00e05
     - four-state run of the RTL: passes as committed, fails with hresp's driver removed from ahb_regs (1,223 hclk samples of ahb_hresp X) and with the output FIFO unreset (3,000); the three targets join make ci
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
