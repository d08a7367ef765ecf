Sign-off: second whole run, on the column-gap layout
====================================================

Run: ``make signoff`` on commit 2aa0ac2, started 06:27 on 2026-12-25 with an emptied build folder: synthesis, the layout flow to a routed and filled GDS (about 10 minutes), then ``signoff run`` with 8 jobs (110 minutes, most of it DRC and the gate-level runs) and the own checks. Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines from the report, and the cause
   * - lock, design, size, bench, placement, coverage, antenna, parasitics, corners, grid, exceptions, sdc, macros, lvs, goals
     - pass
     - bench 13 of 13; lvs 24 of 24; sdc 31 of 31; figures setup_slack_ns=0.47446, cell_area_um2=1.3086e+06, synth_cells=63817
   * - structure, equiv, rtl
     - fail on the pending list alone
     - "nothing fails under the pending row ... remove the row": the lockup latches' allow entry, the test_mode hold and the clone fix took out every miss of the first run
   * - crossings
     - open, 9 of 11
     - two synchronizer first stages also fed a lockup latch, where a scan walk between trees ended on them
   * - slack
     - fail, 45 of 53
     - func passes at every corner; hold in shift and capture -0.46 ns (slow corner), SPI registers into the register file
   * - clocks
     - fail, 16 of 18
     - port_skew in shift and capture 1.31 ns against 1.2: the io_clk and SPI trees 1.3 ns ahead of the core tree in the test modes
   * - electrical
     - fail, 16 of 28
     - test_mode pad output slew 1.48 ns (1.2); core_clk pad output fanout 9 (8), from four clones of the SPI test clock mux
   * - constrained
     - fail, 25 of 26
     - the false path into SCD left no bound on SCD paths between clocks
   * - routing
     - fail, 4 of 5
     - top_layer: the 40 signal bond pads' TopMetal2 port pins are counted as nets above Metal5
   * - gatesim
     - fail, 9 of 16
     - every synthesized-netlist run passes; the routed netlist's workload gave no verdict in 20 minutes, and the other routed runs were not started
   * - power, ir
     - error
     - the routed netlist's workload gave no verdict in 40 minutes, so there was no activity
   * - drc
     - open, 3 of 10
     - density only: AFil.g, GFil.g, M2.j and the window rules M2Fil.h to M5Fil.h; every other rule passes. The recommended rule Pad.fR (metal exit length at the bond pads, 684 markers) is reported by the deck and not counted
   * - mutants
     - open
     - 80%, 24 of 30 against 85%
   * - record
     - error
     - runs/signoff.csv had no row yet

The notes say what the run left out: the antenna check does not cover the inputs of the bond pads and the 16 mA output pads, which have no antenna area in their LEF; 558 of 33,373 compare points of the equivalence check rest on 20,000 random cycles rather than a proof; the crossing check does not search the shift mode.

The routed netlist runs about eight times slower than the synthesized one in the gate-level simulator (the SPI run took 120 s against 15 s), so its workload needs about an hour; the configuration now allows four times the default time-out. The other fixes are described in the record on the test-mode clock trees.
