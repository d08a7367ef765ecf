Sign-off: release run on the frozen RTL
=======================================

Run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit f14cba6 with an empty build folder, started 08:44 on 2026-12-25: synthesis and the layout flow to the chip GDS with the project's fill (8 minutes), ``signoff run`` with 8 jobs (2 hours 23 minutes, most of it DRC and the routed netlist's gate-level runs, whose workload took 53 minutes each), then the own checks. Verdict: SIGNOFF OPEN, 27 checks passed, open only on the two pending rows. runs/signoff.csv holds its figures.

.. code-block:: text

   PASS  structure    7 of 7        PASS  crossings   11 of 11      PASS  equiv       6 of 6
   PASS  electrical  28 of 28       PASS  slack       51 of 51      PASS  clocks     18 of 18
   PASS  constrained 26 of 26       PASS  gatesim     16 of 16      PASS  rtl         7 of 7
   PASS  lvs         24 of 24       PASS  drc          3 of 3       PASS  power, ir
   OPEN  routing      4 of 5  top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 408.000 105.000 um ...
   OPEN  mutants      1 of 2  all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN lofoten_tdfe (not signed off): 27 passed; open: mutants, routing

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func / shift / capture)
     - +0.547 / +1.903 / +1.903 ns
   * - hold slack, fast corner (func / shift / capture)
     - +0.067 / +0.065 / +0.067 ns
   * - static IR drop
     - 3.0 mV, 0.25% (supplies at the four VDD and VSS pad pins)
   * - power, workload activity
     - 41.1 mW, of which clock 12.0 mW
   * - clock slew at the clock pins (typical)
     - 64 ps
   * - sign-off clock figures
     - clock_latency_ns 2.34, clock_skew_ns 0.77, port_skew_ns 0.12
   * - cell area, wire length
     - 1,325,230 um2; 4,442,833 um (Metal2 to Metal5)
   * - coverage
     - 98.1% lines, 97.7% branches

Own checks, all passed: floorplan and utilization (56.1% for the globally placed cells, against 51.9% for the scan netlist by the plan's definition), TopMetal2 spacing, signal layers (no regular net above Metal5), scan chain trace and the scan shift simulation (8 chains of 1,323 to 1,330 registers, 0 mismatches), the four-state reset run, the clock report (core_clk 1.96 to 2.16 ns from the pad cell's input, spread 0.20 ns, 0.39 ns late against early; 0.05 to 0.13 ns within each SRAM's group; io_clk 1.71 ns at the input capture flops and 1.70 ns at the east output flops) and hold buffers (2,238 cells, 2.51% of standard-cell area). Global route left 85 tracks over capacity on 78 edges, and detailed routing ended with 0 violations.

What stays open or unchecked:

- routing: the command counts the bond pads' TopMetal2 port pins as signal nets above Metal5. The project's own check of the routed wires stands in.
- mutants: 80% against 85%; the survivors and why no pin shows them are in signoff/pending.
- The sign-off's clock_skew_ns figure (0.77 ns) is larger than the spread that the project's clock report measures (0.20 ns late arrivals, 0.39 ns latest late against earliest early). The specification's 0.6 ns is judged by the project's script, and the two definitions were not reconciled.
- Not checked, as the notes say: antenna rules at the inputs of the bond pads and the 16 mA output pads (no antenna area in their LEF), the crossing search in shift, glitch power, the pads' own current in the IR analysis, and the 684 Pad.fR markers where a bond pad meets its I/O cell, which the command counts as inside black boxes.
