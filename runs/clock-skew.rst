Clock skew: the lockup latches' falling edge
============================================

Runs, all on the frozen RTL of commit 007ba4d with the release run's synthesis, floorplan and placement:

- **release**: the layout of the 08:44 release run and its whole sign-off (clock figures of the timing check, 08:51 to 09:06).
- **r1**: the routing flow from the clock tree on (``make chip-gds route-report ROUTE_CORES=4``), 12:11 to 12:20, with the lockup latches moved up their branches (commit e936be8 less its test clock buffers), and ``signoff run --only timing -j 4`` started at 12:18.
- **r2**: the same from the clock tree on, 12:24 to 12:27, with the test clock buffers as well (flow files of commit e936be8), the chip GDS and reports 12:34 to 12:38, the own checks and ``signoff run signoff/lofoten_tdfe.toml --only timing -j 4 --out build/signoff/timing`` from 12:38.

The clock report of commit 9f84dd3 (``make check-clocks``) was run on all three layouts.

Reconciliation
--------------

The target is 0.6 ns of skew over the flops and SRAM clock pins in every mode at the slow corner with OCV. The release run's own clock report gave 0.20 ns, and the sign-off's clock_skew_ns gave 0.767 ns. Both were right about different sets of pins. The own report took func at the slow corner and rising-edge registers only. The sign-off figure is the largest spread of its sink arrivals over every clock, mode and corner, and it was set in shift and capture at the slow corner, over all 10,639 clock sinks of scan_clk:

.. code-block:: text

   sink  scan_clk  u_core.u_spi.shift_out[14]$_DFFE_PP0P_/CLK  2.226   (earliest)
   sink  scan_clk  u_scan_lockup_1_2/GATE_N                    2.992   (latest)

The eleven lockup latches arrived at 2.84 to 2.99 ns and every register at 2.23 to 2.43 ns (0.208 ns without the latches). In func the three clocks read 0.661, 0.651 and 0.656 ns with their latches, and 0.192, 0.065 and 0.003 ns without them. The new clock report, run on the release layout, gives 0.869 ns in shift and capture and 0.70 to 0.71 ns in func at the slow corner, and passes at the fast corner (0.29 to 0.34 ns). It reads the flow's extraction, in which single pins differ from the sign-off's by up to 0.07 ns, and here it came out about 0.1 ns above the sign-off.

Cause
-----

A lockup latch (sg13g2_dllrq_1) opens while GATE_N is low, so its sink arrival is that of the falling edge. The clock pad cell passes a falling edge far more slowly than a rising one. At the slow corner, with the board driver's 0.53 ns edge on its pin, it takes 0.86 ns against 0.16 ns. The tree builder gave each latch an sg13g2_buf_1 leaf of its own (u_scan_lockup_0_0 on clknet_leaf_371__000358_, for example) and balanced it on rising edges with the registers around it. With the sign-off's parasitics, u_scan_lockup_0_0 rose at 2.41 ns, 0.07 ns before the register that launches into it, and fell 0.64 ns later. Moving GATE_N onto that register's own leaf net would therefore have changed nothing. In the test modes the io_clk and spi_clk trees also pass the test clock's delay cells, each of which slows the falling edge by a further 0.03 ns.

Only the flow's routed extraction showed something else. It gives every bond-pad net 1.5 pF and 3.3 kOhm, so the clock pads' input edge reads 3.9 ns and the pad cell's falling delay 2.35 ns. The new clock report leaves those 40 nets out of the SPEF that it reads. Its pad figures then match the sign-off's (0.163 and 0.856 ns against 0.165 and 0.859 ns).

Fix
---

After the tree is built (flow/post_cts.tcl), each latch is moved up its own branch. Its GATE_N goes to the net whose falling edge then reaches it nearest the rising edge at its launching register, and its leaf buffer is removed. The climb stops at the test clock mux, the pad or an inverter, and it takes only nets whose driver lies within 400 um. A longer wire slows the branch, and at 900 um it put 0.18 to 0.23 ns edges on the latches and moved an io_clk branch by 0.07 ns. The latches of the core tree moved by 0.25 to 0.63 ns. Those of io_clk and spi_clk moved by only 0.17 to 0.37 ns (to 2.59, 2.39 and 2.11 ns against 2.11, 2.12 and 1.64 ns at their registers), because their trees are short and the next net up is 0.45 to 0.8 mm away. An earlier close of the latch only widens its hold margin.

In r2 the test clock muxes also get sg13g2_buf_2 cells (three and eight) in place of sg13g2_dlygate4sd1_1 (two and four). In the test modes this took the latest latch from 2.588 to 2.510 ns in the clock report.

.. code-block:: text

   [INFO FLW-0943] u_spi_clk_mux.u_cell: 8 buffers, test tree at 2.411 ns against a core mean of 2.575 ns
   [INFO FLW-0945] u_scan_lockup_1_3 on clknet_3_0_0__000354_: opens at 2.111 ns (2.331 on its leaf), u_core.u_spi.shift_out\[15\]$_DFFE_PP0P_ clocked at 1.636 ns
   [INFO FLW-0945] u_scan_lockup_5_8 on clknet_3_5__f__000358_: opens at 2.503 ns (3.123 on its leaf), u_core.u_rls.u_gain.pi_i\[3\]\[8\]$_DFFE_PP_ clocked at 2.545 ns

