Release 2.2: interface repairs, the RLS write register and the new layout
=========================================================================

Release 2.1 broke three rules of the interface document on legal input, and the RTL that it shares with the earlier releases has the same faults. The RLS recursion, counted as the requirements count it (to the macro's write of the first updated P entry), took 25 cycles against 24. We mended all four in rtl/ and laid the chip out once more, as release 2.2.

Faults and tests
----------------

Each fault got a check in the bench (repairs/tb.patch, applied to the release copy after the low-power patch) before the RTL changed. On release 2.1's RTL (a copy made at commit 8d4121f) the checks fail as follows, and every other run passes:

::

   ERROR 1331.901 us [spi] ID reads beef in read 2 after core_clk stopped, but a read must return 0 while core_clk is stopped
   ERROR 1350.871 us [spi] SCRATCH reads beef in read 1 after a write with core_clk stopped, ...
   ERROR 785.453 us [errors] FRAMES_DROPPED reads 0000, expected 0001 (mask ffff) after a frame with ENABLE clear that follows an overrun, which must be refused and counted
   ERROR 788.803 us [errors] irq low after a frame with ENABLE clear that follows an overrun, with DROPPED enabled
   ERROR 5415.863 us [errors] llr_in_ready high with 1012 of the 1024 LLRs of pass 1 taken at llr_out, and it must stay low until the last has been taken

- SPI. The front end flipped its request toggle at every frame, and sent the register file's answer when the synchronized acknowledge equalled the toggle. With core_clk stopped, a second request flipped the toggle back, so the two compared equal and the last answered read was sent again. The front end now issues no request while one is outstanding, and a read that issued none sends 0.
- Drain. The sequencer went from PASS_END straight to PASS_START for every pass but the last, so the next pass's a-priori input opened while the decoder still held back some of the pass's LLRs. Every pass now goes through DRAIN, with STATE 4 and the finished pass in STATUS.
- Overrun. The sample port cleared its pending-frame flag at a frame's last byte and at reset, but not at an overrun, so the next smp_first started a frame whatever CTRL.ENABLE said. The overrun now clears it.
- RLS recursion. The tracker's P write register passed the lanes' new entries to port B of u_p0 and u_p1 one edge before the macro wrote them. That register held no logic, so it went: the lanes' saturation drives the write port through a select with the registered INIT writes. The other stages hold the longest arithmetic paths. The magnitude flags of the shared exponent take each entry at its write and are read two cycles after the channel's last write, about 150 cycles before the next channel's first.

A review of these changes by a reviewer who had no part in them (design review case I-1) found one more fault, in the overrun repair. With CTRL.ENABLE set and the chip idle, core_clk stops before a frame's first word reaches the core, and the frame overruns the FIFO. At the restart the overrun pulse and the first word reach the core at the same edge. The loader took the word as a frame start, because it let a first word win over an abort, and the sequencer, still idle, missed the abort, so the chip sat in STATE 1. Before the repair the next smp_first still got through on the port's pending flag; after it, every frame was refused until a reset. Two such frames overran twice, and the two toggles cancelled on the core side. The loader now drops every word in the FIFO after an overrun, a first word included, and tells the sequencer when it ends a load, and the port refuses frames while an overrun's words fill the FIFO. The reviewer's runs, which failed before (``STATE 1 after an overrun once core_clk runs, expected 0 (idle)``), pass on the fix:

::

   54.943 us [rev_ovr_idle] REV core_clk running again after the overrun: STATUS 0100 (STATE 0) IRQ_STATUS 0008 FRAMES_DROPPED 0
   403.543 us [rev_ovr_idle] REV after the next whole frame: STATUS 0102 (STATE 2) IRQ_STATUS 0000 FRAMES_DROPPED 0
   49.983 us [rev_ovr_twice] REV core_clk running again after two overruns: STATUS 0100 (STATE 0) IRQ_STATUS 0028 FRAMES_DROPPED 1

On the mended RTL every bench run passes at 8.70 and 8.00 ns with the same LLRs, symbol_cycles stays 1,007, and the workload's largest recursion is 24 cycles; with a bound of 23 the checker stops the run. All runs of the release copy take 21.4 s together, against the sign-off's 40 s. The idle-gate and four-state checks pass on the new RTL.

Layouts
-------

Release 2.1's flow on the new RTL gave layouts that failed on clock skew and global route, each for a cause that a small RTL change should not have: the placement had moved. We read each failure and put its fix into the next run. All runs are in build/ on 2026-12-27, with the flow's own timing at the slow (setup) and fast (hold) corners.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and settings
     - setup, hold (ns)
     - clock groups failing
     - global route
   * - 05:39
     - the three repairs, release 2.1's settings
     - +0.155, +0.048
     - 5 (latch u_scan_lockup_7_10 at 2.922 ns, shift skew 1.110 ns)
     - 28 tracks on 22 edges
   * - 05:59
     - with the RLS change
     - +0.052, +0.025
     - 4 (shift skew 0.973 ns)
     - 728 tracks on 526 edges
   * - 06:05
     - test clock muxes beside their pads, keep-outs at the u_sample0/u_sample1 mouth
     - +0.119, +0.056
     - 0 (shift skew 0.433 ns)
     - 79 tracks on 69 edges
   * - 06:12 and 06:20
     - timing-driven global placement (flow/config_125lp.mk)
     - +0.045, +0.006
     - 0
     - 3 tracks on 3 edges
   * - 07:06
     - with the overrun fix of case I-1
     - +0.248, -0.003
     - 0
     - 9 tracks on 9 edges
   * - 07:12
     - hold repaired to 0.15 ns after the tree
     - +0.245, +0.009
     - 0
     - 3 tracks on 3 edges
   * - 07:20
     - hold repaired to 0.25 ns after the tree
     - +0.075, +0.071
     - 0
     - 4 tracks on 4 edges
   * - 07:27
     - 0.1 ns, and 0.15 ns more at the SRAM inputs
     - +0.016, +0.047
     - 0
     - 11 tracks on 11 edges
   * - 07:43
     - test_mode and scan_en nets repaired before the tree
     - +0.241, +0.071
     - 0
     - 2 tracks on 2 edges

- Shift skew. In the test modes the io_clk and spi_clk trees hang from the core_clk root behind the test clock muxes, and the tree step puts buffers before each mux until the test tree meets the core tree's mean insertion in placement estimates. Global placement had put the muxes at the centre of their registers, 1.2 mm from the root (u_io_clk_mux at 628, 1,500 um), and the estimate of that wire came out 0.9 ns slower than routed (test tree 2.834 ns at the tree step, io_clk registers at 1.918 ns in shift once routed, against 2.891 ns for the latest core register). The muxes now go to the core's edge beside their own pads before the tree (flow/pre_cts.tcl), as they sat in release 2.1 (555, 359 um).
- The mouth. In the 05:59 layout 573 tracks of Metal2 were short in the mouth of the channel between u_sample0 and u_sample1 (878 to 907, 792 to 820 um), where the placer had gathered the multiplexers that read the regressor x (a22oi and nand4 cells on x[c][8][*]). Release 2.1's partial keep-outs at those corners (flow/floorplan.py --mouth-keepouts), tried there as an attempt on its last tracks, now stay.
- The regressor. In the 06:05 layout the 1,190 regressor registers sat under u_p1's west end (centre 722, 525 um), against (1,093, 1,373 um) between the P memories in release 2.1, and their 505 connections filled the channel between u_sample0 and u_p1. Timing-driven global placement brings them back between the P memories (1,455, 1,580 um), beside the lanes that read them, and leaves 3 tracks over capacity.

The sign-off's slack check (``signoff run --only slack``, 06:17 to 06:20) gave +0.135 ns setup and +0.047 ns hold on the 06:05 layout, and +0.160 ns setup and +0.004 ns hold on the timing-driven one, whose worst hold path ends at u_sample2's data input from the loader. We kept the timing-driven layout for its global route and setup. The run of 06:20 in build/ gave a DEF identical to the 06:12 run's.

- Hold. The tree's repairs fix hold to a 0.1 ns margin on placement estimates, and global route adds no repair. At the sample memories' data inputs the estimate put 0.36 ns more on the loader's wires than routing did (u_sample2's A_DIN[26]: arrival 1.828 ns estimated, 1.469 ns routed, at the fast corner), so the 07:06 layout missed hold by 3 ps there in the flow's report. With 0.15 ns the flow gave +0.009 ns, but the sign-off's slack check (``--only slack``, 07:17) still failed: -0.037 ns at u_sample2's A_DIN[20] at the fast corner, four endpoints. A 0.25 ns margin everywhere met it (+0.049 ns) but put 12.5% of the cell area into hold buffers, against 8%, most of them on scan hops. Release 2.2 keeps 0.1 ns and adds 0.15 ns at the SRAM inputs alone, by a larger hold uncertainty on the SRAM clock pins in the repair sessions (SRAM_HOLD_MARGIN, flow/mode_repair.tcl): +0.032 ns in the sign-off's slack check with 3.24% hold buffers. A hold stage on the routed database would give more room, and was not written.
- Constant nets. The release run of 07:32 (commit 24b4bdc) failed the sign-off's electrical check, 25 of 28: the select net of the test muxes, which the moved test clock muxes had stretched across the south of the core behind a single sg13g2_inv_1, reached 4.0 ns of slew at the slow corner, and a branch of scan_en 2.6 ns, against 2.5 ns. test_mode and scan_en are constant in the case analysis of every mode, so no repair saw them. Before the tree they are now set free for one repair_design and held again (flow/pre_cts.tcl): 295 buffers, and the sign-off's slack, electrical and clock checks then passed (+0.248 ns setup, +0.064 ns hold, 28 of 28, 18 of 18; ``--only slack,electrical,clocks``, 07:46), with 3.14% hold buffers and 2 tracks over capacity on 2 gcell edges. That run was stopped, and the release run of 07:48 started from the mended flow.

