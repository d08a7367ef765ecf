Low-power build: layouts of release 2.1
=======================================

Release 2.1 starts from release 2.0's floorplan and flow (build/g125lp, flow variants lowpower_base
and lowpower, ``make lp-*``). Each idea was judged at the tree stage with the clock report
(scripts/check_clock_report.py, every mode at both corners, placement estimates) and a power
estimate (``make lp-power-estimate``: flow/power_estimate.tcl at the typical corner with the pin
activity of release 2.0's whole workload run, which reads release 2.0's 43.88 mW as 37.1 mW, so
only differences between layouts count). All runs are of 2026-12-26.

Attempt 1: the clock tree
-------------------------

Release 2.0's tree is built of 16x buffers with 0.1 ns edges and takes 13.3 mW of the 43.88 mW
(the baseline record). We built trees on release 2.0's own netlist with other buffer lists and
slew aims (11:58 to 12:05, flow variants in build folders of their own):

.. list-table::
   :header-rows: 1

   * - tree settings
     - clock tree, estimate (mW)
     - clock report at the tree stage
   * - release 2.0: 16x buffers at root and in the tree
     - 13.80
     - every group passes
   * - the library's own pick, no slew aim
     - -
     - the SRAM branch script stopped: an inverter above u_energy's read registers
   * - the library's own pick, slew aim 0.3 ns
     - 9.08
     - spi_clk 0.636 ns and the scan clock 0.741 ns over every sink
   * - 2x to 16x buffers, no slew aim
     - 12.10
     - every group passes
   * - 4x to 16x, slew aim 0.25 ns
     - 10.80
     - core_clk 0.693 ns
   * - the library's pick, 0.3 ns, the builder's skew limit 0.35 ns
     - -
     - 12 groups fail, 1.232 ns and an insertion of 3.485 ns
   * - 1x to 16x, 0.3 ns, skew limit 0.35 ns
     - 9.71
     - core_clk 0.629 ns: a lockup latch left on a shared leaf at 2.902 ns
   * - 1x to 16x, 0.3 ns
     - 9.07
     - core_clk 0.689 ns
   * - 2x to 16x, 0.3 ns
     - 9.35
     - every group passes

We took 2x to 16x buffers at 0.3 ns, with io_clk on 16x buffers as in release 2.0 (P-3), the latch
mover free to take a latch off a shared leaf, and a buffer to make room where a net is full (P-2).
Keeping two loads free on the nets that take moved pins put two registers behind a new buffer at
each move and gave 0.672 ns, so room is made only where no net has any. With power recovery at a
0.3 ns margin and decap cells before detailed routing, the first routed layout (12:41, release 2.0's
RTL and gating) gave setup +0.092 ns and hold +0.044 ns in the flow's own timing, every clock group
passing, and an estimate of 32.9 mW against release 2.0's 37.1 mW.

Its sign-off (``signoff run ... --only power,drc,lvs,slack,clocks,electrical,routing,antenna,ir``,
started 12:47) gave 39.579 mW in the workload (release 2.0: 43.878 mW), LVS 24 of 24 with 62,101
decap cells in the rows, slack in every mode and corner, and electrical and antenna passing; routing
failed only on the command's top-layer item. It failed the clock check: clock-pin slew at the
typical corner must be 150 ps or less, and the tree gave 183.7 ps, with 2,518 of 10,639 pins over
(case LP-2 of the design review). The slew aim became 0.2 ns.

Power recovery did nothing inside the tree step: with both corners loaded every downsizing was
taken back, and it also gave nothing back where no endpoint missed its margin. It runs with the slow
corner alone after the test-mode repairs (2,119 cells smaller), and hold in shift and capture is
repaired again after it, since a few test-mode hold paths dropped to -0.05 ns.

Attempt 2: clock gating by duty
-------------------------------

scripts/enable_duty.py measured the enable duty of every register group in both windows (12:26 to
12:34). A minimum of two or four bits made synthesis split every wide set into gates of four bits,
1,493 gates for 6,740 bits against release 2.0's 810 for 6,407, more clock pins than the 333 new
bits save; eight bits gave 859 gates for 6,683 bits. Gates on io_clk registers (the sample port and
the FIFOs' io_clk sides) put the io_clk input capture registers at 2.04 to 2.12 ns, over the 2.0 ns
cap, so io_clk and spi_clk keep release 2.0's ungated trees. The choice, lowpower/clock_gating.txt,
is eight bits and up, each group below its break-even duty, none on io_clk or spi_clk, and 69
registers kept on their multiplexer.

Attempt 3: the idle gates and the tree
--------------------------------------

lowpower/rtl.patch adds four unit gates (the specification, section Low-power build). With them the
tree stage read 0.854 ns over the core registers: u_rls's branch at 3.0 to 3.3 ns, the other units at
2.5 to 2.7 ns.

- Cause 1: the tree builder balances the gated branches coarsely with small buffers. Fix:
  flow/branch_balance.tcl puts delay buffers ahead of every gate or leaf group of core_clk whose
  mean arrival is more than 0.12 ns ahead of the latest (10 to 53 buffers).
- Cause 2, found by timing the branch after each step of flow/post_cts.tcl: the SRAM branch script
  hung u_p1's clock pins on u_cg_rls's own output and added the delay buffers beside the macro, so
  the wire to the macro sat on the gate's output while the other macros were tuned, and u_rls's
  whole branch came 0.48 ns later (2.70 to 3.18 ns mean). Fix: the first buffer goes in at once,
  beside the branch net's driver, as an 8x buffer (a 2x one left u_snapshot 0.33 ns behind its
  registers), made 16x where the macro still comes in behind its registers.
