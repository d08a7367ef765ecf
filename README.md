Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns) with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed layout: pad ring, nine SRAMs, power grid and routing](doc/layout.png)

The routed layout of the release configuration (`make route-picture`); doc/layout_placed.png is the CI flow's placement (`make picture`).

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
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.20 ns (0.39 ns latest late against earliest early); 0.05 to 0.13 ns within each SRAM's group. The sign-off's own clock_skew_ns figure reads 0.77 ns, by a definition we have not reconciled with the target's |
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
| pad list and bond map | the interface document, section Pins |
| clock report, insertion and skew per macro group | `make check-clocks`, in the routing flow's reports (6_clock.rpt) |
| SPI register map | the interface document, section Registers |

The Liberty models carry the flow's one extraction of the routed layout at both corners; the sign-off extracts each corner afresh.

Documents
---------

- doc/specification.rst: the algorithm and its number formats, units and schedule, memories, clocks, resets and test.
- doc/interface.rst: pins, registers, the block sequence and what happens where requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the table of layout runs and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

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
| `make route-report` | slack in every mode on the routed layout, and the clock report |
| `make handoff` | the hand-off views |
| `make picture`, `make route-picture` | doc/layout_placed.png and doc/layout.png |
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
