Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2 with nine 512x32 SRAMs in a QFN-56 pad ring. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. Release 1.1 runs the core at 115 MHz (8.70 ns). Release 2.1 is the 125 MHz part (8.00 ns): a low-power build of release 2.0's function, with four idle clock gates, clock gating chosen by duty, a clock tree of smaller buffers and decap cells in the free rows. doc/releases.rst gives every release, what changed, its commit and its sign-off run.

![Routed layout of release 2.1 as a floorplan: pad ring, the nine SRAMs by unit, TopMetal power grid and standard-cell density](doc/layout.png)

The routed layout of release 2.1, drawn by `make lp-route-picture` from its DEF without the signal wiring: bond pads, the nine SRAMs by unit, the TopMetal1 and TopMetal2 straps and rings, and the density of logic cells in 40 um tiles (decap and fill cells not counted). Outline, pads, macros and grid are release 1.0's.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated; hold at the fast corner too. Release 1.1's figures are from its release run (`make signoff` of 19:47 on 2026-12-25, commit c0b9d44). Release 2.1's figures are from its release run (`make signoff` of 17:38 on 2026-12-26 on a clean clone of commit bb4a253, its sign-off, its two power windows and its own checks; runs/, the record of release 2.1's sign-off). Release 2.0's power, the baseline of release 2.1, is from the release run of 05:21 and the window runs of 12:51 and 12:54 on 2026-12-26 (runs/, the record of the low-power baseline).

