Sign-off: release 1.0
=====================

Run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit 4ea7004 with an empty build folder, started 13:46 on 2026-12-25: synthesis and the layout flow to the chip GDS with the project's fill, ``signoff run`` with 10 jobs (about 1 hour 55 minutes, most of it DRC, the mutants and the routed netlist's gate-level runs), then the own checks. The whole took 2 hours 3 minutes. Verdict: SIGNOFF OPEN, 27 checks passed, open only on the two pending rows, and every own check passed. runs/signoff.csv holds its figures.

The routed layout is the same as that of the 13:15 build in the working tree (the routed DEFs are identical byte for byte), since every stage runs with a pinned thread count.

.. code-block:: text

   PASS  structure    7 of 7        PASS  crossings   11 of 11      PASS  equiv       6 of 6
   PASS  electrical  28 of 28       PASS  slack       51 of 51      PASS  clocks     18 of 18
   PASS  constrained 26 of 26       PASS  gatesim     18 of 18      PASS  rtl         7 of 7
   PASS  lvs         24 of 24       PASS  drc          3 of 3       PASS  power, ir, grid, antenna
   OPEN  routing      4 of 5  top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 408.000 105.000 um ...
   OPEN  mutants      1 of 2  all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN lofoten_tdfe (not signed off): 27 passed; open: mutants, routing

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (13:46, 4ea7004)
     - previous release run (08:44, f14cba6)
   * - setup slack, slow corner (func / shift / capture)
     - +0.539 / +2.037 / +2.037 ns
     - +0.547 / +1.903 / +1.903 ns
   * - hold slack, fast corner (func / shift / capture)
     - +0.033 / +0.033 / +0.033 ns
     - +0.067 / +0.065 / +0.067 ns
   * - sign-off clock_skew_ns (shift and capture, slow, every clock sink)
     - 0.559 ns
     - 0.767 ns
   * - clock-pin slew, typical corner
     - 74 ps
     - 64 ps
   * - static IR drop
     - 4.4 mV, 0.37%
     - 3.0 mV, 0.25%
   * - power, workload activity
     - 41.8 mW, of which clock 12.7 mW
     - 41.1 mW, of which clock 12.0 mW
   * - mutants, all / control
     - 25 of 30 (83%) / 17 of 20 (85%)
     - 24 of 30 (80%) / 17 of 20 (85%)
   * - coverage, lines / branches
     - 98.1% / 97.7%
     - 98.1% / 97.7%
   * - gate-level runs
     - 18 of 18 (nine bench runs on both netlists)
     - 16 of 16
   * - global route overflow, detailed route violations
     - 11 tracks on 10 edges, 0
     - 85 tracks on 78 edges, 0
   * - standard cells, area, hold buffers
     - 76,030, 1,327,547 um2, 2,293 (2.54%)
     - 76,057, 1,325,230 um2, 2,238 (2.51%)

The own checks of the run all passed: utilization 56.1% of the core less macros for the placed cells, TopMetal2 spacing (0 faults), signal layers (Metal1 to Metal5 only), the scan chain trace and the scan shift simulation (8 chains of 1,321 to 1,330 registers, 11 lockup latches, 0 mismatches), the four-state reset run, the clock report (88 groups in 3 modes at 2 corners, none over), hold-buffer area (2.54%) and the RLS recursion (24 core_clk cycles, the bound).

Changes since the 08:44 run
---------------------------

- The lockup latches are clocked from higher up their branches, and the test clock muxes are fed through buffers (record "Clock skew: the lockup latches' falling edge"). The sign-off's clock skew over every sink fell from 0.767 to 0.559 ns (shift and capture, slow), from u_core.u_llr_out_port.drained_q to the falling edge at u_scan_lockup_1_2. Over flops and SRAM clock pins alone it is 0.323 ns, and in func 0.200 ns on core_clk.
- The rails take two columns of cuts, the P memories' corners are kept sparse, the column channel runs the full height of u_p1 and the placer aims at 0.9 of routing capacity (record on global route). Overflow fell from 85 to 11 tracks. The fewer cuts raised the IR drop from 0.25% to 0.37%.
- The bench gained the test_mode run and reads every register right after reset. The mutants rose from 24 to 25 of 30.
- The flow's routed report extracts each corner as the sign-off does. On this layout it read func setup +0.489 ns (sign-off +0.539), shift and capture setup +2.049 ns (+2.037) and hold +0.033 ns in every mode at the fast corner (+0.033).

Hold fell from +0.065 to +0.033 ns. The worst hold endpoints are u_p1's write-data pins (B_DIN), as in the global-route runs, and the flow's report and the sign-off agree on them.

Not checked by this run: antenna ratios at the bond pads and the 16 mA pad inputs, crossings in the shift mode, glitch power, the pads' own current in the IR analysis, and the 684 Pad.fR markers where bond pads meet their I/O cells, inside black boxes. The hand-off views were made and read back from this run's layout afterwards (``make handoff`` at 14:41, passing every read-back).
