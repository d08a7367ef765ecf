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

- Shift skew. In the test modes the io_clk and spi_clk trees hang from the core_clk root behind the test clock muxes, and the tree step puts buffers before each mux until the test tree meets the core tree's mean insertion in placement estimates. Global placement had put the muxes at the centre of their registers, 1.2 mm from the root (u_io_clk_mux at 628, 1,500 um), and the estimate of that wire came out 0.9 ns slower than routed (test tree 2.834 ns at the tree step, io_clk registers at 1.918 ns in shift once routed, against 2.891 ns for the latest core register). The muxes now go to the core's edge beside their own pads before the tree (flow/pre_cts.tcl), as they sat in release 2.1 (555, 359 um).
- The mouth. In the 05:59 layout 573 tracks of Metal2 were short in the mouth of the channel between u_sample0 and u_sample1 (878 to 907, 792 to 820 um), where the placer had gathered the multiplexers that read the regressor x (a22oi and nand4 cells on x[c][8][*]). Release 2.1's partial keep-outs at those corners (flow/floorplan.py --mouth-keepouts), tried there as an attempt on its last tracks, now stay.
- The regressor. In the 06:05 layout the 1,190 regressor registers sat under u_p1's west end (centre 722, 525 um), against (1,093, 1,373 um) between the P memories in release 2.1, and their 505 connections filled the channel between u_sample0 and u_p1. Timing-driven global placement brings them back between the P memories (1,455, 1,580 um), beside the lanes that read them, and leaves 3 tracks over capacity.

The sign-off's slack check (``signoff run --only slack``, 06:17 to 06:20) gave +0.135 ns setup and +0.047 ns hold on the 06:05 layout, and +0.160 ns setup and +0.004 ns hold on the timing-driven one, whose worst hold path ends at u_sample2's data input from the loader. We kept the timing-driven layout for its global route and setup. The run of 06:20 in build/ gave a DEF identical to the 06:12 run's.
