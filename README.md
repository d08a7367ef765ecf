Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns, releases 1.0 and 1.1) or, in release 2.0, the 125 MHz speed grade of the same function, at 8.00 ns, with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed layout of release 2.0 as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of release 2.0, the newest, drawn by `make g125-route-picture` from its DEF with the signal wiring left out: the pad ring with its bond pads, the nine SRAMs named by unit, the TopMetal1 and TopMetal2 straps and rings, and the standard-cell density in 40 um tiles. Outline, pads, macros and grid are release 1.0's; the cells were placed anew. doc/layout_placed.png is an earlier placement of release 1.0 (`make picture`).

Release 2.0
-----------

Release 2.0 is a speed grade of the same chip: release 1.1's function (the RTL with ECO 1's patch) with core_clk at 8.00 ns (125 MHz) instead of 8.70 ns. The package, pins and bond map, die and core outline, the nine SRAMs, the modes, the scan chains, io_clk, spi_clk and the board budgets are unchanged. Its constraints are constraints/func_125.sdc in the functional mode (period 8.00 ns, setup uncertainty 0.240 ns, crossings bounded to 8.00 ns; the specification, section Speed grade: 125 MHz) and release 1.0's files in shift and capture. It is synthesized from the patched copy at 8.00 ns and laid out anew from release 1.0's floorplan by the same flow with its own settings (flow/config_125.mk, flow/route_125.mk) in build/g125, so that releases 1.0 and 1.1 still rebuild byte for byte. Its design description is release 1.1's with core_clk at 8.00 ns, generated into build/g125 (`make g125-design`), and every bench run passes at that period.

What changed, and why:

- Baseline (runs/, the record of the grade's baseline): release 1.1's routed database at 8.00 ns failed 23 endpoints, all in func at the slow corner (WNS -0.190 ns): lanes, RLS sums, reset fan-out, u_snapshot's read, one SIC and two gain bits. A synthesis at 8.00 ns and the flow's repair closed every logic class, so no RTL changed.
- Clock tree (flow/sram_branches.tcl, review case G-1): each SRAM's clock pins hang on the net that feeds its read-data registers' clock gate, so macro and registers share the tree down to the last buffers, and buffers set the macro's advance on its registers: 0.17 ns for u_p0 and u_p1, whose read is 0.17 ns slower, and 0.05 ns for the 1P macros. Lockup latches still far from their launching registers move up the tree. The skew over every sink fell from 0.669 to 0.354 ns at the slow corner, and the reads gained the derate that the unshared tree cost.
- Floorplan: release 1.0's. Corner keep-outs at more SRAMs were tried six ways against the global route overflow and not kept (runs/, the record of the grade's layouts).

