Lofoten-TDFE
============

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver, built as a full chip in IHP SG13G2. It takes blocks of 512 QPSK symbols from four hydrophone channels, equalizes each block over up to four turbo passes, and exchanges LLRs with the FPGA that runs the channel decoder. The core runs at 115 MHz (8.70 ns) with nine 512x32 SRAMs in a QFN-56 pad ring.

![Routed trial layout: pad ring, nine SRAMs, power grid and routing](doc/layout.png)

The routed trial of 04:39 (`make route-picture`); doc/layout_placed.png is the CI flow's placement (`make picture`).

The chip is **not signed off**. The trial netlist places at 8.70 ns in CI, and a first pass outside CI has taken it through scan stitching, clock trees and routing to a merged GDS with seal ring and fill, which still misses the density rules (runs/first-route.rst). A first whole sign-off run on that trial passed LVS, electrical and the shift and capture slack, and failed on causes listed in runs/first-signoff.rst. The open items stand in signoff/pending; the sign-off accepts a single list, so the bench's items are there too.

Targets
-------

Slow corner (1.08 V, 125 C) with 5% OCV unless stated. Each figure names the run that made it; the runs are recorded in runs/.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func | no violation | +0.54 ns after placement repair (ideal clocks, -3.14 ns after global placement); +0.16 ns routed and extracted in the flow's own report | make ci on a clean checkout of 73ad9b3; routed trial of 04:39 |
| hold | no violation | +0.06 ns routed and extracted, worst of slow and fast, flow's report | routed trial of 04:39 |
| starting utilization | 52% | 52.3% (scan netlist over core less macros) | make ci on a clean checkout of 73ad9b3 |
| core_clk insertion from the pad | 3.5 ns or less | 1.92 to 2.23 ns from the pad output, 4.40 to 4.71 ns from the port with the extracted pad pin net | routed trial of 04:39 |
| skew across flops and SRAM clock pins | 0.6 ns or less | 0.31 ns | routed trial of 04:39 |
| hold buffers | 8% of cell area or less | not measured by the project's script yet | |
| static IR drop | 3% per rail or less | not measured yet | |
| symbol time, four passes | 1,800 core_clk cycles or less | 1,007 at two lanes | bench workload run in make ci, 73ad9b3 |
| cells | about 31,000 planned | 59,451 logic cells, 10,628 flops, 814 clock gates at two lanes; planned size corrected in the specification | make ci on a clean checkout of 73ad9b3 |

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

It runs the model's tests, the sign-off's checks of the RTL (lock, design description, every testbench run and the mutants), synthesis, floorplan and global placement with their checks, the floorplan check and its failing cases, placement repair and timing, the equivalence check of the placed netlist against the RTL, and the sign-off's early check of the placed layout. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis and cell counts |
| `make place` | floorplan and global placement, stopping on unmatched constraints, unconstrained endpoints, illegal macros or loose supplies |
| `make timing` | slack at both corners after placement repair |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture` | doc/layout_placed.png from the placed DEF |
| `make route-picture` | doc/layout.png from the routed trial |
| `make -f tb/Makefile` | the testbench runs outside the sign-off, in Verilator or the simulator |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

build/ holds every result and is never committed.
