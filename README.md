Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns) with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed layout as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of release 1.0, drawn by `make route-picture` from its DEF with the signal wiring left out: the pad ring with its bond pads, the nine SRAMs named by unit, the TopMetal1 and TopMetal2 straps and rings, and the standard-cell density in 40 um tiles. doc/layout_placed.png is the CI flow's placement (`make picture`).

Release 1.0
-----------

Release 1.0 is commit 4ea7004. Its figures below come from one run of `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` on a clean clone of that commit with an empty build folder, started at 13:46 on 2026-12-25 (the run record "Sign-off: release 1.0" in runs/, and runs/signoff.csv). The views handed over (`make handoff`), the clock report, the bond map and the picture were made from that run's layout.

The chip is **not signed off**. The run gave SIGNOFF OPEN: 27 checks pass, among them slack in every mode at every corner, DRC, LVS, IR drop, power, crossings, equivalence, the RTL match and the gate-level runs, and every own check passes. Three items stay open in signoff/pending. The mutation score is 83% (25 of 30) against 85%, with five survivors that no pin shows (the record on mutants in runs/). The command's top-layer check counts the bond pads' TopMetal2 port pins as signal routing, a fault of the command for which `make check-signal-layers` stands in. Global route leaves 11 tracks over capacity, which detailed routing clears with 0 violations. The RTL is frozen (the specification, section RTL freeze), and the outline is fixed at a 1,776.6 um core on a 2,487 um die.

Changes since the previous release run (08:44, commit f14cba6):

- The test-mode run checks the LLR pads with test_mode high and catches the scan-out multiplexer mutant.
- The lockup latches are clocked from higher up their branches, which took the sign-off's clock skew over every sink from 0.77 to 0.56 ns.
- Two cut columns at the rails, sparse P-memory corners and a full-height column channel took global route overflow from 85 to 11 tracks.
- The flow's routed report extracts each corner as the sign-off does, and came within 0.05 ns of its setup and hold on this layout.
- The RLS recursion is measured on every symbol, at 24 cycles, the bound.
- The hand-off views are read back, and the integration notes, bond map and clock report are written.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Every figure is from the release 1.0 run (sign-off, own checks and runs/signoff.csv) unless another run is named.

| target | limit | release 1.0 |
|---|---|---|
| setup, func, shift and capture | no violation | +0.539, +2.037 and +2.037 ns |
| hold, every mode and corner | no violation | +0.033 ns at worst (every mode, fast corner, u_p1's write-data pins) |
| starting utilization | 52% | 51.9% by the plan's definition (scan netlist over core less macros), fixed at RTL freeze; 56.1% for the placed cells |
| core_clk insertion from the pad | 3.5 ns or less | 2.04 to 2.25 ns from the pad cell's input pin (func); at most 2.25 ns in every mode |
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.21 ns in func and 0.32 ns in shift and capture (clock report), 0.05 to 0.13 ns within each SRAM's group at the slow corner. Over every clock sink, the lockup latches' falling edge included, 0.60 ns in the clock report and 0.56 ns in the sign-off's clock_skew_ns |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.66 ns; 1.66 ns at the east output flops |
| hold buffers | 8% of cell area or less | 2.54% (2,293 cells, 33,692 um2) |
| static IR drop | 3% per rail or less | 0.37% (4.4 mV) |
| clock-tree slew | only if the SDC limits it | the SDCs set no clock-path slew limit, so the project does not measure it; the sign-off's clock-pin slew is 74 ps |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | passes |
| scan shift | every chain shifts | 8 chains of 1,321 to 1,330 registers, 0 mismatches |
| density and DRC | the kit's rules | pass |
| symbol time, each pass | 1,060 core_clk cycles or less at two lanes | 1,007 |
| RLS recursion | 24 core_clk cycles or less | 24 on every symbol of every pass in the testbench's RTL runs |
| die area | 6,190,000 um2 or less (the frozen outline) | 6,185,169 um2 (2,487 um square) |
| mutants | 85% of 30, 70% of 20 in control logic | 83% (25 of 30), 85% (17 of 20): open |
| global route | no overflow | 11 tracks on 10 edges, 0 detailed-route violations: open |
| power | none | 41.8 mW in the workload |
| cells | about 31,000 planned | 59,768 logic cells, 10,628 flops, 814 clock gates at two lanes; planned size corrected in the specification |

Hand-over
---------

| item | where |
|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at the slow and fast corner, routed netlist, SPEF at each corner, SDC by mode | `make handoff`, in build/handoff, each view read back (release 1.0 layout, 14:41) |
| pad list and bond map | the interface document, section Pins, and the bond map (doc/bond_map.rst, `make bond-map`) |
| clock report, insertion and skew by clock, SRAM group and lockup latch, in every mode at both corners | doc/clock_report.txt, written by `make clock-report-doc` and judged by `make check-clocks` |
| SPI register map | the interface document, section Registers |
| integration notes | doc/integration.rst |

The model writer leaves two faults in the Liberty models that none of its commands changes: IOVDD gets the core voltage (1.08 V slow, 1.32 V fast) instead of the I/O supply, and the outputs get a max_transition of 2.5074 ns, below the 2.81 ns that the slow model's own tables reach at the board's 10 pF. `make handoff` now mends both right after the writer (scripts/mend_handoff_liberty.py) and reads the mended models back. A run of `make handoff-views` and `make handoff-cases` on release 1.0's routed database, at 18:13, gave IOVDD 3.00 V and 3.60 V and a max_transition of 2.82 ns on the slow outputs (the fast ones keep 2.5074 ns against 1.30 ns at 10 pF), with every read-back passing and every bad case failing. The models handed over at 14:41 are still the writer's own. The integration notes, section Hand-off views, give the details and what each read-back checks.

Documents
---------

- doc/specification.rst: the algorithm and its number formats, units and schedule, memories, clocks, resets and test.
- doc/interface.rst: pins, registers, the block sequence and what happens where requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies, reset, clocks, board timing, scan test and the hand-off views, for the sonar board and its test.
- doc/bond_map.rst: package pin, pad cell and bond pad centre of every pad, generated from the routed layout by `make bond-map`.
- runs/: the table of layout runs and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests, the sign-off's checks of the RTL (lock, design description, every testbench run, the mutants and coverage), synthesis, floorplan and global placement with their checks, the floorplan check and its failing cases, placement repair and timing, the equivalence check of the placed netlist against the RTL, and the sign-off's early check of the placed layout. It took 18 minutes on commit 4ea7004.

The sign-off, outside CI (2 hours with SIGNOFF_JOBS=10 for release 1.0, most of it DRC, the mutants and the gate-level runs of the routed netlist):

    make signoff

It rebuilds the chip from synthesis to the GDS with seal ring and fill, runs `signoff run` on it in every mode at every corner, and then the project's own checks of what the command does not measure, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: starting utilization and the floorplan, TopMetal2 spacing, signal layers, the scan chain trace and a scan shift simulation through every chain, the four-state reset run, clock insertion and skew per SRAM group, hold-buffer area, and the RLS recursion bound in the testbench's RTL runs. It fails unless the verdict is SIGNOFF PASS and every own check passes. `make check-own-cases` shows each own check failing on its bad input. A release then makes its hand-off from the same build with `make handoff clock-report-doc bond-map route-picture`, and commits the generated doc/clock_report.txt, doc/bond_map.rst and doc/layout.png. Other targets:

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
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