Release 2.0 is commit 73b44b1. Its figures come from `make signoff SIGNOFF_ARGS=--record` on a clean clone with an empty build folder, first of that commit at 00:59 on 2026-12-26, then of commit 287ba6b at 05:21, which changed only the sign-off arrangement and documents. The run of 05:21 built all three releases, each byte for byte as in its release run, and gave the three verdicts in 309 minutes, running two sign-off configurations at a time (runs/, the record of the three releases' sign-off). Release 2.0's verdict is SIGNOFF OPEN with 26 checks passing, open only on the same two pending rows as releases 1.0 and 1.1: the mutation score, 83% (25 of 30) against 85%, and the command's top-layer check, which counts the bond pads' TopMetal2 port pins as signal routing (a fault of the command, tried again in that run; `make g125-check-signal-layers` stands in). Setup and hold are met in every mode at every corner (+0.062 ns and +0.068 ns), and every own check passes but one: global route leaves 13 tracks over capacity on 12 gcell edges (0 detailed-route violations), which six floorplan settings did not remove without losing setup and skew, and which stays a pending row. In the same run releases 1.0 and 1.1 gave SIGNOFF OPEN on the same two rows (26 and 27 checks passing), with every own check passing. No release is signed off. The hand-off views of release 2.0 (`make g125-handoff`) were written from the same layout at 01:07.

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's routed database: every extrinsic LLR on llr_out_data now lies in -127 to +127, because the board's decoder reads -128 (8'h80) as an erasure. Nothing else changes. The frozen RTL and scripts still rebuild release 1.0 byte for byte. The RTL, testbench and model changes are patches in eco/, applied to a copy in build/eco/src, and flow/eco1.tcl adds four gates in the places of eight fillers and reroutes 14 nets. It is a functional ECO, not a metal-only one. The record on ECO 1 in runs/ has the cone, the stage and the comparison with release 1.0.

Release 1.1 is commit c0b9d44. Its figures come from one run of `make signoff SIGNOFF_ARGS=--record` on a clean clone of that commit with an empty build folder, started at 19:47 on 2026-12-25, which built and signed off both releases side by side. The hand-off views of release 1.1 (`make eco-handoff`) were written from the ECO's database in the same clone at 20:02. The run of 05:21 on 2026-12-26 (commit 287ba6b) rebuilt both releases byte for byte and gave the same verdicts.

Neither release is signed off. Both verdicts are SIGNOFF OPEN: release 1.0 with 27 checks passing and release 1.1 with 28 (its frozen check too), each open only on the same two pending rows, and every own check passes on both layouts and both RTLs. The mutation score is 83% (25 of 30) against 85% on both, with five survivors that no pin shows (the record on mutants in runs/). The command's top-layer check counts the bond pads' TopMetal2 port pins as signal routing, a fault of the command for which `make check-signal-layers` and `make eco-check-signal-layers` stand in. Global route leaves 11 tracks over capacity on release 1.0, which the ECO keeps, and detailed routing clears them with 0 violations. `make signoff` therefore ends with a failure, after running every check of both releases. Release 1.0's database, netlists and chip GDS came out byte for byte as in its release run, which `make check-release-database` shows from runs/release-1.0.sha256.

Release 1.0 is commit 4ea7004, signed off as far as above by its own run of 13:46 (the run record "Sign-off: release 1.0" in runs/). Its RTL is frozen (the specification, section RTL freeze), and its outline is a 1,776.6 um core on a 2,487 um die.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Release 1.1's figures are from the run of 19:47 on 2026-12-25 (release 1.0's are the same to 1 ps where the ECO does not change them); release 2.0's from the run of 00:59 on 2026-12-26 (sign-off, own checks and runs/signoff.csv), unless another run is named. The run of 05:21 rebuilt all three releases byte for byte, and its sign-off and own checks gave the same figures (runs/, the record of the three releases' sign-off).

