Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2 with nine 512x32 SRAMs in a QFN-56 pad ring. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. Release 2.2 is the current part: the low-power build at 125 MHz (core_clk 8.00 ns) with three repairs at the interface and the RLS recursion at 24 cycles, laid out anew. Releases 1.0 to 2.1 (115 and 125 MHz) break those three interface rules and take 25 cycles in the recursion; doc/releases.rst gives every release, what changed, its commit and its sign-off run.

![Routed layout of release 2.2 as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of release 2.2, drawn by `make lp-route-picture` from its DEF without the signal wiring: bond pads, the nine SRAMs by unit, the TopMetal1 and TopMetal2 straps and rings, and the density of logic cells in 40 um tiles (decap and fill cells not counted). Outline, pads, macros and grid are release 1.0's.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. The figures are from release 2.2's release run (`make signoff` of 08:02 on 2026-12-27 on a clean clone of commit c83eaed: its sign-off, its two power windows and its own checks; runs/, the record of release 2.2), and the clock and SRAM figures from the report of its layout (doc/clock_report_125lp.txt, `make lp-sram-advance`). Release 2.0's power, the baseline of the packet mean, is from the release run of 05:21 and the window runs of 12:51 and 12:54 on 2026-12-26 (runs/, the record of the low-power baseline). doc/releases.rst keeps the targets of releases 1.1, 2.0 and 2.1.

| target | limit | release 2.2 (8.00 ns) |
|---|---|---|
| core_clk | 8.00 ns in func; 40 ns in shift and capture | 8.00 ns, uncertainty 0.240 ns |
| setup, func, shift and capture | no violation | +0.248 ns func, +1.852 ns shift and capture (slow corner); met in every mode at the slow, typical and fast corners (slack 51 of 51) |
| hold, every mode and corner | no violation | +0.064 ns at worst (fast corner); met in every mode and corner |
| workload power, the sign-off's power check over the whole run | 39.5 mW or less | **38.152 mW**, clock tree 9.427 mW (release 2.1: 38.381 mW, release 2.0: 43.88 mW) |
| packet mean: 0.165 of the block window plus 0.835 of the idle window | 10% or more below release 2.0's 16.224 mW | **11.362 mW**, 30.0% below (block 52.381 mW, idle 3.256 mW; release 2.0: 58.611 and 7.848 mW) |
| core_clk insertion from the pad | 3.5 ns or less | 2.13 to 2.55 ns (func, slow corner), at most 2.55 ns in every mode |
| skew over every sink (flops, SRAM clock pins, lockup latches) | 0.6 ns or less in every mode at both corners | 0.414 ns in func and 0.443 ns in shift and capture at the slow corner, latches included; clock_skew_ns 0.440 |
| SRAM advance on the read-data registers | never negative | 0.016 to 0.238 ns at the slow corner, 0.002 to 0.108 ns at the fast |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.42 ns |
| clock-pin slew at the typical corner | 150 ps or less (the sign-off's clock check) | 127 ps (clocks 18 of 18, clock_slew_ps) |
| hold buffers | 8% of cell area or less | 3.14% |
| static IR drop | 3% per rail or less | 0.42% (5.0 mV) |
| decap fill | the kit's decap cells in the free rows, DRC and LVS clean | 61,311 cells (49,122 decap_8, 12,189 decap_4), about 1.96 nF; DRC and LVS clean with them |
| TopMetal2 spacing, signal layers, scan shift | own checks | pass; 8 chains, 0 mismatches |
| density, DRC, LVS | the kit's rules, clean | pass (DRC 3 of 3, LVS 24 of 24), with the decap cells |
| symbol time, RLS recursion to the macro's write | 1,060 cycles, 24 cycles | 1,007 and 24 (the bench at 8.00 ns on release 2.2's RTL) |
| die area, pads, pins | release 1.0's | 2,487 um square; bond map identical (doc/bond_map_125lp.rst) |
| global route | no overflow | 2 tracks on 2 edges, 0 detailed-route violations: open |
| mutants | 85% of 30 | 87% (26 of 30); control draw 85% |
| gate-level runs, coverage | every bench run on both netlists; 90% of lines and branches | 22 of 22; 98.1% and 97.7% |
| cells | 62,000 | 59,257 logic cells, 10,556 registers; 76,786 placed cells |

Open items
----------

- Release 2.2's release run (08:02 on 2026-12-27) ends SIGNOFF OPEN with 27 checks passed, open only on the row below that is a fault of the command, so `make signoff` fails on the verdict after running everything. The chip is not signed off.
- The sign-off's top-layer check counts the bond pads' TopMetal2 pins as signal routing, a fault of the command (signoff/pending); `make lp-check-signal-layers` stands in and shows no signal wire above Metal5.
- Global route ends 2 tracks over the router's capacity on 2 gcell edges, against none, and detailed routing clears them with 0 violations: the own check `lp-check-global-route` fails and stays in signoff/pending.
- The hold margin at the fast corner is +0.064 ns, at the sample memories' data inputs from the loader, where placement estimates overstate the wires; the repairs after the tree leave 0.15 ns more at the SRAM inputs for it (runs/, the record of release 2.2).

Documents
---------

- doc/releases.rst: every release, what changed, its commit and its sign-off run, with the targets of releases 1.1, 2.0 and 2.1.
- doc/specification.rst: the algorithm, units and schedule, memories, clocks, resets, test, and the sections on the 125 MHz grade, the low-power build and release 2.2's repairs.
- doc/interface.rst: pins, registers, the block sequence, reaction times and what happens where requests meet, as release 2.2 behaves.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies and power, reset, clocks, board timing, scan test and the hand-off views.
- doc/bond_map*.rst and doc/clock_report*.txt: bond map and clock report of releases 1.1 (no suffix), 2.0 (_125) and 2.2 (_125lp), each generated from the routed layout.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, ngspice, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests; the sign-off's checks of the shared RTL at 8.70 ns with the locked bench (lock, design description, every bench run, mutants and coverage); the ECO copy's checks (its model tests, the lock and design checks of its configuration, and the llr_clamp run, which must fail on the RTL without ECO 1's patch); the lock and design checks of the 125 MHz configurations; and the layout flow of release 2.2 through global placement: the low-power copy with the repairs' bench, synthesis at 8.00 ns with its gating file, floorplan and timing-driven global placement with their checks and bad cases, repair and timing, both equivalence checks and the sign-off's early check. Layouts are routed only in `make signoff`. On a clean clone of commit 3f2fa04 with an empty HOME, .ci/run passed in 9 minutes (08:50 to 08:59 on 2026-12-27); the one commit after it changes comments of release 2.2's route settings and sign-off configuration.

The sign-off, outside CI:

    make signoff

It builds release 2.2 from a clean checkout, from the low-power copy to its GDS, and runs `signoff run` on its configuration beside the sign-off's power check on its two power windows. The project's own checks run on its layout and RTL, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: its synthesis, database, netlists and GDS against the hashes of its release run (runs/release-2.2.sha256), utilization, TopMetal2 spacing, signal layers, scan chains and a scan shift simulation, the clock report over every sink and per SRAM group in every mode at both corners, hold-buffer area, global route, the same pins as release 1.0's, the four-state reset run, the RLS recursion, the power windows, the idle gates and the packet mean. The target fails unless the verdict is SIGNOFF PASS and every own check passes, after running everything. Release 2.2's release run, on a clean clone of commit c83eaed with an empty build folder, took 44 minutes (08:02 to 08:46 on 2026-12-27), 4 of them building the layout, with a memory peak of 28.2 of 48.3 GB in 30-second samples from 08:05; it gave SIGNOFF OPEN on the top-layer row alone, and every own check passed but the global route. Releases 1.0 to 2.1 are rebuilt byte for byte and signed off by `make signoff` at commit d2927bd, whose rtl/, eco/, lowpower/ and flow/eco1.tcl are theirs; at this commit rtl/ carries release 2.2's repairs, so their targets (`eco-route`, the release hash checks) are gone from the Makefile and flow/eco1.tcl is kept for that commit. `make check-own-cases` and `make lp-check-own-cases` show the own checks failing on their bad inputs.

| target | does |
|---|---|
| `make lp-TARGET` | any target of the release flow for release 2.2, in build/g125lp: `lp-synth`, `lp-place`, `lp-chip-gds`, `lp-route-report`, `lp-handoff`, `lp-own-checks`, `lp-sram-advance` and so on (`g125-TARGET` for the grade with release 2.0's settings, plain targets for the shared RTL at 8.70 ns) |
| `make lp-gating-choice` | the enable duty of every register group in the workload and the gating file lowpower/clock_gating.txt from it |
| `make lp-power-estimate STAGE=... ACTIVITY_FILE=...` | a stage's power at the typical corner with an earlier run's pin activity, to judge a change before routing |
| `make lp-power-report` | power by group and unit, gating and enable duty, in the whole run and both windows |
| `make lp-check-idle-gates` | every bench run of the ECO copy's RTL with the idle gate check bound in |
| `make decap-capacitance` | the decap cells' capacitance from their transistor netlists |
| `make lp-handoff` | release 2.2's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), each read back |
| `make -f tb/Makefile` | the bench runs outside the sign-off |

build/ holds every result and is never committed.