Results
-------

Skew is the largest spread over a clock's sinks, lockup latches included, in ns. The clock report is judged by ``make check-clocks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - r1
     - r2
   * - sign-off clock_skew_ns
     - 0.767
     - 0.550
     - 0.487
   * - sign-off, func slow (core_clk / io_clk / spi_clk)
     - 0.661 / 0.651 / 0.656
     - 0.408 / 0.438 / 0.440
     - 0.405 / 0.434 / 0.440
   * - sign-off, func fast
     - 0.293 / 0.272 / 0.272
     - 0.189 / 0.179 / 0.177
     - 0.191 / 0.181 / 0.178
   * - sign-off, shift and capture, slow / fast
     - 0.767 / 0.331
     - 0.550 / 0.242
     - 0.487 / 0.228
   * - clock report, func slow (core_clk / io_clk / spi_clk)
     - 0.710 / 0.702 / 0.699
     - 0.430 / 0.474 / 0.474
     - 0.426 / 0.472 / 0.475
   * - clock report, func fast
     - 0.298 / 0.287 / 0.288
     - 0.186 / 0.189 / 0.192
     - 0.180 / 0.189 / 0.192
   * - clock report, shift and capture, slow / fast
     - 0.869 / 0.335
     - 0.635 / 0.238
     - 0.598 / 0.237
   * - clock report, flops and SRAM pins alone, shift slow
     - 0.198
     - 0.206
     - 0.250
   * - core_clk insertion from the pad cell's input, latest sink (func slow)
     - 2.65
     - 2.38
     - 2.39
   * - ``make check-clocks``
     - fails (5 rows)
     - fails (2 rows)
     - passes
   * - sign-off hold slack, worst (func / shift / capture, fast corner)
     - +0.067 / +0.065 / +0.067
     - +0.052 / +0.052 / +0.052
     - +0.049 / +0.049 / +0.049
   * - sign-off setup slack, slow corner (func / shift / capture)
     - +0.547 / +1.903 / +1.903
     - +0.614 / +1.250 / +1.250
     - +0.597 / +2.117 / +2.117
   * - flow's routed report, setup / hold (shift; capture)
     - +0.06 / +0.08; +0.06 / +0.10
     - -0.54 / +0.06; -0.54 / +0.09
     - +0.19 / +0.07; +0.19 / +0.09
   * - hold buffers inserted at the tree step (func, shift, capture)
     - 314, 76, 1,564
     - 382, 119, 1,627
     - 380, 120, 1,613
   * - hold buffers, ``make check-hold-area``
     - 2.51% (2,238 cells, 33,329 um2)
     - not measured
     - 2.63% (2,391 cells, 34,933 um2)

In r2 the sign-off's timing check passed all 175 items of parasitics, electrical, slack, corners, exceptions, constrained, clocks and sdc. The worst hold, at the fast corner in every mode, is u_core.u_rls.p1_wr_data[3] into the B_DIN[3] pin of u_core.u_p1.u_sram, away from the lockup latches; clock slew at the typical corner is 79 ps (64 in the release run). The own checks of r2 also passed: ``make check-clocks`` (88 rows in three modes at two corners), ``check-hold-area``, ``check-scan`` and ``check-scan-shift`` (8 chains of 1,323 to 1,330 registers, 0 mismatches), and ``check-own-cases``, in which the clock checker fails on its bad report.

The flow's routed report of r1 missed setup in shift and capture by 0.54 ns, on u_core.u_spi.shift_out[15] to spi_miso, where repair had put two inverters in place of a buffer. That report counts the 3.9 ns pad edge into the clock, and the sign-off passed the same path with 1.25 ns to spare.

What was not checked
--------------------

- The hold-buffer area did not fall. The repairs at the tree step put in about 160 more buffers than in the release run, and we have not traced which paths took them. The move changes no path between the trees in capture, where most of the hold buffers sit.
- r1's hold-buffer area was not measured, because its layout had been replaced before the check ran. The sign-off of r1 was still running when r2's layout replaced it. Its slack and sink figures come from timing sessions that had read r1's layout, but its later checks may have read r2's.
- The sign-off ran only its timing check on r1 and r2. DRC, LVS, the gate-level runs and the rest of the whole sign-off were not run on the new layouts, and neither were the density run, the four-state check and the equivalence of the routed netlist.
- The clock report in r2 passes shift and capture at 0.598 ns, 2 ps inside the target, while the sign-off reads 0.487 ns. A floorplan or tree that moves the io_clk or spi_clk latches can take the report over the target first.
- The flow's routed extraction of the bond-pad nets (1.5 pF, 3.3 kOhm) was not corrected. The flow's routed timing reports still count it, and so do the Liberty models of the hand-off.

Release 1.0
-----------

Release 1.0 (13:46, commit 4ea7004, record "Sign-off: release 1.0") carries this fix together with the global-route changes, which placed the design anew. The sign-off's clock_skew_ns read 0.559 ns, from u_core.u_llr_out_port.drained_q to the falling edge at u_scan_lockup_1_2 in shift and capture at the slow corner, and 0.323 ns over flops and SRAM clock pins alone. The clock report read 0.596 ns over every sink and 0.318 ns over flops and SRAM clock pins in the same modes, with the flow's per-corner extraction, and passed every group. Hold buffers took 2.54% of the standard-cell area.
