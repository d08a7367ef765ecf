Runs
====

One row for each layout run that decided something, newest last. Timing is func mode at the slow corner with 5% OCV and the specification's uncertainty, ideal clocks, wires estimated from placement. Hold is at the fast corner. Areas are standard cells without macros. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - logic cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01:05 first synthesis, LANES 1, 2, 3
     - 9b717ae (tracker first version)
     - synthesis
     - 67,690 / 79,839 / 92,997
     - met by the synthesis estimate
     -
     -
     -
     -
     -
     - lane-count.rst
   * - 01:36 first placement, LANES 2
     - 9b717ae with the first sequencer
     - placement repair
     - 59,190
     - -11.15 global placement, +0.63 after repair
     - -21,030, then 0
     - +0.02
     - not routed
     - not routed
     - 1,170,395 before scan
     - first-placement.rst
   * - 03:29 placement, LANES 2
     - 86f7ecf and 65aab77 (pipelined tracker)
     - placement repair
     - 60,012
     - -2.88 global placement, +0.66 after repair
     - -210.7, then 0
     - +0.03
     - not routed
     - not routed
     - 1,189,938 scan netlist, 1,281,841 placed
     - first-placement.rst
   * - 04:13 make ci on a clean checkout, LANES 2
     - 73ad9b3 (tap selector operands registered)
     - placement repair
     - 59,451
     - -3.14 global placement, +0.54 after repair
     - -276.7, then 0
     - +0.03
     - not routed
     - not routed
     - scan netlist at 52.3% utilization
     - first-placement.rst
   * - 03:55 and 04:39 routing trial, LANES 2
     - RTL of 03:12 (before c98e436)
     - merged GDS with seal ring and fill
     - about 60,000
     - +0.16 routed, extracted (flow report)
     - 0
     - +0.06
     - 619 edges, 1,436 tracks over the adjusted capacity
     - 0 router violations; density short
     -
     - first-route.rst
   * - 05:05 first whole sign-off run on the 03:56 routed snapshot
     - RTL of 03:12
     - sign-off (did not finish before the session closed)
     - 63,867 synthesized cells (synth_cells)
     - setup/func -20.44 on 16 scan inputs; shift and capture pass
     -
     - -0.25 func, one lockup latch
     -
     - lvs pass; drc not reported
     -
     - first-signoff.rst
   * - 06:06 to 06:22 global route r1 to r4, floorplan varied
     - 007ba4d
     - global route
     - 59,768
     - +0.48 to +0.53 after the tree
     - 0
     - +0.10
     - 195 / 124 / 150 / 320 tracks
     - not routed
     -
     - column-gap.rst
   * - 06:27 make signoff, second whole sign-off run
     - 007ba4d
     - sign-off
     - 63,817 synthesized cells (synth_cells)
     - +0.47 (sign-off, func); flow +0.54
     - 0
     - -0.46 (shift and capture), func passes
     - not read; r2, with the same floorplan, had 124
     - density rules only
     - 1,308,600 placed (cell_area_um2)
     - whole-signoff-2.rst
   * - 07:05 routing r5 and r7, test-mode trees
     - 007ba4d
     - routed, extracted (flow report)
     - 59,768
     - +0.61 func, +0.06 shift and capture
     - 0
     - +0.08
     - 85 tracks on 78 edges
     - 0 router violations
     - 1,325,231 placed, hold buffers 2.51%
     - test-trees.rst
   * - 08:44 make signoff, release run on a clean clone
     - 007ba4d (frozen)
     - sign-off, SIGNOFF OPEN
     - 63,817 synthesized cells (synth_cells)
     - +0.547 func, +1.903 shift and capture
     - 0
     - +0.065
     - 85 tracks on 78 edges
     - drc passes, lvs 24 of 24
     - 1,325,230 placed, hold buffers 2.51%
     - whole-signoff-3.rst
   * - 12:35 make route-report, per-corner extraction, release layout
     - 007ba4d (frozen)
     - routed, extracted (flow report)
     - 59,768
     - +0.536 func, +1.975 shift and capture (sign-off +0.547, +1.903)
     - 0
     - +0.067
     -
     -
     -
     - flow-timing.rst
   * - 12:11 to 12:38 routing r1 and r2, lockup latches clocked from higher up their branches
     - 007ba4d (frozen)
     - routed, chip GDS, sign-off timing check (r2 passes all 175 items)
     - 59,768
     - +0.597 (sign-off, func); +2.117 shift and capture
     - 0
     - +0.049
     - 88 tracks on 77 edges
     - 0 router violations
     - 1,326,883 placed, hold buffers 2.63%
     - clock-skew.rst
   * - 12:09 to 12:54 global route r1 to r8, rail vias and placement round the P memories
     - 007ba4d (frozen)
     - global route; r4 routed, extracted and timed in sign-off
     - 59,768
     - +0.593 (sign-off, r4); flow +0.67
     - 0
     - +0.010 (sign-off, every mode, r4)
     - 85 to 9 tracks on 8 edges (r4)
     - 0 router violations (r4)
     - 1,326,308 placed (r4)
     - global-route.rst
   * - 13:46 release 1.0, make signoff on a clean clone of 4ea7004
     - 007ba4d (frozen)
     - whole sign-off, SIGNOFF OPEN (mutants, routing top layer)
     - 59,768
     - +0.539 func, +2.037 shift and capture
     - 0
     - +0.033
     - 11 tracks on 10 edges
     - drc passes, lvs 24 of 24, 0 router violations
     - 1,327,547 placed, hold buffers 2.54%
     - whole-signoff-4.rst
   * - 19:47 release 1.1 (ECO 1 on release 1.0's database) and release 1.0, make signoff on a clean clone of c0b9d44
     - 007ba4d frozen; ECO 1 patch in eco/
     - both sign-offs side by side, SIGNOFF OPEN on both (mutants, routing top layer); release 1.0's database rebuilt byte for byte
     - 59,768 (release 1.0), four gates added by the ECO
     - +0.539 func, +2.037 shift and capture, on both
     - 0
     - +0.033
     - 11 tracks on 10 edges, kept by the ECO
     - drc passes, lvs 24 of 24, 0 router violations, on both
     - 1,327,587 placed (release 1.1), hold buffers 2.54%
     - eco1.rst
   * - 23:32 (2026-12-25) grade baseline: release 1.1's database timed at 8.00 ns, no other change
     - 007ba4d frozen; ECO 1 patch in eco/
     - timing only, every mode at both corners, extracted
     - 59,768 with the ECO's four gates
     - -0.190 func (23 endpoints: lanes, RLS sums, resets, u_snapshot's read, SIC, gain); shift and capture as release 1.1
     - -1.833
     - +0.033
     - release 1.1's
     - release 1.1's
     - release 1.1's
     - grade125-baseline.rst
   * - 23:47 release 2.0 run 1: synthesis at 8.00 ns, release 1.0's flow
     - release 1.1's RTL (copy)
     - routed and extracted
     - 59,873
     - -0.030 func (u_snapshot's reads); clock skew over every sink 0.669 ns in shift and capture
     - -0.033
     - +0.067
     - 8 tracks on 8 edges
     - 0 router violations
     -
     - grade125-layout.rst
   * - 00:03 (2026-12-26) release 2.0 run 2: SRAM clock branches with a set advance, far lockup latches moved up the tree; kept
     - release 1.1's RTL (copy)
     - routed and extracted; sign-off slack, electrical and clocks pass (00:07)
     - 59,873
     - +0.045 flow, +0.062 sign-off; clock report passes, 0.354 ns over every sink
     - 0
     - +0.070 flow, +0.068 sign-off
     - 13 tracks on 12 edges
     - 0 router violations
     - 1,283,485 at placement (56.1%); hold buffers 2.56%
     - grade125-layout.rst
   * - 00:15 to 00:44 release 2.0: six floorplan settings with corner keep-outs at more SRAMs; none kept
     - release 1.1's RTL (copy)
     - global route; the best also routed
     - 59,873
     - best overflow setting: -0.161 func, clock report fails three groups
     -
     -
     - 90 to 1 tracks
     -
     -
     - grade125-layout.rst
   * - 00:59 (2026-12-26) releases 1.0, 1.1 and 2.0, make signoff on a clean clone of 73b44b1, three sign-off runs side by side
     - 007ba4d frozen; ECO 1 patch in eco/; release 2.0 from the patched copy at 8.00 ns
     - whole sign-offs: release 2.0 and release 1.0 SIGNOFF OPEN (mutants, routing top layer); release 1.1's killed for memory at 02:33; releases 1.0 and 1.1 rebuilt byte for byte
     - 59,873 (release 2.0)
     - release 2.0: +0.062 func, +1.851 shift and capture
     - 0
     - +0.068 (release 2.0)
     - 13 tracks on 12 edges (release 2.0)
     - drc passes, lvs 24 of 24 (releases 1.0 and 2.0)
     - 1,327,313 placed (release 2.0), hold buffers 2.56%
     - grade125-signoff.rst
   * - 05:21 (2026-12-26) releases 1.0, 1.1 and 2.0, make signoff on a clean clone of 287ba6b, two sign-off runs at a time
     - 007ba4d frozen; ECO 1 patch in eco/; release 2.0 from the patched copy at 8.00 ns
     - whole sign-offs: releases 1.0 and 2.0 SIGNOFF OPEN (mutants, routing top layer), release 1.1 SIGNOFF OPEN (the same rows); all three rebuilt byte for byte
     - 59,873 (release 2.0)
     - release 2.0: +0.062 func, +1.851 shift and capture
     - 0
     - +0.068 (release 2.0)
     - 13 tracks on 12 edges (release 2.0)
     - drc passes, lvs 24 of 24 (every release)
     - 1,327,313 placed (release 2.0), hold buffers 2.56%
     - grade125-signoff-2.rst
   * - 12:51 and 12:54 on 2026-12-26, release 2.0's power windows
     - 73b44b1 (release 2.0)
     - sign-off power check, block and idle windows
     - 59,873
     -
     -
     -
     -
     -
     - 58.611 mW block, 7.848 mW idle, packet mean 16.224 mW
     - lowpower-baseline.rst
   * - 12:47 on 2026-12-26, release 2.1 attempt 1 (release 2.0's RTL and gating, tree at 0.3 ns, decaps)
     - 623b784
     - signed off in part
     - 59,873
     - +0.102
     - 0
     - +0.040
     - not read
     - drc passes, lvs 24 of 24 with 62,101 decaps; clock slew 183.7 ps at typical, over 150
     - 39.579 mW
     - lowpower-layouts.rst
   * - 14:06 on 2026-12-26, release 2.1 candidate 1 (idle gates, gating by duty, tree at 0.2 ns)
     - ebaf126
     - signed off in part, stopped at 15:08
     - 59,594
     - slack passes
     -
     - slack passes
     - 15 tracks
     - clock slew 174 ps on one latch
     - 52.736 mW block, 3.021 mW idle
     - lowpower-signoff.rst
   * - 15:08 on 2026-12-26, release 2.1 candidate 2 (a buffer ahead of slow latch clocks)
     - bf5be07
     - signed off in part (clocks, slack, electrical, power, IR, RTL checks)
     - 59,594
     - +0.038
     - 0
     - +0.060
     - 5 tracks on 5 edges
     - clocks 18 of 18; drc and lvs not yet run
     - 38.381 mW; 52.770 block, 3.022 idle, packet mean 11.230; 1,317,879 placed, hold buffers 2.48%
     - lowpower-signoff.rst
   * - 17:38 on 2026-12-26, releases 1.0, 1.1 and 2.1, make signoff on a clean clone of bb4a253 (release 2.1's release run); release 2.0 checked byte for byte
     - bb4a253
     - sign-off: release 2.1 SIGNOFF OPEN (mutants, routing top layer), 26 checks passed
     - 59,594
     - +0.038
     - 0
     - +0.059
     - 5 tracks on 5 edges
     - drc 3 of 3, lvs 24 of 24 with 61,912 decaps, 0 router violations
     - 38.381 mW; 52.770 block, 3.022 idle, packet mean 11.230; 1,317,879
     - lowpower-signoff.rst
   * - 17:41 to 17:52 on 2026-12-26, release 2.1's global route: more rounds, lower Metal2/Metal3 adjustments, keep-outs at the sample channels' mouths
     - 53ed5ca
     - global route
     - 59,594
     - +0.07 to -0.08 at global route
     - 0 to -0.30
     - -0.03 to -0.12 at global route, repaired later in the flow
     - 5 on 5 (more rounds), 1 on 1 (adjustments), 7 on 6 (keep-outs), 2 on 2 (both)
     - not routed
     -
     - lowpower-layouts.rst
   * - 05:39 to 07:43 on 2026-12-27, release 2.2's layouts: the repaired RTL on release 2.1's settings, then the test clock muxes at their pads, the mouth keep-outs, timing-driven placement, the SRAM hold margin and the constant nets
     - bd3ed39 to 1a2f291
     - routed, with the flow's timing and the sign-off's slack check on the last four
     - 59,257 (last)
     - +0.016 to +0.248
     - 0
     - -0.037 (sign-off, 07:12 layout) to +0.064 (sign-off, 07:43 layout)
     - 728 on 526 at worst, 2 on 2 last
     - 0 router violations
     - 1,311,670 (last)
     - release22.rst
   * - 08:02 on 2026-12-27, release 2.2, make signoff on a clean clone of c83eaed (its release run)
     - c83eaed
     - sign-off: SIGNOFF OPEN (routing top layer), 27 checks passed
     - 59,257
     - +0.248
     - 0
     - +0.064
     - 2 tracks on 2 edges
     - drc 3 of 3, lvs 24 of 24 with 61,311 decaps, 0 router violations
     - 38.152 mW; 52.381 block, 3.256 idle, packet mean 11.362; 1,311,670
     - release22.rst
