Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns) with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed layout as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of release 1.1, drawn by `make route-picture PICTURE_DEF=...` from the ECO's DEF with the signal wiring left out: the pad ring with its bond pads, the nine SRAMs named by unit, the TopMetal1 and TopMetal2 straps and rings, and the standard-cell density in 40 um tiles. Its four new gates do not show at this scale, and the picture is byte for byte release 1.0's. doc/layout_placed.png is the CI flow's placement (`make picture`).

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's routed database: every extrinsic LLR on llr_out_data now lies in -127 to +127, because the board's decoder reads -128 (8'h80) as an erasure. Nothing else changes. The frozen RTL and scripts still rebuild release 1.0 byte for byte. The RTL, testbench and model changes are patches in eco/, applied to a copy in build/eco/src, and flow/eco1.tcl adds four gates in the places of eight fillers and reroutes 14 nets. It is a functional ECO, not a metal-only one. The record on ECO 1 in runs/ has the cone, the stage and the comparison with release 1.0.

Release 1.1 is commit c0b9d44. Its figures come from one run of `make signoff SIGNOFF_ARGS=--record` on a clean clone of that commit with an empty build folder, started at 19:47 on 2026-12-25, which built and signed off both releases side by side. The hand-off views of release 1.1 (`make eco-handoff`) were written from the ECO's database in the same clone at 20:02.

Neither release is signed off. Both verdicts are SIGNOFF OPEN: release 1.0 with 27 checks passing and release 1.1 with 28 (its frozen check too), each open only on the same two pending rows, and every own check passes on both layouts and both RTLs. The mutation score is 83% (25 of 30) against 85% on both, with five survivors that no pin shows (the record on mutants in runs/). The command's top-layer check counts the bond pads' TopMetal2 port pins as signal routing, a fault of the command for which `make check-signal-layers` and `make eco-check-signal-layers` stand in. Global route leaves 11 tracks over capacity on release 1.0, which the ECO keeps, and detailed routing clears them with 0 violations. `make signoff` therefore ends with a failure, after running every check of both releases. Release 1.0's database, netlists and chip GDS came out byte for byte as in its release run, which `make check-release-database` shows from runs/release-1.0.sha256.

Release 1.0 is commit 4ea7004, signed off as far as above by its own run of 13:46 (the run record "Sign-off: release 1.0" in runs/). Its RTL is frozen (the specification, section RTL freeze), and its outline is a 1,776.6 um core on a 2,487 um die.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Every figure is from the run of 19:47 (sign-off, own checks and runs/signoff.csv), in which release 1.0's database came out byte for byte as in its release run of 13:46, unless another run is named.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| setup, func, shift and capture | no violation | +0.539, +2.037 and +2.037 ns | the same to 1 ps |
| hold, every mode and corner | no violation | +0.033 ns at worst (every mode, fast corner, u_p1's write-data pins) | +0.033 ns |
| extrinsic LLR range on llr_out_data | -127 to +127 from revision 1.1 | -128 to +127 | -127 to +127: no 8'h80 in any run of the patched bench, and llr_clamp fails on release 1.0's RTL |
| starting utilization | 52% | 51.9% by the plan's definition (scan netlist over core less macros), fixed at RTL freeze; 56.1% for the placed cells | the same placement, four gates added |
| core_clk insertion from the pad | 3.5 ns or less | 2.04 to 2.25 ns from the pad cell's input pin (func); at most 2.25 ns in every mode | the same, within 1 ps in every group |
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.21 ns in func and 0.32 ns in shift and capture (clock report), 0.05 to 0.13 ns within each SRAM's group at the slow corner. Over every clock sink, the lockup latches' falling edge included, 0.60 ns in the clock report and 0.56 ns in the sign-off's clock_skew_ns | the same, within 1 ps; clock_skew_ns 0.559 ns |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.66 ns; 1.66 ns at the east output flops | 1.66 ns |
| hold buffers | 8% of cell area or less | 2.54% (2,293 cells, 33,692 um2) | 2.54%, the same cells |
| static IR drop | 3% per rail or less | 0.37% (4.4 mV) | 0.37% (4.4 mV) |
| clock-tree slew | only if the SDC limits it | the SDCs set no clock-path slew limit, so the project does not measure it; the sign-off's clock-pin slew is 74 ps | 74 ps |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | passes | passes |
| scan shift | every chain shifts | 8 chains of 1,321 to 1,330 registers, 0 mismatches | the same chains, 0 mismatches |
| density and DRC | the kit's rules | pass | pass |
| LVS, equivalence, RTL match | clean | 24 of 24; equiv and rtl pass | 24 of 24; equiv against the patched copy's synthesis and rtl against the patched RTL pass |
| symbol time, each pass | 1,060 core_clk cycles or less at two lanes | 1,007 | 1,007 |
| RLS recursion | 24 core_clk cycles or less | 24 on every symbol of every pass in the testbench's RTL runs | 24 |
| die area | 6,190,000 um2 or less (the frozen outline) | 6,185,169 um2 (2,487 um square) | the same |
| ECO cells and nets | four gates added, none removed, resized or moved; 12 to 14 nets rerouted | | 4 added, 0 removed, resized or moved (the frozen check); 14 nets rerouted; eight fillers replaced (`make eco-check-cells`) |
| mutants | 85% of 30, 70% of 20 in control logic | 83% (25 of 30), 85% (17 of 20): open | 83% (25 of 30), 85% (17 of 20): open |
| global route | no overflow | 11 tracks on 10 edges, 0 detailed-route violations: open | release 1.0's global route kept, the ECO's 14 nets routed with 0 violations: open |
| power | none | 41.8 mW in the workload | 41.8 mW |
| cells | about 31,000 planned | 59,768 logic cells, 10,628 flops, 814 clock gates at two lanes; planned size corrected in the specification | 76,034 placed cells, four more than release 1.0 |

Release 1.0's figures are the same in the run of 19:47 as in its run of 13:46.

Hand-over
---------

| item | where |
|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at the slow and fast corner, routed netlist, SPEF at each corner, SDC by mode | release 1.1: `make eco-handoff`, in build/handoff_eco1, from the ECO's database, each view read back (20:02, commit c0b9d44). Release 1.0: `make handoff`, in build/handoff (14:41, commit 4ea7004) |
| pad list and bond map | the interface document, section Pins, and the bond map (doc/bond_map.rst, `make bond-map BOND_MAP_DEF=...` from the ECO's DEF; the same pins as release 1.0's, `make eco-check-same-pins`) |
| clock report, insertion and skew by clock, SRAM group and lockup latch, in every mode at both corners | doc/clock_report.txt, written by `make clock-report-doc` from the ECO's database and judged by `make eco-check-clocks`; within 1 ps of release 1.0's in every group (`make eco-check-same-tree`) |
| SPI register map | the interface document, section Registers |
| integration notes | doc/integration.rst |

The model writer gives IOVDD the core voltage and every output a max_transition of 2.5074 ns, below the 2.81 ns that the slow model's own tables reach at the board's 10 pF. `make handoff` and `make eco-handoff` mend both right after the writer (scripts/mend_handoff_liberty.py) and read the mended models back. In release 1.1's views IOVDD is 3.00 V (slow) and 3.60 V (fast), and the slow outputs carry 2.82 ns. The models handed over for release 1.0 at 14:41 are the writer's own. The integration notes, section Hand-off views, give the details and what each read-back checks.

Documents
---------

- doc/specification.rst: the algorithm and its number formats, units and schedule, memories, clocks, resets and test.
- doc/interface.rst: pins, registers, the block sequence and what happens where requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies, reset, clocks, board timing, scan test and the hand-off views, for the sonar board and its test.
- doc/bond_map.rst: package pin, pad cell and bond pad centre of every pad, generated from the routed layout by `make bond-map`.
- runs/: the table of layout runs and a record of each run that decided something, ECO 1 among them.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests, the sign-off's checks of the RTL (lock, design description, every testbench run, the mutants and coverage), the ECO's checks (the patched copy, its model tests, the ECO configuration's lock and design checks, and the llr_clamp run of the patched bench, which must fail on release 1.0's RTL), synthesis, floorplan and global placement with their checks, the floorplan check and its failing cases, placement repair and timing, the equivalence check of the placed netlist against the RTL, and the sign-off's early check of the placed layout. It took 17 minutes on a clean clone of commit d715463, run as CI runs it with an empty HOME, at 22:34.

The sign-off, outside CI:

    make signoff

It rebuilds release 1.0 from synthesis to the GDS with seal ring and fill and checks its database against the hashes of its release run (runs/release-1.0.sha256). It then runs the ECO stage on that database, synthesizes the patched copy, and runs `signoff run` on both configurations side by side (signoff/lofoten_tdfe.toml and signoff/lofoten_tdfe_eco1.toml, 7 jobs each by SIGNOFF_JOBS and ECO_SIGNOFF_JOBS), in every mode at every corner. The project's own checks of what the command does not measure run on each layout and each RTL, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: starting utilization and the floorplan (release 1.0's placement, which the ECO does not redo), TopMetal2 spacing, signal layers, the scan chain trace and a scan shift simulation through every chain, the four-state reset run, clock insertion and skew per SRAM group, hold-buffer area, and the RLS recursion bound with the bench's own runs, and for the ECO also its cells against release 1.0's, the same pins and the same clock tree. Every check runs before the verdicts are judged, and the target fails unless both verdicts are SIGNOFF PASS and every own check passes. The run of 19:47 took 2 hours 40 minutes, of which the two sign-off runs side by side took about 2 hours 31 minutes, most of it DRC, routing, the mutants and the gate-level runs of the routed netlists. `make check-own-cases` and `make eco-check-own-cases` show each own check failing on its bad input. A release then makes its hand-off from the same build, and commits the generated doc/clock_report.txt, doc/bond_map.rst and doc/layout.png. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis and cell counts |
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
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