| target | limit | release 1.1 (8.70 ns) | release 2.1 (8.00 ns) |
|---|---|---|---|
| core_clk | 8.70 ns (1.1), 8.00 ns (2.1) in func; 40 ns in shift and capture | 8.70 ns, uncertainty 0.261 ns | 8.00 ns, uncertainty 0.240 ns |
| setup, func, shift and capture | no violation | +0.539, +2.037 and +2.037 ns | +0.038, +2.376 and +2.376 ns (slow corner); met in every mode at the slow, typical and fast corners (slack 51 of 51) |
| hold, every mode and corner | no violation | +0.033 ns at worst (fast corner) | +0.059 ns at worst (fast corner); met in every mode and corner |
| workload power, the sign-off's power check over the whole run | 39.5 mW or less for release 2.1 | 41.8 mW | **38.381 mW**, clock tree 9.338 mW (release 2.0: 43.88 mW) |
| packet mean: 0.165 of the block window plus 0.835 of the idle window | 10% or more below release 2.0's 16.224 mW | - | **11.230 mW**, 30.8% below (block 52.770 mW, idle 3.022 mW; release 2.0: 58.611 and 7.848 mW) |
| core_clk insertion from the pad | 3.5 ns or less | 2.04 to 2.25 ns | 1.99 to 2.55 ns (func, slow corner), at most 2.55 ns in every mode |
| skew over every sink (flops, SRAM clock pins, lockup latches) | 0.6 ns or less in every mode at both corners | 0.60 ns | 0.554 ns at the slow corner in every mode, latches included (doc/clock_report_125lp.txt); clock_skew_ns 0.549 |
| SRAM advance on the read-data registers | never negative | 0.03 to 0.10 ns | 0.03 to 0.43 ns at the slow corner, 0.009 to 0.19 ns at the fast (`make lp-sram-advance`) |
| io_clk insertion at the input capture flops | 2.0 ns or less | 1.66 ns | 1.40 ns |
| clock-pin slew at the typical corner | 150 ps or less (the sign-off's clock check) | 74 ps | 128 ps (clocks 18 of 18, clock_slew_ps) |
| hold buffers | 8% of cell area or less | 2.54% | 2.48% (2,230 cells) |
| static IR drop | 3% per rail or less | 0.37% | 0.40% (4.8 mV) |
| decap fill | the kit's decap cells in the free rows, DRC and LVS clean | - | 61,912 cells (49,754 decap_8, 12,158 decap_4), about 1.98 nF; DRC and LVS clean with them |
| TopMetal2 spacing, signal layers, scan shift | own checks | pass; 8 chains, 0 mismatches | pass; 8 chains of 1,321 to 1,330 registers, 0 mismatches |
| density, DRC, LVS | the kit's rules, clean | pass, 24 of 24 | pass (DRC 3 of 3, LVS 24 of 24), with the decap cells |
| symbol time, RLS recursion | 1,060 cycles, 24 cycles | 1,007, 24 | 1,007 and 24 (the bench at 8.00 ns on release 2.1's RTL) |
| die area, pads, pins | release 1.0's | 2,487 um square | the same outline; bond map identical (doc/bond_map_125lp.rst) |
| global route | no overflow | 11 tracks on 10 edges: open | 5 tracks on 5 edges, 0 detailed-route violations: open after three attempts (1 track at best) |
| mutants | 85% of 30 | 83%: open | 83% (25 of 30): open |
| gate-level runs, coverage | every bench run on both netlists; 90% of lines and branches | 22 of 22; 98.1% and 97.7% | 22 of 22; 98.1% and 97.6% |
| cells | 62,000 | 59,768 logic cells | 59,594 logic cells, 10,629 flops, 860 clock gates (852 of synthesis); 76,119 placed cells |

Open items
----------

- Every release run ends SIGNOFF OPEN on the same two rows below, so `make signoff` fails on the verdicts after running everything; release 2.1's run (17:38 on 2026-12-26) passed the other 26 checks.
- Mutation score 83% (25 of 30) on every release; the bench is locked, and no survivor changes an output at any pin (signoff/pending, the record on mutants in runs/).
- The sign-off's top-layer check counts the bond pads' TopMetal2 pins as signal routing, a fault of the command; `make check-signal-layers` and its `eco-`, `g125-` and `lp-` forms stand in.
- Global route overflow: 11 tracks on release 1.0 and 1.1, 13 on release 2.0, 5 on release 2.1, each against the router's capacity after the flow's layer adjustments, on gcell edges cut by a macro edge with real tracks free, and 0 detailed-route violations. Three attempts on release 2.1 (more rounds, lower Metal2/Metal3 adjustments, keep-outs at the sample channels' mouths) left 1 track at best (runs/, the record of release 2.1's layouts).

Documents
---------

- doc/releases.rst: every release, what changed, its commit and its sign-off run, with release 2.0's and release 1.1's targets.
- doc/specification.rst: the algorithm, units and schedule, memories, clocks, resets, test, and the sections on the 125 MHz grade and the low-power build.
- doc/interface.rst: pins, registers, the block sequence and what happens where requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies and power, reset, clocks, board timing, scan test and the hand-off views.
- doc/bond_map*.rst and doc/clock_report*.txt: bond map and clock report of releases 1.1 (no suffix), 2.0 (_125) and 2.1 (_125lp), each generated from the routed layout.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.

Building and testing
--------------------

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, ngspice, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests; the sign-off's checks of release 1.0's RTL (lock, design description, every bench run, mutants and coverage); the ECO's checks (the patched copy, its model tests, the lock and design checks of its configuration, and the llr_clamp run, which must fail on release 1.0's RTL); the lock and design checks of releases 2.0 and 2.1; and the layout flow of release 2.1 through global placement: the low-power copy, synthesis at 8.00 ns with its gating file, floorplan and global placement with their checks, repair and timing, both equivalence checks and the sign-off's early check. Layouts are routed only in `make signoff`. On a clean clone of commit 85d61c2 with an empty HOME, .ci/run passed in 18 minutes (22:01 to 22:19 on 2026-12-26).

The sign-off, outside CI:

    make signoff

It builds every release from a clean checkout: release 1.0 from synthesis to the GDS, release 1.1 (the ECO stage on it) and release 2.0, each checked byte for byte against the hashes of its release run in runs/, and release 2.1 from the low-power copy to its GDS, checked against its own release hashes. It runs `signoff run` on releases 2.1 and 1.0 side by side, then on release 1.1 and on release 2.1's two power windows as soon as either has ended. Release 2.0 is checked byte for byte only, and its verdict is that of its release run (SIGNOFF OPEN, runs/, the record of the three releases' sign-off), because release 2.1 replaces it. The project's own checks run on every layout and RTL, each printing `OWN CHECK PASS` or `OWN CHECK FAIL`: utilization, TopMetal2 spacing, signal layers, scan chains and a scan shift simulation, the four-state reset run, the clock report over every sink and per SRAM group in every mode at both corners, hold-buffer area and the RLS recursion; for release 1.1 also its cells, pins and tree against release 1.0's; for release 2.1 also its global route, the same pins as release 1.0's, the power windows, the idle gates and the packet mean. The target fails unless the three verdicts are SIGNOFF PASS and every own check passes, after running everything. The last such run, release 2.1's release run (17:38 on 2026-12-26 on a clean clone of commit bb4a253), took 276 minutes, 22 of them building the four releases, with a memory peak of 40.4 of 48.3 GB in 30-second samples; it gave SIGNOFF OPEN for releases 1.0, 1.1 and 2.1 on the same two rows, every own check passed but release 2.1's global route, and releases 1.0, 1.1 and 2.0 rebuilt byte for byte. `make check-own-cases`, `make eco-check-own-cases` and `make lp-check-own-cases` show the own checks failing on their bad inputs.

| target | does |
|---|---|
| `make lp-TARGET` | any target of the release flow for release 2.1, in build/g125lp: `lp-synth`, `lp-place`, `lp-chip-gds`, `lp-route-report`, `lp-handoff`, `lp-own-checks` and so on (`g125-TARGET` for release 2.0, plain targets for release 1.0, `eco-*` for release 1.1) |
| `make lp-gating-choice` | the enable duty of every register group in the workload and the gating file lowpower/clock_gating.txt from it |
| `make lp-power-estimate STAGE=... ACTIVITY_FILE=...` | a stage's power at the typical corner with an earlier run's pin activity, to judge a change before routing |
| `make g125-power-report`, `make lp-power-report` | power by group and unit, gating and enable duty, in the whole run and both windows |
| `make lp-check-idle-gates` | every bench run of release 1.1's RTL with the idle gate check bound in |
| `make decap-capacitance` | the decap cells' capacitance from their transistor netlists |
| `make handoff`, `make eco-handoff`, `make g125-handoff`, `make lp-handoff` | the hand-off views of each release, each read back |
| `make -f tb/Makefile` | the bench runs outside the sign-off |

build/ holds every result and is never committed.