- With 2x branch delay buffers ahead of leaf nets, eight register clock pins had 0.24 ns edges at
  the typical corner; those buffers are 8x.

.. list-table::
   :header-rows: 1

   * - tree stage (slow corner, placement estimates)
     - core registers, ns
     - over every core sink, ns
     - io_clk capture, ns
   * - idle gates, no balance
     - 2.120 to 2.974
     - 0.854
     - 1.56
   * - balance, SRAM buffer beside the macro
     - 2.179 to 3.092
     - 0.914
     - -
   * - balance, SRAM buffer beside the branch driver, slew aim 0.2 ns
     - 2.305 to 2.764
     - 0.458
     - 1.81

The routed layout of 14:04 (release candidate, RTL of commit 712e3f0 with the gating file of that
commit) gave, in the flow's own timing with extracted parasitics, setup +0.046 ns (func, slow) and
hold +0.062 ns (fast), every clock group passing in every mode at both corners (0.557 ns over every
core sink at the slow corner, io_clk capture 1.424 ns), clock-pin slew at most 147 ps at the typical
corner by our own reading with the slow extraction, 0 detailed-route violations, and 15 tracks over
capacity on 15 gcell edges at global route (release 2.0: 13 on 12). Its sign-off is in the record of
release 2.1's sign-off.

Attempts on the global route overflow (17:41 to 17:52)
------------------------------------------------------

Each from the floorplan on, in a build folder of its own, with the flow's own global route and its
timing at that stage, on the inputs of commit 53ed5ca (release 2.1's layout unchanged):
``make BUILD=build/NAME lp-global-route`` with the settings given.

.. code-block:: text

   setting                                                         overflow        setup / hold at GR
   release 2.1's layout, 30 rounds (grtA0, 17:52)                  5 tracks on 5   +0.01 / -0.03 ns
   1: 100 rounds of rip-up and reroute (grtA1)                     5 tracks on 5   +0.01 / -0.03 ns
   2: Metal2 and Metal3 adjusted 0.25, from 0.65 and 0.5 (grtA2)   1 track on 1    -0.08 / -0.08 ns
   3: keep-outs at the sample memories' east corners (g125lp)      7 tracks on 6   +0.03 / -0.08 ns
   2 and 3 together (grtA4)                                        2 tracks on 2   +0.07 / -0.12 ns

Setting 2 took a layer file of its own as FASTROUTE_TCL, which the placer reads as well; setting 3
was ``G125LP_FLOORPLAN="--mouth-keepouts u_sample0,u_sample1,u_sample2,u_sample3"`` (30% density,
40 um from each east corner). Hold at global route is repaired later in the flow.

Diagnosis. The five tracks of release 2.1's layout sit one each on gcell edges that a macro edge
cuts: two on the north-east corner of u_p1 (x 1,642 to 1,678 um, y 763 to 770 um), two at the
south-east corner of u_sample1 where the u_sample0/u_sample1 channel opens (x 835 to 850 um, y 799
to 806 um), and one in the column gap (x 893 to 900 um, y 871 to 878 um). Each edge is one track
over its adjusted capacity with real tracks free, as the router reports, and detailed routing ends
with 0 violations. More rounds change nothing: the router stops after 9 rounds with or without the
higher bound. Lower adjustments give the router more capacity on every edge and leave one track,
and the per-layer final report of settings 2 and 2-with-3 shows none, but the rounds' overflow,
which the own check reads, keeps one edge; setup at global route loses 0.09 ns. The keep-outs at
the channel mouths move the tracks to u_p1's north corners, as corner keep-outs did for release
2.0's six settings (runs/, the record of the grade's layouts). In the router alone, without timing,
on the tree database of the candidate layout, adjustments from 0.2 to 0.65 on Metal2 and Metal3 left
1 to 11 tracks, never none.

Decision: release 2.1 keeps its layout, and its overflow stays a pending row with this cause after
these three attempts. The lowest figure (setting 2, one track) comes mostly from a larger capacity,
which moves the yardstick rather than the wires, as release 1.0's record on global route found for
a Metal2 adjustment of 0.6; it would cost setup at global route and a new layout and sign-off, and
would still miss the target.

What stays open
---------------

- The global route overflow (above): one track at best after three attempts.
- The power estimate reads only the pins that release 2.0's activity names, so it does not value the
  new gates; only the sign-off's power check does.
