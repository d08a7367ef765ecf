Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show with a failing case. A second reading of the plan gave cases R-1 to R-5. Cases E-1 to E-5 came from working ECO 1 (revision 1.1, symmetric extrinsic LLRs) through the frozen release 1.0 layout and its sign-off. Cases G-1 and G-2 came from a review of the plan's section on the 125 MHz speed grade (release 2.0), by a reviewer who had no part in it and recomputed its budgets. Case G-3 came from the first run of the three-release sign-off. Cases P-1 to P-5 came from a review of the plan's section on the low-power build (release 2.1), case LP-1 from working its RTL patch through the interface document, and case LP-2 from the first sign-off of a release 2.1 layout. Case I-1 came from a review of release 2.2's RTL changes (the three interface repairs and the removal of the P write register) by a reviewer who had no part in them, who worked SPI frames, the drain between passes, overruns and the RLS write timing through them and found no other fault (the record of release 2.2). The table keeps each finding, its severity, the fix, and the test or run that covers it. Runs are named as the testbench's plusargs (+test=NAME), as sign-off checks or as make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pass 1, symbol 100: the main tap of the regressor holds symbol 100 before it is decided, so the error and the updates use a soft symbol of the previous block or of power-up, and the tracker diverges.
     - serious
     - Every pass, pass 1 included, starts with an a-priori input that writes all 512 soft words. Each pass-1 symbol is decided (or taken as known) and written before the RLS updates run.
     - stalls: block_p1 after an aborted block_a, every LLR compared bit for bit with the model, then block_b at once after DONE; workload compares every LLR of four passes; an RTL assertion stops any update or correlation of a symbol whose main regressor entry was not set first (seen to fire on a planted fault).
   * - DR-2
     - One SPI write: the request toggle flips at the last edge, then spi_cs_n rises and clears it asynchronously, so the core sees a second request and writes 0 to address 0.
     - serious
     - spi_cs_n clears only the bit counter and shift register. The frame moves into a holding register that nothing clears; the register file takes the toggle's value at its reset as already seen. Reads have eight turnaround edges.
     - spi: back-to-back writes and reads with spi_cs_n rising at its minimum, every register checked after each frame, frames cut short mid-address and mid-data.
   * - DR-3
     - After rst_n every unit's clock gate is closed, so gated flops never see reset; a valid flag powers up at 1 and the decoder gets 1,025 LLRs.
     - serious
     - Clock gates are held open while their domain's reset is asserted.
     - The sign-off's gate-level runs from random and all-ones starts; the four-state run of the project's own; the LLR count in every bench run.
   * - DR-4
     - LLR output with ready registered at its pad: the decoder drops ready for one edge while LLR j is on the port, the chip advances anyway, LLR j is lost and j+1 is sent twice.
     - serious
     - llr_out_ready drives the output registers' load enable directly; outputs still come from flops.
     - stalls: random llr_out_ready stalls of every length from one cycle, every LLR counted and compared.
   * - DR-5
     - A core soft reset mid-stream resets the core side of the LLR input FIFO at once while llr_in_ready stays high for two or three edges, so accepted LLRs are lost; with io_clk stopped during rst_n the io side is never reset.
     - serious
     - A reset closes the io ports first; the core side of each FIFO resets only on the io side's acknowledge, and both sides leave reset before the ports open. rst_n is specified with both clocks running, 16 io_clk cycles at least.
     - resets, resets_soft and resets_sweep: each reset alone and together, mid-traffic, at the minimum length, from a random start, swept over the cycles of a transfer, with an access right after each reset and a check in every run that no handshake completes and no port is open while the logic behind it is in reset.
   * - DR-6
     - llr_in_data may change 2.0 ns after io_clk; with 2.5 ns of io_clk insertion at the north capture flops hold fails by about 0.5 ns. In shift, scan_in on the core tree misses hold by about 1.5 ns.
     - serious
     - Inputs may pass a load enable and hold-delay cells; input capture flops at 2.0 ns of io_clk insertion or less; scan_in paths get about 1.6 ns of delay cells.
     - Sign-off slack in every mode at both corners, and the project's clock report of io_clk insertion at the capture flops, on the first routed layout. Result: func setup and hold pass at every corner in the whole sign-off run of 06:27; io_clk reaches the input capture flops in 1.71 ns at most (clock report, run r7); shift and capture hold, -0.46 ns in that run, met after the test-mode trees were lined up, and every mode passes at every corner in the release sign-off run of 08:44 (hold +0.065 ns at worst). In release 1.0 (13:46, commit 4ea7004) every mode passes at both corners, and io_clk reaches the input capture flops 1.66 ns after its pad.
   * - DR-7
     - Hold at the SRAM inputs is 0.9 to 1.1 ns at the slow corner against 0.4 ns of flop clock-to-output, so a balanced tree gives about -0.7 ns.
     - serious
     - Macro clock pins at zero skew to their flops; one or two delay cells budgeted on each driven macro input; unused SRAM pins tied off in the wrappers.
     - Sign-off hold slack at both corners and the project's hold-buffer area script, on the first routed layout. Result: func hold passes at every corner in the whole sign-off run of 06:27, with the SRAM clock pins at 2.18 to 2.29 ns of insertion against 2.31 to 2.58 ns for the flops (clock report of that run); hold buffers are 2.51% of standard-cell area (run r7). In release 1.0 hold passes by 0.033 ns in every mode, at u_p1's write-data pins, with hold buffers at 2.54% of cell area.
   * - DR-8
     - The twelve output pads drive the board's 10 pF, above their Liberty capacitance limit (2.1 pF at slow) and default slew limit, so the electrical check fails on every one.
     - serious
     - The output pads' pad pins are listed as macro pins held to the SDC's own limits, the board load being inside the pads' delay tables.
     - Sign-off electrical check on the first routed layout. Result: none of the twelve output pad pins fails in the whole sign-off run of 06:27; they are held to their delay tables' range.
   * - DR-9
     - A 1.51 mm core plus two 180 um pad cells leaves no room on a 2.0 mm die for the bond pad and seal-ring offset, or else utilization rises to about 84%.
     - serious
     - Die about 2.2 x 2.2 mm, recomputed at RTL freeze from the pad ring's true depth.
     - The floorplan check in CI (utilization and outline) and the sign-off's die area figure. Result: at RTL freeze the core is 1,776.6 um and the die 2,487 um square (51.9% utilization, pad ring 320 um deep); die_area_um2 6.185e6 in the whole sign-off run of 06:27.
   * - DR-10
     - At three lanes the update sweep needs three P entries a cycle and the two SRAMs give two.
     - minor
     - About 710 cycles a symbol in phase B at three lanes, stated in the specification.
     - The workload run's symbol_cycles figure at the lane count chosen.
   * - R-1
     - Pass 1 has no phase reference. With h = 0 the first decision is a fixed point of the constellation; if another symbol was sent the tracker fits a rotated channel, the error stays small, and three blocks in four come out with every LLR rotated.
     - serious
     - Pass 1 takes a-priori LLRs that carry training symbols; a symbol whose two LLRs both have a magnitude of 64 or more is taken as known in place of the decision.
     - The model's directed test (model/test_review_cases.py: 7 of 8 blocks rotated without training symbols, none with them); workload and stalls hold the pass-1 LLR signs to the sent bits (23 of 904 wrong for block_a).
   * - R-2
     - In pass 1 a tap on a later symbol sees x = 0 for the whole pass, its P diagonal grows by 1/lambda each symbol to about 2,800 times, and with one exponent per channel the excited entries round to 0 near symbol 450, after which the gain is 0.
     - serious
     - In pass 1 the taps on later symbols are disabled: their rows and columns of P are 0. P is set up again for the new tap set at each pass start.
     - The model's directed test (model/test_review_cases.py: with every tap enabled the exponent ends 12 steps higher; in this arithmetic the gain keeps a few bits rather than reaching 0); workload compares all 512 snapshot words with the model.
   * - R-3
     - A new frame during pass 3 overwrites the block being equalized, or overflows the FIFO and shifts the channel interleaving, depending on which side's designer chose what.
     - serious
     - From the start of a block's load until DONE, whole frames are discarded and counted, up to the next smp_first. The front end holds the next frame until DONE.
     - errors: a frame sent during a pass is discarded and FRAMES_DROPPED and DROPPED are checked.
   * - R-4
     - An io soft reset after pass 1 clears both FIFO sides while the mapper and sequencer keep their counts: the core waits for four LLRs that never come, and the decoder waits for lost output LLRs.
     - serious
     - An io reset aborts the block: loader, mapper, SIC and sequencer return to idle, IRQ_STATUS.ABORT is set, and the chip waits for the next frame.
     - resets_soft: RST_IO during an a-priori input, ABORT and idle checked, and a following block runs; stalls: block_a cut short by RST_IO in pass 1, then block_p1 runs and matches the model.
   * - R-5
     - The scan capture cycle is timed in no mode: with test_mode 1 and scan_en 0 all trees run from the core_clk pad, and a FIFO pointer flop on the io tree feeding a core synchronizer can change before the later core clock edge, so good chips fail their patterns.
     - serious
     - A capture mode in the constraints and the sign-off (test_mode 1, scan_en 0, every tree on scan_clk at 40 ns), with hold closed between trees.
     - Sign-off timing of the capture mode at both corners; in CI its constraints are checked by the early sign-off run. Hold between trees is judged on the first routed layout.
   * - E-1
     - A patch that changes only the clamp value (8'h80 to 8'h81) still sends -128 when the wide LLR is exactly -128, because that value is not below -128 and leaves through the default branch as its low byte.
     - serious
     - The low clamp compares against -127 and gives 8'h81, which closes both cases. The upper clamp stays at +127.
     - llr_clamp on the patched bench, with block_clamp, a one-pass block whose wide LLRs reach -127, exactly -128, below -128, +127 and above +127 (3 at exactly -128 and 6 below, counted by make eco-source). make check-eco-clamp-case runs it on release 1.0's RTL, where it must fail, and it failed with 18 errors (LLR 339 of pass 1 sent as 8'h80 where the model gives -127), in the working tree at commit 904147b and in CI.
   * - E-2
     - The routed database has fillers in its free sites, so the new cells can only be placed where fillers are removed. The frozen placement check was expected to fail on every removed filler unless it is listed under except, and the goals on removed cells to count the fillers.
     - serious
     - The ECO stage puts each new gate where a run of abutting fillers exactly as wide as the gate stood, and removes only those fillers. The sign-off's frozen check compares the cells of the netlist, which fillers are not: it passes with the fillers gone and counts no removed cell, and it fails on an except name that matches no change. The configuration therefore lists nothing under except and expects 0 removed cells, and an own check names the fillers instead.
     - The frozen check and the goals of the ECO sign-off configuration in make signoff, and make eco-check-cells, both at commit d2927bd: exactly the four new gates added and the eight fillers that they replace removed, every other cell of release 1.0 in its place (fails on a list without the fillers, make eco-check-own-cases).
   * - E-3
     - The four-state and RLS recursion checks simulate the RTL, not the layout. Run on release 1.0's RTL they say nothing of revision 1.1, and run on the patched RTL with release 1.0's cases the workload fails at block_a's -128 outputs.
     - serious
     - The own checks run on the ECO copy of the sources, with the patches applied and the cases regenerated by the model in revision 1.1 mode.
     - The own checks on the copy in make signoff, and make eco-model-test: the revision 1.1 model sends no -128 in any case and matches the copy's cases, and the default model still sends -128 in block_a (14 times in pass 1, as release 1.0's cases do, which hold 57 in all).
   * - E-4
     - Two sign-off runs in series take about four hours of an eight-hour session (release 1.0's whole run of 13:46 took 2 hours 3 minutes).
     - minor
     - make signoff runs both configurations side by side with the jobs split between them.
     - make signoff of 19:47 on commit c0b9d44: both configurations in 2 hours 31 minutes side by side with 7 jobs each, 2 hours 40 minutes in all.
   * - E-5
     - The make signoff recipe stops at the first configuration whose verdict is not PASS, so the second configuration and its own checks never run.
     - serious
     - The recipe runs every configuration and own check first and judges all verdicts at the end.
     - make signoff of 19:47 on commit c0b9d44: both verdicts were SIGNOFF OPEN, and every own check of both ran and passed before the target failed on the verdicts.
   * - G-1
     - Release 1.0's shift and capture trees span 1.930 to 2.525 ns at the slow corner (earliest register to latest lockup latch), and the SRAM pins are already the earliest sinks in func. A 0.3 ns advance on the SRAM clock pins gives 0.786 ns over every sink in shift and capture and 0.718 ns in func, against 0.6 ns.
     - serious
     - The advance is bounded by the skew over every sink in every mode, latches included: about 0.17 ns, on u_p0 and u_p1 only, whose read is 0.17 ns slower than the 1P macros'. The latest lockup latches are brought in first, and each SRAM shares its clock branch with its read-data registers.
     - Release 2.0's tree (flow/sram_branches.tcl): each SRAM on its read-data registers' branch, 0.17 ns ahead of them for u_p0 and u_p1 and 0.05 ns for the 1P macros; latches more than 0.15 ns from their launching register moved up the tree. make g125-check-clocks, the clock report in every mode at both corners: in the kept layout of 00:03 every group passes, 0.354 ns over every core sink at the slow corner (0.669 ns with release 1.0's tree, run 1 of the record on the grade's layouts). P reads in the sign-off's slack at 8.00 ns: the worst func setup is +0.062 ns on a 1P read (u_snapshot), run of 00:07. In the whole sign-off of 00:59 on 2026-12-26 (commit 73b44b1): clocks 18 of 18, clock_skew_ns 0.365, func setup +0.062 ns at the slow corner with every P read passing; the clock report's own check passed in every mode at both corners.
   * - G-2
     - The plan said the advance adds 0.3 ns of hold at the macro inputs. The fast corner's insertion is about 0.43 of the slow one's, so 0.17 ns at slow gives about 0.07 ns at fast, where the worst hold is (+0.033 ns at u_p1's write-data pins).
     - minor
     - Stated per corner; the delay cells on the macro inputs and the hold-buffer budget stay.
     - Hold in every mode at the fast corner in release 2.0's sign-off and make g125-check-hold-area. In the kept layout hold is +0.068 ns at the fast corner (u_sample0's write data), and the P memories' write-data pins are no longer the worst (sign-off run of 00:07); in the whole sign-off of 00:59, hold is +0.068 ns in every mode at the fast corner and hold buffers take 2.56%. The advance gained 0.171 ns (u_p0) and 0.083 ns (u_p1) at the slow corner and 0.081 and 0.047 ns at the fast one, and u_p1's input hold went from +0.033 to +0.176 ns (the record of release 2.0's sign-off).
   * - G-3
     - The plan put the three-release sign-off side by side with the jobs split (3.5 to 4 hours on 15 cores). Each sign-off run holds about 10 GB in its own process besides the DRC, LVS and simulation tools of its jobs, and three side by side need more than the machine's 48 GB: the kernel killed release 1.1's run at 02:33 in the release run of 01:15 on 2026-12-26, after its timing, clocks, coverage and bench had passed, so it gave no verdict.
     - serious
     - make signoff runs releases 2.0 and 1.0 side by side with 7 jobs each and starts release 1.1 when either has ended.
     - make signoff of 05:21 on 2026-12-26 on a clean clone of commit 287ba6b: the two runs side by side peaked at 45,560 of 48,327 MiB, nothing was killed, and the three verdicts came after 309 minutes (the record of the three releases' sign-off). Release 2.1's release run (make signoff of 17:38 on 2026-12-26, commit bb4a253) ran releases 2.1 and 1.0 side by side, peaked at 40,357 MiB in 30-second samples and gave the three verdicts after 276 minutes.
   * - P-1
     - The sign-off's power check averages the whole workload run, in which the block is 16.5 ms (73%) and the idle SPI read-out 5.7 ms (25%), while in use the chip works 16.5 ms of each 100 ms packet. 1 mW saved while working lowers the whole-run figure by 0.73 mW but the packet mean by 0.17 mW, so a saving made only in the block can meet 39.5 mW and save under 10% of a packet's energy.
     - serious
     - Power is judged two ways: the whole-run goal and the packet mean, 0.165 of the block window's power and 0.835 of the idle window's, each 10% below release 2.0's. Idle power is taken first.
     - The sign-off's power check in each window (signoff/lofoten_tdfe_125_block.toml, _idle.toml and the same for release 2.1, window times checked by make lp-check-power-windows). Release 2.0: 58.611 mW in the block, 7.848 mW idle, packet mean 16.224 mW (runs of 12:51 and 12:54 on 2026-12-26, the record of the low-power baseline).
   * - P-2
     - Skew over every sink is met only because the latch mover takes each lockup latch up its branch, which it does only from a leaf of its own and onto a net with room, and the SRAM branch script needs a net with room for a P memory's two clock pins. A tree with the fewest levels fills its nets, and latches left on shared leaves gave 0.67 to 0.79 ns.
     - serious
     - The latch mover takes a latch off a shared leaf, and either script adds a buffer where no net on the branch has room (flow/post_cts.tcl, flow/sram_branches.tcl, set by flow/route_125lp.mk only).
     - The clock report of every release 2.1 layout in every mode at both corners (the record of the low-power layouts). On the layout of commit bf5be07 every group passes, 0.554 ns over every core sink at the slow corner, the latches moved up with a buffer where their edge was slow, and every SRAM ahead of its read registers (0.03 to 0.43 ns); its slack passed in every mode and corner, the P reads included (sign-off run of 15:08 on 2026-12-26). The release run of the same layout (make signoff of 17:38 on 2026-12-26, commit bb4a253) gave the same: clocks 18 of 18, slack 51 of 51, the clock report's 88 groups passing.
   * - P-3
     - The synthesis script fixed the gating at 16 bits and the shared route file set the clock buffers for every release, so a change for release 2.1 would change releases 1.0, 1.1 and 2.0. With the library's own buffer choice the io_clk input capture flops came in at 2.17 ns against 2.0 ns.
     - minor
     - The gating choice is a file given to the synthesis script, without which it gates as release 1.0 does; release 2.1's tree settings sit in flow/route_125lp.mk, and io_clk keeps 16x buffers.
     - Releases 1.0, 1.1 and 2.0 rebuilt byte for byte from an export of commit 76fbb7b into an empty build folder (finished 14:10 on 2026-12-26), each against the hashes of its release run in runs/; the release database checks of make signoff, which passed for all three in the release run of 17:38 on 2026-12-26 (commit bb4a253); io_clk insertion in release 2.1's clock report (1.424 ns at the input capture flops, doc/clock_report_125lp.txt).
   * - P-4
     - A gate costs about 0.022 pJ a cycle at its clock pin and 0.018 pJ per open cycle, a scan flop's clock pin about 0.025 pJ. A gate breaks even at 66% duty over 4 bits and 82% over 8 bits, so a gate on a register enabled through both sweeps adds power.
     - minor
     - Each new gate is chosen from its enable's duty in the block window (scripts/enable_duty.py and scripts/gating_choice.py): 8 bits and up, below the break-even duty, and none on io_clk or spi_clk.
     - The power report by unit before and after, in both windows (make g125-power-report at commit d2927bd, make lp-power-report): 852 gates of synthesis against 810; u_regs fell from 1.18 to 0.10 mW in the block window, u_rls from 39.86 to 36.31 mW with the tree (the record of release 2.1's sign-off).
   * - P-5
     - Decap cells over release 2.0's 1.04 mm2 of free rows leak about 0.065 mW at the typical corner, three times the present leakage.
     - minor
     - The budget counts it; decaps go in before detailed routing (flow/pre_drt_lowpower.tcl).
     - Leakage in the sign-off's power figures of release 2.1: 0.063 mW against 0.019 mW, 0.044 mW of it in 61,912 decap cells (run of 15:08 on 2026-12-26). DRC 3 of 3 and LVS 24 of 24 with the 61,912 decap cells of the released layout (make signoff of 17:38 on 2026-12-26, commit bb4a253), as with the 62,101 of the first layout (run of 12:47).
   * - LP-1
     - Idle after DONE, the host enables IRQ_STATUS.DONE while the bit is already set. irq_level follows one edge after the write, by which time a register-file gate that opens only for accesses has shut, so irq stays low until the next SPI frame. Without block_done in u_cg_seq's enable, block_done stays high and BLOCKS_DONE counts every cycle.
     - serious
     - Each new enable lists every condition under which a register behind its gate changes, irq_level's lag included. Registers that follow live inputs while idle stay on core_clk.
     - make lp-check-idle-gates: scripts/idle_gate_check.sv bound into release 1.1's RTL over every bench run at 8.00 ns, no register behind a shut gate changes (u_cg_regs shut at 2,822,104 edges of the workload run); make lp-check-idle-gates-case fails on tests/cases/idle_gate_wrong_enable.args. 18 of the enables' 23 terms fail a run when left out; the other five rest on reasoning (the record of the low-power layouts). The patched bench passes every run at 8.00 ns.
   * - LP-2
     - A tree built for a 0.3 ns slew at the slow corner gave 183.7 ps at the typical corner, where the sign-off's clock check allows 150 ps: 2,518 of 10,639 clock pins were over (release 2.1's first layout, run of 12:47 on 2026-12-26). At a 0.2 ns aim one lockup latch, moved onto a long io_clk net, still saw 174 ps.
     - serious
     - The tree's slew aim is 0.2 ns; a latch takes no far net whose edge is over 0.15 ns at the slow corner and gets a buffer beside it where its clock pin still sees one (flow/post_cts.tcl, LATCH_MAX_SLEW).
     - The sign-off's clock check on the layout of commit bf5be07: 18 of 18 (run of 15:08 on 2026-12-26), and again in the release run of the same layout (make signoff of 17:38 on 2026-12-26, commit bb4a253), clock-pin slew 128 ps at the typical corner.
   * - I-1
     - With CTRL.ENABLE set and the chip idle, core_clk stops before a frame's first word reaches the core, and the frame overruns the FIFO. At the restart the overrun pulse and the first word reach the core at the same edge; the loader took the word as a frame start and the sequencer, still idle, missed the abort, so the chip sat in STATE 1. With the overrun repair the next frames were refused until a reset. Two such frames overran twice, and the two toggles cancelled.
     - serious
     - The loader drops every word in the FIFO after an overrun, a first word included, and reports the end of a load that it aborts to the sequencer. The port refuses frames while an overrun's words fill the FIFO, so a second frame cannot overrun behind the first.
     - The errors run's overrun cases with core_clk stopped while idle and with two frames, on the release copy's bench (repairs/tb.patch), which fail on the RTL before the fix; the reviewer's directed runs rev_ovr_idle, rev_ovr_early1 and rev_ovr_twice pass on the fixed RTL.