| target | limit | release 1.1 (8.70 ns) | release 2.0 (8.00 ns) |
|---|---|---|---|
| core_clk | 8.70 ns (1.0, 1.1), 8.00 ns (2.0) in func; shift and capture at 40 ns | 8.70 ns, uncertainty 0.261 ns | 8.00 ns, uncertainty 0.240 ns |
| setup, func, shift and capture | no violation | +0.539, +2.037 and +2.037 ns | +0.062 ns func (a u_snapshot read, slow corner), +1.851 ns shift and capture (llr_out_data[5] against the tester, slow corner) |
| hold, every mode and corner | no violation | +0.033 ns at worst (every mode, fast corner, u_p1's write-data pins) | +0.068 ns at worst (every mode, fast corner, u_sample0's write data); u_p1's write-data pins, release 1.1's worst, now +0.176 ns |
| extrinsic LLR range on llr_out_data | -127 to +127 from revision 1.1 | -127 to +127 (-128 to +127 in release 1.0) | -127 to +127: the same RTL and bench, every run at 8.00 ns |
| starting utilization | 52% | 51.9% by the plan's definition (scan netlist over core less macros), fixed at RTL freeze; 56.1% for the placed cells | 51.9% for the 8.00 ns scan netlist (1,191,335 um2, +0.01% over release 1.0's); 56.1% for the placed cells |
| core_clk insertion from the pad | 3.5 ns or less | 2.04 to 2.25 ns from the pad cell's input pin (func) | 2.06 to 2.41 ns (func, slow corner); at most 2.41 ns in every mode |
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.21 ns in func and 0.32 ns in shift and capture; 0.60 ns over every sink with the lockup latches, 0.559 ns in the sign-off's clock_skew_ns | 0.354 ns over every sink, latches included, in every mode at the slow corner; u_p0 0.236 ns and u_p1 0.190 ns in their groups; clock_skew_ns 0.365 ns |
| SRAM advance on the read-data registers (G-1) | about 0.17 ns for u_p0 and u_p1, never negative | 0.05 ns (u_p0, u_p1), 0.03 to 0.10 ns (1P), as the tree gave them | 0.222 ns (u_p0) and 0.130 ns (u_p1) at the slow corner, 0.108 and 0.060 ns at the fast; 1P 0.026 to 0.105 ns (`make g125-sram-advance`) |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.66 ns | 1.47 ns |
| hold buffers | 8% of cell area or less | 2.54% (2,293 cells, 33,692 um2) | 2.56% (2,264 cells, 33,986 um2) |
| static IR drop | 3% per rail or less | 0.37% (4.4 mV) | 0.49% (5.9 mV) on VDD, 0.44% on VSS, with the workload's activity at 125 MHz |
| clock-tree slew | only if the SDC limits it | the SDCs set no clock-path slew limit; the sign-off's clock-pin slew is 74 ps | the SDCs set no clock-path slew limit; the sign-off's clock-pin slew is 99 ps |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | passes | passes |
| scan shift | every chain shifts | 8 chains of 1,321 to 1,330 registers, 0 mismatches | 8 chains of 1,322 to 1,330 registers and 10 lockup latches, 0 mismatches |
| density and DRC | the kit's rules | pass | pass |
| LVS, equivalence, RTL match | clean | 24 of 24; equiv and rtl pass | 24 of 24; equiv (6 of 6) and rtl (7 of 7, 479 of 33,376 compare points by 20,000 random cycles) pass |
| symbol time, each pass | 1,060 core_clk cycles or less at two lanes | 1,007 | 1,007 (16.5 ms for a block of four passes at 125 MHz) |
| RLS recursion | 24 core_clk cycles or less | 24 | 24, in the bench's RTL runs at 8.00 ns |
| die area, pads, pins | release 1.0's outline and bond map | 6,185,169 um2 (2,487 um square) | the same outline; bond map identical to release 1.0's (`make g125-check-same-pins`, doc/bond_map_125.rst) |
| global route | no overflow | 11 tracks on 10 edges, release 1.0's, kept by the ECO: open | 13 tracks on 12 edges, 0 detailed-route violations: open after six floorplan settings (1 track at best, which then missed setup) |
| mutants | 85% of 30, 70% of 20 in control logic | 83% (25 of 30), 85% (17 of 20): open | 83% (25 of 30), 85% (17 of 20): open, the same five survivors as releases 1.0 and 1.1 (4, 7, 14, 24 and 26) |
| power | none | 41.8 mW in the workload | 43.9 mW in the workload at 125 MHz (clock tree 13.3 mW) |
| cells | the locked ceiling of 62,000 | 59,768 logic cells at two lanes (release 1.0's synthesis); 76,034 placed cells | 59,873 logic cells, 10,629 flops, 814 clock gates; 76,234 placed cells, cell area 1,327,313 um2 |

Hand-over
---------

| item | where |
|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at the slow and fast corner, routed netlist, SPEF at each corner, SDC by mode | release 2.0: `make g125-handoff`, in build/handoff_g125, from its routed database, with constraints/func_125.sdc handed over as func.sdc, each view read back and each bad case failing (01:07 on 2026-12-26, targets of commit 4fce7ba, on the layout that the sign-off run rebuilt byte for byte). Release 1.1: `make eco-handoff`, in build/handoff_eco1, from the ECO's database, each view read back (20:02, commit c0b9d44). Release 1.0: `make handoff`, in build/handoff (14:41, commit 4ea7004) |
| pad list and bond map | the interface document, section Pins, and the bond maps: release 2.0's doc/bond_map_125.rst (`make g125-bond-map BOND_MAP_DOC=doc/bond_map_125.rst`), the same pins as release 1.0's (`make g125-check-same-pins`); release 1.1's doc/bond_map.rst ( `make bond-map BOND_MAP_DEF=...` from the ECO's DEF; the same pins as release 1.0's, `make eco-check-same-pins`) |
| clock report, insertion and skew by clock, SRAM group and lockup latch, in every mode at both corners | release 2.0: doc/clock_report_125.txt (`make g125-clock-report-doc CLOCK_DOC=doc/clock_report_125.txt`), every group passing; release 1.1: doc/clock_report.txt, written by `make clock-report-doc` from the ECO's database and judged by `make eco-check-clocks`; within 1 ps of release 1.0's in every group (`make eco-check-same-tree`) |
| SPI register map | the interface document, section Registers |
| integration notes | doc/integration.rst |

The model writer gives IOVDD the core voltage and every output a max_transition of 2.5074 ns, below the 2.81 ns that the slow model's own tables reach at the board's 10 pF. `make handoff` and `make eco-handoff` mend both right after the writer (scripts/mend_handoff_liberty.py) and read the mended models back. In the views of releases 1.1 and 2.0 IOVDD is 3.00 V (slow) and 3.60 V (fast), and the slow outputs carry 2.82 ns. The models handed over for release 1.0 at 14:41 are the writer's own. The integration notes, section Hand-off views, give the details and what each read-back checks.

Documents
---------

- doc/specification.rst: the algorithm and its number formats, units and schedule, memories, clocks, resets and test.
- doc/interface.rst: pins, registers, the block sequence and what happens where requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies, reset, clocks, board timing, scan test and the hand-off views, for the sonar board and its test.
- doc/bond_map.rst: package pin, pad cell and bond pad centre of every pad, generated from the routed layout by `make bond-map`.
- runs/: the table of layout runs and a record of each run that decided something, ECO 1 and release 2.0's baseline, layouts and sign-off among them.
- doc/bond_map_125.rst and doc/clock_report_125.txt: release 2.0's bond map and clock report, beside release 1.1's doc/bond_map.rst and doc/clock_report.txt.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests; the sign-off's checks of release 1.0's RTL (lock, design description, every testbench run, the mutants and coverage); the ECO's checks (the patched copy, its model tests, the ECO configuration's lock and design checks, and the llr_clamp run of the patched bench, which must fail on release 1.0's RTL); and the layout flow of the grade under development, release 2.0: the lock and design checks of its configuration, synthesis of the patched copy at 8.00 ns, floorplan and global placement with their checks, the floorplan check and the flow's own checks on their failing cases, placement repair and timing, the equivalence checks of the synthesized netlist against the RTL and of the placed netlist against the synthesized one, and the sign-off's early check of the placed layout. Releases 1.0 and 1.1 get only their lock and design checks in CI; their layout flows run in `make signoff`. On a clean clone of commit 287ba6b with an empty HOME, .ci/run passed in 22 minutes (08:16 to 08:38 on 2026-12-26), beside a sign-off run with 7 jobs.

The sign-off, outside CI:

    make signoff

It builds the three releases from a clean checkout: release 1.0 from synthesis to the GDS with seal ring and fill, checked against the hashes of its release run (runs/release-1.0.sha256); the ECO stage on that database, release 1.1, checked against the hashes of its release run (runs/release-1.1.sha256); and release 2.0 from the patched copy at 8.00 ns to its own GDS. It then runs `signoff run` on the three configurations (signoff/lofoten_tdfe_125.toml and signoff/lofoten_tdfe.toml side by side, then signoff/lofoten_tdfe_eco1.toml as soon as either has ended, 7 jobs each by G125_SIGNOFF_JOBS, SIGNOFF_JOBS and ECO_SIGNOFF_JOBS), in every mode at every corner. Two runs side by side peaked at 45,560 of the machine's 48,327 MiB, and three ran out of memory. The project's own checks of what the command does not measure run on each layout and each RTL, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: starting utilization and the floorplan, TopMetal2 spacing, signal layers, the scan chain trace and a scan shift simulation through every chain, the four-state reset run, clock insertion and skew over every sink and per SRAM group in every mode at both corners, hold-buffer area, and the RLS recursion bound with the bench's own runs; for the ECO also its cells against release 1.0's, the same pins and the same clock tree; for release 2.0 also its global route overflow, the same pins as release 1.0's, and its database against runs/release-2.0.sha256. The RTL checks of release 2.0 run on the patched copy at 8.00 ns. Every check runs before the verdicts are judged, and the target fails unless all three verdicts are SIGNOFF PASS and every own check passes. The run of 05:21 on 2026-12-26 took 309 minutes: 16 to build the three releases, 150 and 156 for the first two sign-off runs side by side, and 142 for release 1.1's, which started when release 1.0's ended. `make check-own-cases` and `make eco-check-own-cases` show each own check failing on its bad input. A release then makes its hand-off from the same build, and commits the generated clock reports, bond maps and layout picture. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis and cell counts (release 1.0; `make g125-synth` for release 2.0) |
| `make place` | floorplan and global placement, stopping on unmatched constraints, unconstrained endpoints, illegal macros or loose supplies |
| `make timing` | slack at both corners after placement repair |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make chip-gds` | scan stitching, clock trees with the mode repairs, routing and the GDS with seal ring and fill |
| `make route-report` | slack in every mode at the slow and the fast corner on the routed layout, with parasitics extracted for each corner, and the clock report |
| `make handoff` | the hand-off views, each read back |
| `make handoff-views`, `make handoff-cases` | the same views and their bad cases without rebuilding anything, from the routed database and files named by HANDOFF_DB, HANDOFF_DEF, HANDOFF_NETLIST, HANDOFF_GDS and HANDOFF_SPEF_DIR, into HANDOFF_DIR |
| `make bond-map` | doc/bond_map.rst from the routed layout, checked against the interface document's pin table |
| `make picture`, `make route-picture` | doc/layout_placed.png and doc/layout.png |
| `make congestion-picture` | build/congestion.png, the global route's over-full gcells on the placement |
| `make eco-source` | the ECO's patched copy of the RTL, testbench and model in build/eco/src, with the cases regenerated in revision 1.1 mode |
| `make eco-synth`, `make eco-route`, `make eco-gds`, `make eco-extract` | synthesis of the copy, the ECO stage on release 1.0's routed database, its chip GDS and its parasitics at each corner |
| `make eco-handoff` | release 1.1's hand-off views from the ECO's database, each read back |
| `make eco-bench`, `make eco-model-test`, `make check-eco-clamp-case` | the patched bench's runs, the model's tests in revision 1.1 mode, and the llr_clamp run on release 1.0's RTL, which must fail |
| `make g125-TARGET` | any target of the release flow for release 2.0, in build/g125 with its own settings: `g125-synth`, `g125-place`, `g125-chip-gds`, `g125-route-report`, `g125-route-picture` and so on |
| `make g125-design`, `make g125-handoff`, `make g125-sram-advance`, `make g125-own-checks` | release 2.0's design description, its hand-off views with each read back, each SRAM's clock against its read-data registers with the hold at its inputs, and its own checks |
| `make grade-baseline` | release 1.1's routed database timed with release 2.0's constraints, every mode at both corners, the failing endpoints sorted by class |
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