Sign-off
--------

The first release run (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 24b4bdc, 07:32) failed the electrical check on the constant nets above and was stopped. The second, of commit 1a2f291 (07:48), was stopped once a run of the mutants check alone (07:51) caught 26 of 30: the repaired RTL and bench had lifted the score over 85%, and the sign-off refuses a pending row with nothing failing under it, so the mutants rows of release 2.2 and of the base configuration went. The release run of 08:02 on a clean clone of commit c83eaed ran to its end in 44 minutes, 4 of them building the layout, with a memory peak of 28.2 of 48.3 GB in 30-second samples from 08:05:

::

   PASS  slack        51 of 51 items passed, 174 s
   PASS  clocks       18 of 18 items passed, 250 s
   OPEN  routing      4 of 5 items passed, 1078 s
   PASS  lvs          24 of 24 items passed, 2031 s
   PASS  gatesim      22 of 22 items passed, 2245 s
   PASS  power        5 of 5 items passed, 2254 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 2444 s
   SIGNOFF OPEN lofoten_tdfe_125lp (not signed off): 27 passed; open: routing
   block 52.381 mW, idle 3.256 mW, packet mean 11.362 mW; baseline 16.224 mW, limit 14.602 mW, 30.0% below

Every own check passed but the global route (2 tracks on 2 gcell edges). The hand-off views were written from a build equal to the release run's byte for byte at 07:49 (``make lp-handoff``), every read-back passed and every bad case failed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (17:38 on 2026-12-26)
     - release 2.2 (08:02 on 2026-12-27)
   * - setup, func, slow corner
     - +0.038 ns
     - +0.248 ns
   * - hold, fast corner
     - +0.059 ns
     - +0.064 ns
   * - clock skew over every sink (clock_skew_ns)
     - 0.549 ns
     - 0.440 ns
   * - workload power
     - 38.381 mW
     - 38.152 mW
   * - packet mean
     - 11.230 mW
     - 11.362 mW
   * - global route over capacity
     - 5 tracks on 5 edges
     - 2 tracks on 2 edges
   * - hold buffers
     - 2.48%
     - 3.14%
   * - mutants
     - 25 of 30 (open)
     - 26 of 30
   * - RLS recursion to the macro's write
     - 25 cycles
     - 24 cycles

The packet mean is 0.13 mW above release 2.1's, and no power report by unit was run to split the difference. Not run on release 2.2: a power report by unit (``make lp-power-report``), the decap capacitance (taken from release 2.1's AC run of the same cells), and a stage on the routed database for the last hold margin.
