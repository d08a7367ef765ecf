Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns) with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed layout as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of the release run (08:44, commit f14cba6), drawn by `make route-picture` from its DEF with the signal wiring left out. It shows the pad ring with its bond pads, the nine SRAMs named by unit, the TopMetal1 and TopMetal2 straps and rings, and the standard-cell density in 40 um tiles, taken against the rows that each tile holds. doc/layout_placed.png is the CI flow's placement (`make picture`).

The chip is **not signed off**. The release run of `make signoff` on a clean checkout (08:44, commit f14cba6) built it from synthesis to a GDS with seal ring and fill and gave SIGNOFF OPEN: 27 checks pass, among them slack in every mode at every corner, DRC, LVS, IR drop, power, crossings, equivalence and the gate-level runs, and every own check passes. Two items stay open in signoff/pending. The mutation score is 80% against 85%, with survivors that no pin shows. The command's top-layer check counts the bond pads' TopMetal2 port pins as signal routing, a fault of the command for which `make check-signal-layers` stands in. The RTL is frozen (the specification, section RTL freeze), and the outline is fixed at a 1,776.6 um core on a 2,487 um die.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Figures are from the release run of 08:44 (sign-off and own checks, runs/signoff.csv) unless another run is named.

| target | limit | measured |
|---|---|---|
| setup, func, shift and capture | no violation | +0.547, +1.903 and +1.903 ns |
| hold, every mode and corner | no violation | +0.065 ns at worst (shift, fast corner) |
| starting utilization | 52% | 51.9% by the plan's definition (scan netlist over core less macros), fixed at RTL freeze; 56.1% for the globally placed cells |
| core_clk insertion from the pad | 3.5 ns or less | 1.96 to 2.16 ns from the pad cell's input pin |
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.20 ns (0.39 ns latest late against earliest early); 0.05 to 0.13 ns within each SRAM's group. Over every clock sink, the lockup latches at their falling edge included, the release layout read 0.87 ns in the clock report and 0.77 ns in the sign-off's clock_skew_ns; with the latches clocked from higher up their branches (run r2 of the record "Clock skew: the lockup latches' falling edge", 12:38) these read 0.60 and 0.49 ns in the worst mode, shift and capture at the slow corner |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.71 ns at most; 1.70 ns at the east output flops |
| hold buffers | 8% of cell area or less | 2.51% (2,238 cells, 33,329 um2) |
| static IR drop | 3% per rail or less | 0.25% (3.0 mV) |
| clock-tree slew | only if the SDC limits it | the SDCs set no clock-path slew limit, so the project does not measure it; the sign-off's clock-pin slew is 64 ps |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | passes |
| scan shift | every chain shifts | 8 chains of 1,323 to 1,330 registers, 0 mismatches |
| density and DRC | the kit's rules | pass |
| symbol time, each pass | 1,060 core_clk cycles or less at two lanes | 1,007 |
| die area | 6,190,000 um2 or less (the frozen outline) | 6,185,169 um2 (2,487 um square) |
| power | none | 41.1 mW in the workload |
| cells | about 31,000 planned | 59,768 logic cells, 10,628 flops, 814 clock gates at two lanes; planned size corrected in the specification |

Global route still leaves 85 tracks over capacity on 78 edges near the corners of the P memories, which detailed routing clears (0 violations).

Hand-over
---------

| item | where |
|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at the slow and fast corner, routed netlist, SPEF, SDC by mode | `make handoff`, in build/handoff |
| pad list and bond map | the interface document, section Pins, and the bond map (`make bond-map`) |
| clock report, insertion and skew by clock, SRAM group and lockup latch, in every mode at both corners | doc/clock_report.txt, written by `make clock-report-doc` and judged by `make check-clocks` |
| SPI register map | the interface document, section Registers |

The Liberty models carry the flow's one extraction of the routed layout at both corners; the sign-off extracts each corner afresh. They are written from the functional mode's constraints, with the rst_n and scan-input exceptions restated in a form that the model writer keeps, and with the output pads at the constraints' 12 pF, so every output takes the board's 10 pF. Two faults stay in the models because no command of the model writer changes them: IOVDD is mapped to the core voltage (1.08 V slow, 1.32 V fast) instead of the I/O supply (3.0 V slow, 3.6 V fast), and the outputs' max_transition of 2.51 ns lies below the 2.96 ns that the slow model's outputs reach at 10 pF (`make handoff` at 12:33 at commit 021dcd5). The integration notes, section Hand-off views, give the details.

`make handoff` reads every view back and fails on any warning. The LEF abstract and each corner's Liberty model are read in OpenROAD and linked under a board netlist (scripts/handoff_board.v), and their signal pins must agree with each other and with the board. The routed netlist's instances per cell must equal the cell references of the GDS's top cell, read with KLayout's Python module. Fill, decap, antenna and pad-ring filler cells, corners and bond pads are not in the netlist, so their GDS counts are held against the routed DEF instead, and the seal ring and metal fill are shapes of the top cell. Each mode's constraints, with its exceptions, are read on the routed netlist with the kit's slow Liberty, and any object that is not found fails. Each Liberty model's supply voltages are held against its corner's I/O Liberty, with IOVDD at the core voltage reported as open, and its output max_capacitance against the 10 pF board load. Its setup and hold arcs are held against the routed netlist under the functional mode's constraints, and an arc that these exclude or bound, or a timed input without an arc, fails. The SPEF is not read back. `make check-handoff-cases` shows each read-back failing on its bad input.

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

It runs the model's tests, the sign-off's checks of the RTL (lock, design description, every testbench run, the mutants and coverage), synthesis, floorplan and global placement with their checks, the floorplan check and its failing cases, placement repair and timing, the equivalence check of the placed netlist against the RTL, and the sign-off's early check of the placed layout. It takes about 16 minutes.

The sign-off, outside CI (about two and a half hours, most of it DRC and the gate-level runs of the routed netlist, whose workload takes 53 minutes):

    make signoff

It rebuilds the chip from synthesis to the GDS with seal ring and fill, runs `signoff run` on it in every mode at every corner, and then the project's own checks of what the command does not measure, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: starting utilization and the floorplan, TopMetal2 spacing, signal layers, the scan chain trace and a scan shift simulation through every chain, the four-state reset run, clock insertion and skew per SRAM group, hold-buffer area, and the RLS recursion bound in the testbench's RTL runs. It fails unless the verdict is SIGNOFF PASS and every own check passes. `make check-own-cases` shows each own check failing on its bad input. Other targets:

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
| `make bond-map` | doc/bond_map.rst from the routed layout, checked against the interface document's pin table |
| `make picture`, `make route-picture` | doc/layout_placed.png and doc/layout.png |
| `make congestion-picture` | build/congestion.png, the global route's over-full gcells on the placement |
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
