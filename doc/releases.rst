Lofoten-TDFE releases
=====================

Every release is the same chip in the same package, pad ring and die: release 1.0's function, with ECO 1's symmetric extrinsic LLRs from release 1.1 on. Releases 2.0 to 2.2 run core_clk at 8.00 ns (125 MHz), the others at 8.70 ns (115 MHz). Release 2.1 is a low-power build of release 2.0's function, and release 2.2 is release 2.1 with three interface repairs and the RLS recursion back to 24 cycles; it replaces release 2.1 as the 125 MHz part.

Releases 1.0 to 2.1 break three rules of the interface document (a second SPI read with core_clk stopped returns the last answered read, the next pass's a-priori input opens before the decoder has taken the pass's last LLRs, and a frame with CTRL.ENABLE clear after an overrun is loaded rather than refused and counted), and their RLS recursion, counted to the macro's write, takes 25 cycles against 24. rtl/ carries the repairs from release 2.2 on, so ``make signoff`` builds release 2.2 alone. Releases 1.0 to 2.1 rebuild byte for byte, each against its release hash file in runs/, and sign off with ``make signoff`` at commit d2927bd, whose rtl/, eco/, lowpower/ and flow/eco1.tcl are theirs.

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - commit
     - sign-off run
   * - 2.2
     - release 2.1 with the interface repairs and a 24-cycle RLS recursion
     - c83eaed
     - make signoff of 08:02 on 2026-12-27 (runs/, the record of release 2.2)
   * - 2.1
     - low-power build of release 2.0's function
     - bb4a253
     - make signoff of 17:38 on 2026-12-26 (runs/, the record of release 2.1's sign-off)
   * - 2.0
     - 125 MHz speed grade of release 1.1's function
     - 73b44b1
     - make signoff of 05:21 on 2026-12-26 (runs/, the record of the three releases' sign-off)
   * - 1.1
     - ECO 1 on release 1.0's layout: no extrinsic LLR of -128
     - c0b9d44
     - make signoff of 19:47 on 2026-12-25
   * - 1.0
     - the first release, RTL frozen
     - 4ea7004
     - make signoff of 13:46 on 2026-12-25

Release 2.2
-----------

Release 2.2 is release 2.1 with three repairs at the interface and the RLS recursion back to 24 cycles, laid out anew. Its clocks, constraints, package, pins and bond map, outline, SRAMs, modes, scan chains, clock gating and decap fill are release 2.1's, and it replaces release 2.1 as the 125 MHz part. It is built in build/g125lp by the ``lp-*`` targets from rtl/ with eco/*.patch, lowpower/*.patch and the bench of repairs/*.patch applied to a copy.

What changed, and why (the record of release 2.2 in runs/):

- SPI. A second read with core_clk stopped returned the last answered read, because a new request flipped the request toggle back to the value of the unanswered one. The front end now keeps at most one request outstanding and sends 0 for a read that issued none.
- Drain. The next pass's a-priori input opened as soon as a pass ended inside the chip, while the decoder could still hold back some of its LLRs. Every pass now drains its output first, with STATE 4 and the finished pass in STATUS.
- Overrun. After an overrun a frame with CTRL.ENABLE clear was loaded rather than refused and counted. An overrun now ends the port's hold on the frame, the port refuses frames while the overrun's words fill the FIFO, and the loader drops them, so the chip returns to idle (design review case I-1 found the last two parts).
- RLS recursion. Counted to the macro's write of the first updated P entry, as the requirements count it, the recursion took 25 cycles. The tracker's P write register, which held no logic, is gone, and the lanes' new entries drive the P memories' write ports: 24 cycles.
- Layout. The test clock muxes are placed beside their pads, the nets behind test_mode and scan_en are repaired for slew before the tree, keep-outs mark the mouth between u_sample0 and u_sample1, global placement is timing driven, and hold at the SRAM inputs is repaired to 0.15 ns more than elsewhere (flow/pre_cts.tcl, flow/mode_repair.tcl, flow/config_125lp.mk, the Makefile's release 2.2 settings). Each came from a failed layout of the new RTL.

Each repair has a check in the bench (repairs/tb.patch) that fails on release 2.1's RTL. Release 2.2 was released from commit c83eaed by ``make signoff`` of 08:02 on 2026-12-27 on a clean clone (the record of release 2.2): SIGNOFF OPEN, open only on the sign-off's top-layer check, which counts the bond pads' TopMetal2 pins (a fault of the command, pending), with 27 checks passed: DRC and LVS clean with 61,311 decap cells, gate-level runs 22 of 22, and the mutants, 26 of 30 caught (86.7%), now passing. It draws 38.152 mW over the workload run, 52.381 mW in the block window and 3.256 mW idle, a packet mean of 11.362 mW against release 2.0's 16.224 mW (30.0% less); setup +0.248 ns and hold +0.064 ns at worst, clock skew 0.440 ns, IR drop 0.42%. Every own check passed but the global route, 2 tracks over capacity on 2 gcell edges with 0 detailed-route violations (pending). The run took 44 minutes. Its synthesis netlist, routed database, netlist, DEF and chip GDS are in runs/release-2.2.sha256, which ``make signoff`` checks.

Release 2.1
-----------

Release 2.1 is a low-power build of release 2.0: the same function (release 1.1's RTL with ECO 1's patch), clocks, constraints, package, pins and bond map, outline, SRAMs, modes and scan chains, laid out anew to draw less power for the same work. It replaces release 2.0 as the 125 MHz part. It is built in build/g125lp by the ``lp-*`` targets, with settings of its own (lowpower/, flow/route_125lp.mk), so that releases 1.0, 1.1 and 2.0 still rebuild byte for byte.

What changed, and why (the records of the low-power baseline and layouts in runs/):

- Baseline: release 2.0's 43.88 mW split into 13.3 mW of clock tree, 20.5 mW of registers, 6.7 mW of logic and 3.3 mW of macros. The idle window drew 7.85 mW, of which the sequencer, combiner, register file, output FIFO and loader took 5.5 mW with the tree above them.
- RTL (lowpower/rtl.patch, the specification's section Low-power build): four unit clock gates shut the sequencer, combiner, output FIFO's core side and register file while idle. A check bound into release 1.1's RTL shows in every bench run that no register behind a shut gate would change (``make lp-check-idle-gates``).
- Clock gating: enables of eight bits and more are gated where their duty in the block window pays for the gate (scripts/enable_duty.py, scripts/gating_choice.py), none on io_clk or spi_clk: 852 gates of synthesis against release 2.0's 810.
- Clock tree: 2x to 16x buffers at a slew aim of 0.2 ns in place of 16x buffers throughout, io_clk on 16x buffers, the early branches of core_clk balanced with delay buffers, each SRAM's first delay buffer beside its branch's driver, and a buffer ahead of a lockup latch whose clock edge is slow.
- Power recovery after the tree's repairs at a 0.3 ns margin, and the kit's decap cells in the free rows before detailed routing (61,912 cells, about 1.98 nF).

Release 2.1 was released from commit bb4a253 by ``make signoff`` of 17:38 on 2026-12-26 on a clean clone (the record of release 2.1's sign-off): SIGNOFF OPEN, open only on the rows that every release carries (the mutants, 25 of 30 caught against 85%, and the sign-off's top-layer check, which counts the bond pads' TopMetal2 pins), with 26 checks passed, DRC and LVS clean with the decap cells among them. It draws 38.381 mW over the workload run (release 2.0: 43.878 mW), 52.770 mW in the block window and 3.022 mW idle, a packet mean of 11.230 mW against release 2.0's 16.224 mW (30.8% less); setup +0.038 ns and hold +0.059 ns at worst, clock skew 0.549 ns, IR drop 0.40%. Every own check passed but the global route, 5 tracks over capacity on 5 gcell edges after three attempts (pending). Its synthesis netlist, routed database, netlist, DEF and chip GDS are in runs/release-2.1.sha256, which ``make signoff`` checks.


Release 2.0
-----------

Release 2.0 is a speed grade of the same chip: release 1.1's function (the RTL with ECO 1's patch) with core_clk at 8.00 ns (125 MHz) instead of 8.70 ns. The package, pins and bond map, die and core outline, the nine SRAMs, the modes, the scan chains, io_clk, spi_clk and the board budgets are unchanged. Its constraints are constraints/func_125.sdc in the functional mode (period 8.00 ns, setup uncertainty 0.240 ns, crossings bounded to 8.00 ns; the specification, section Speed grade: 125 MHz) and release 1.0's files in shift and capture. It is synthesized from the patched copy at 8.00 ns and laid out anew from release 1.0's floorplan by the same flow with its own settings (flow/config_125.mk, flow/route_125.mk) in build/g125, so that releases 1.0 and 1.1 still rebuild byte for byte. Its design description is release 1.1's with core_clk at 8.00 ns, generated into build/g125 (``make g125-design``), and every bench run passes at that period.

What changed, and why:

- Baseline (runs/, the record of the grade's baseline): release 1.1's routed database at 8.00 ns failed 23 endpoints, all in func at the slow corner (WNS -0.190 ns): lanes, RLS sums, reset fan-out, u_snapshot's read, one SIC and two gain bits. A synthesis at 8.00 ns and the flow's repair closed every logic class, so no RTL changed.
- Clock tree (flow/sram_branches.tcl, review case G-1): each SRAM's clock pins hang on the net that feeds its read-data registers' clock gate, so macro and registers share the tree down to the last buffers, and buffers set the macro's advance on its registers: 0.17 ns for u_p0 and u_p1, whose read is 0.17 ns slower, and 0.05 ns for the 1P macros. Lockup latches still far from their launching registers move up the tree. The skew over every sink fell from 0.669 to 0.354 ns at the slow corner, and the reads gained the derate that the unshared tree cost.
- Floorplan: release 1.0's. Corner keep-outs at more SRAMs were tried six ways against the global route overflow and not kept (runs/, the record of the grade's layouts).

Release 2.0 is commit 73b44b1. Its figures come from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty build folder, first of that commit at 00:59 on 2026-12-26, then of commit 287ba6b at 05:21, which changed only the sign-off arrangement and documents. The run of 05:21 built all three releases, each byte for byte as in its release run, and gave the three verdicts in 309 minutes, running two sign-off configurations at a time (runs/, the record of the three releases' sign-off). Release 2.0's verdict is SIGNOFF OPEN with 26 checks passing, open only on the same two pending rows as releases 1.0 and 1.1: the mutation score, 83% (25 of 30) against 85%, and the command's top-layer check, which counts the bond pads' TopMetal2 port pins as signal routing (a fault of the command, tried again in that run; ``make g125-check-signal-layers`` stands in). Setup and hold are met in every mode at every corner (+0.062 ns and +0.068 ns), and every own check passes but one: global route leaves 13 tracks over capacity on 12 gcell edges (0 detailed-route violations), which six floorplan settings did not remove without losing setup and skew, and which stays a pending row. In the same run releases 1.0 and 1.1 gave SIGNOFF OPEN on the same two rows (26 and 27 checks passing), with every own check passing. No release is signed off. The hand-off views of release 2.0 (``make g125-handoff``) were written from the same layout at 01:07.

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's routed database: every extrinsic LLR on llr_out_data now lies in -127 to +127, because the board's decoder reads -128 (8'h80) as an erasure. Nothing else changes. The frozen RTL and scripts still rebuild release 1.0 byte for byte. The RTL, testbench and model changes are patches in eco/, applied to a copy in build/eco/src, and flow/eco1.tcl adds four gates in the places of eight fillers and reroutes 14 nets. It is a functional ECO, not a metal-only one. The record on ECO 1 in runs/ has the cone, the stage and the comparison with release 1.0.

Release 1.1 is commit c0b9d44. Its figures come from one run of ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit with an empty build folder, started at 19:47 on 2026-12-25, which built and signed off both releases side by side. The hand-off views of release 1.1 (``make eco-handoff``) were written from the ECO's database in the same clone at 20:02. The run of 05:21 on 2026-12-26 (commit 287ba6b) rebuilt both releases byte for byte and gave the same verdicts.

Neither release is signed off. Both verdicts are SIGNOFF OPEN: release 1.0 with 27 checks passing and release 1.1 with 28 (its frozen check too), each open only on the same two pending rows, and every own check passes on both layouts and both RTLs. The mutation score is 83% (25 of 30) against 85% on both, with five survivors that no pin shows (the record on mutants in runs/). The command's top-layer check counts the bond pads' TopMetal2 port pins as signal routing, a fault of the command for which ``make check-signal-layers`` and ``make eco-check-signal-layers`` stand in. Global route leaves 11 tracks over capacity on release 1.0, which the ECO keeps, and detailed routing clears them with 0 violations. ``make signoff`` therefore ends with a failure, after running every check of both releases. Release 1.0's database, netlists and chip GDS came out byte for byte as in its release run, which ``make check-release-database`` shows from runs/release-1.0.sha256.

Release 1.0 is commit 4ea7004, signed off as far as above by its own run of 13:46 (the run record "Sign-off: release 1.0" in runs/). Its RTL is frozen (the specification, section RTL freeze), and its outline is a 1,776.6 um core on a 2,487 um die.

Targets of release 2.1
----------------------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. The figures are from release 2.1's release run (``make signoff`` of 17:38 on 2026-12-26 on a clean clone of commit bb4a253, its sign-off, its two power windows and its own checks; runs/, the record of release 2.1's sign-off). Release 2.0's power, the baseline of release 2.1, is from the release run of 05:21 and the window runs of 12:51 and 12:54 on 2026-12-26 (runs/, the record of the low-power baseline). The RLS recursion is counted there to the write register, one edge before the macro writes, so it takes 25 cycles as the requirements count it.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1 (8.00 ns)
   * - core_clk
     - 8.70 ns (1.1), 8.00 ns (2.1) in func; 40 ns in shift and capture
     - 8.00 ns, uncertainty 0.240 ns
   * - setup, func, shift and capture
     - no violation
     - +0.038, +2.376 and +2.376 ns (slow corner); met in every mode at the slow, typical and fast corners (slack 51 of 51)
   * - hold, every mode and corner
     - no violation
     - +0.059 ns at worst (fast corner); met in every mode and corner
   * - workload power, the sign-off's power check over the whole run
     - 39.5 mW or less for release 2.1
     - 38.381 mW, clock tree 9.338 mW (release 2.0: 43.88 mW)
   * - packet mean: 0.165 of the block window plus 0.835 of the idle window
     - 10% or more below release 2.0's 16.224 mW
     - 11.230 mW, 30.8% below (block 52.770 mW, idle 3.022 mW; release 2.0: 58.611 and 7.848 mW)
   * - core_clk insertion from the pad
     - 3.5 ns or less
     - 1.99 to 2.55 ns (func, slow corner), at most 2.55 ns in every mode
   * - skew over every sink (flops, SRAM clock pins, lockup latches)
     - 0.6 ns or less in every mode at both corners
     - 0.554 ns at the slow corner in every mode, latches included (doc/clock_report_125lp.txt); clock_skew_ns 0.549
   * - SRAM advance on the read-data registers
     - never negative
     - 0.03 to 0.43 ns at the slow corner, 0.009 to 0.19 ns at the fast (`make lp-sram-advance`)
   * - io_clk insertion at the input capture flops
     - 2.0 ns or less
     - 1.40 ns
   * - clock-pin slew at the typical corner
     - 150 ps or less (the sign-off's clock check)
     - 128 ps (clocks 18 of 18, clock_slew_ps)
   * - hold buffers
     - 8% of cell area or less
     - 2.48% (2,230 cells)
   * - static IR drop
     - 3% per rail or less
     - 0.40% (4.8 mV)
   * - decap fill
     - the kit's decap cells in the free rows, DRC and LVS clean
     - 61,912 cells (49,754 decap_8, 12,158 decap_4), about 1.98 nF; DRC and LVS clean with them
   * - TopMetal2 spacing, signal layers, scan shift
     - own checks
     - pass; 8 chains of 1,321 to 1,330 registers, 0 mismatches
   * - density, DRC, LVS
     - the kit's rules, clean
     - pass (DRC 3 of 3, LVS 24 of 24), with the decap cells
   * - symbol time, RLS recursion
     - 1,060 cycles, 24 cycles
     - 1,007, and 24 to the write register, 25 to the macro's write: a miss (the bench at 8.00 ns on release 2.1's RTL)
   * - die area, pads, pins
     - release 1.0's
     - the same outline; bond map identical (doc/bond_map_125lp.rst)
   * - global route
     - no overflow
     - 5 tracks on 5 edges, 0 detailed-route violations: open after three attempts (1 track at best)
   * - mutants
     - 85% of 30
     - 83% (25 of 30): open
   * - gate-level runs, coverage
     - every bench run on both netlists; 90% of lines and branches
     - 22 of 22; 98.1% and 97.6%
   * - cells
     - 62,000
     - 59,594 logic cells, 10,629 flops, 860 clock gates (852 of synthesis); 76,119 placed cells

Targets of releases 1.1 and 2.0
-------------------------------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Release 1.1's figures are from the run of 19:47 on 2026-12-25 (release 1.0's are the same to 1 ps where the ECO does not change them); release 2.0's from the run of 00:59 on 2026-12-26 (sign-off, own checks and runs/signoff.csv), unless another run is named. The run of 05:21 rebuilt all three releases byte for byte, and its sign-off and own checks gave the same figures (runs/, the record of the three releases' sign-off).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (8.70 ns)
     - release 2.0 (8.00 ns)
   * - core_clk
     - 8.70 ns (1.0, 1.1), 8.00 ns (2.0) in func; shift and capture at 40 ns
     - 8.70 ns, uncertainty 0.261 ns
     - 8.00 ns, uncertainty 0.240 ns
   * - setup, func, shift and capture
     - no violation
     - +0.539, +2.037 and +2.037 ns
     - +0.062 ns func (a u_snapshot read, slow corner), +1.851 ns shift and capture (llr_out_data[5] against the tester, slow corner)
   * - hold, every mode and corner
     - no violation
     - +0.033 ns at worst (every mode, fast corner, u_p1's write-data pins)
     - +0.068 ns at worst (every mode, fast corner, u_sample0's write data); u_p1's write-data pins, release 1.1's worst, now +0.176 ns
   * - extrinsic LLR range on llr_out_data
     - -127 to +127 from revision 1.1
     - -127 to +127 (-128 to +127 in release 1.0)
     - -127 to +127: the same RTL and bench, every run at 8.00 ns
   * - starting utilization
     - 52%
     - 51.9% by the plan's definition (scan netlist over core less macros), fixed at RTL freeze; 56.1% for the placed cells
     - 51.9% for the 8.00 ns scan netlist (1,191,335 um2, +0.01% over release 1.0's); 56.1% for the placed cells
   * - core_clk insertion from the pad
     - 3.5 ns or less
     - 2.04 to 2.25 ns from the pad cell's input pin (func)
     - 2.06 to 2.41 ns (func, slow corner); at most 2.41 ns in every mode
   * - skew across flops and SRAM clock pins
     - 0.6 ns or less
     - 0.21 ns in func and 0.32 ns in shift and capture; 0.60 ns over every sink with the lockup latches, 0.559 ns in the sign-off's clock_skew_ns
     - 0.354 ns over every sink, latches included, in every mode at the slow corner; u_p0 0.236 ns and u_p1 0.190 ns in their groups; clock_skew_ns 0.365 ns
   * - SRAM advance on the read-data registers (G-1)
     - about 0.17 ns for u_p0 and u_p1, never negative
     - 0.05 ns (u_p0, u_p1), 0.03 to 0.10 ns (1P), as the tree gave them
     - 0.222 ns (u_p0) and 0.130 ns (u_p1) at the slow corner, 0.108 and 0.060 ns at the fast; 1P 0.026 to 0.105 ns (``make g125-sram-advance``)
   * - io_clk insertion at the input capture flops
     - 2.0 ns or less
     - 1.66 ns
     - 1.47 ns
   * - hold buffers
     - 8% of cell area or less
     - 2.54% (2,293 cells, 33,692 um2)
     - 2.56% (2,264 cells, 33,986 um2)
   * - static IR drop
     - 3% per rail or less
     - 0.37% (4.4 mV)
     - 0.49% (5.9 mV) on VDD, 0.44% on VSS, with the workload's activity at 125 MHz
   * - clock-tree slew
     - only if the SDC limits it
     - the SDCs set no clock-path slew limit; the sign-off's clock-pin slew is 74 ps
     - the SDCs set no clock-path slew limit; the sign-off's clock-pin slew is 99 ps
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside wide lines over 50 um
     - passes
     - passes
   * - scan shift
     - every chain shifts
     - 8 chains of 1,321 to 1,330 registers, 0 mismatches
     - 8 chains of 1,322 to 1,330 registers and 10 lockup latches, 0 mismatches
   * - density and DRC
     - the kit's rules
     - pass
     - pass
   * - LVS, equivalence, RTL match
     - clean
     - 24 of 24; equiv and rtl pass
     - 24 of 24; equiv (6 of 6) and rtl (7 of 7, 479 of 33,376 compare points by 20,000 random cycles) pass
   * - symbol time, each pass
     - 1,060 core_clk cycles or less at two lanes
     - 1,007
     - 1,007 (16.5 ms for a block of four passes at 125 MHz)
   * - RLS recursion
     - 24 core_clk cycles or less, to the macro's write
     - 24 to the write register, so 25 to the macro's write: a miss
     - the same, in the bench's RTL runs at 8.00 ns
   * - die area, pads, pins
     - release 1.0's outline and bond map
     - 6,185,169 um2 (2,487 um square)
     - the same outline; bond map identical to release 1.0's (``make g125-check-same-pins``, doc/bond_map_125.rst)
   * - global route
     - no overflow
     - 11 tracks on 10 edges, release 1.0's, kept by the ECO: open
     - 13 tracks on 12 edges, 0 detailed-route violations: open after six floorplan settings (1 track at best, which then missed setup)
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 83% (25 of 30), 85% (17 of 20): open
     - 83% (25 of 30), 85% (17 of 20): open, the same five survivors as releases 1.0 and 1.1 (4, 7, 14, 24 and 26)
   * - power
     - none
     - 41.8 mW in the workload
     - 43.9 mW in the workload at 125 MHz (clock tree 13.3 mW)
   * - cells
     - the locked ceiling of 62,000
     - 59,768 logic cells at two lanes (release 1.0's synthesis); 76,034 placed cells
     - 59,873 logic cells, 10,629 flops, 814 clock gates; 76,234 placed cells, cell area 1,327,313 um2
