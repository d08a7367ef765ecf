Test-mode clock trees, scan paths and the second whole sign-off run
===================================================================

Runs: ``make signoff`` on commit 2aa0ac2 at 06:27 (the routed layout with the column-gap floorplan, then the sign-off command, 8 jobs), and the routing flow to the routed report (``make route-report``) as r5 and r7, 4 threads, each on the RTL of commit 007ba4d. What that sign-off run passed is in its own record, the second whole run.

What the sign-off run showed
----------------------------

Joining the test clock input to the tree builder's clones of the SPI test clock mux made the SPI registers clocked in the test modes for the first time, and that exposed the test-mode trees:

.. code-block:: text

   FAIL  slack   hold/capture/slow_1p08V_125C: -0.46095 ns, u_core.u_spi.hold_write/Q to u_core.u_regs.spi_ack_data[6]/D; 99 of 11853 endpoints miss
   FAIL  slack   hold/shift/slow_1p08V_125C: -0.46095 ns (the same paths, through D in shift)
   FAIL  clocks  port_skew/shift/slow_1p08V_125C/scan_clk: 1.3065 ns (at most 1.2), u_core.u_spi.hold_addr[2]/CLK at 1.377, mean 2.683
   FAIL  electrical  slew u_pad_test_mode/p2c 1.476 ns (at most 1.2); fanout u_pad_core_clk/p2c 9 (at most 8)
   FAIL  constrained  crossings/func: core_clk to io_clk: no bound on the paths to ...sync_q2[2]/SCD
   OPEN  crossings  stage 1 of u_core.u_regs.u_toggle_sync.sync_q1[1] feeds u_scan_lockup_1_1 besides its second stage

In the test modes the io_clk and spi_clk trees hang from the core_clk pad behind their muxes, so they arrived about 1.3 ns before the core tree's registers. The capture repair's extra hold uncertainty was put only on registers reached from the two original muxes, not from the four clones. The clones also added four loads to the core_clk pad output. test_mode is constant in every mode's case analysis, so repair never buffered it. The false path into SCD removed the bound on SCD paths between clocks, which the sign-off requires. Two scan walks ended on a synchronizer's first stage and went on through a lockup latch.

Fixes
-----

- Delay cells before each test clock mux's test input until its tree lines up with the core tree's mean insertion (flow/post_cts.tcl); the muxes are kept from cloning while the trees are built, and test_mode gets a buffer after its pad (flow/pre_cts.tcl).
- The capture repair starts from every mux on the test clock, clones included, and holds cross-tree registers to 0.65 ns of extra hold uncertainty (flow/capture_repair.tcl). With 0.35 ns and imbalanced trees (r5), hold lost up to 0.57 ns from the tree step to extraction.
- SCD paths keep a 40 ns bound in func and capture, and no hold check (constraints/scan_inputs.sdc); the functional inputs are false paths in shift (constraints/functional_inputs.sdc), since the capture mode times them on the same clocks.
- No scan walk ends on a synchronizer's first stage (flow/scan_order.py).

.. list-table::
   :header-rows: 1

   * - run
     - func setup / hold (ns)
     - shift setup / hold (ns)
     - capture setup / hold (ns)
     - hold buffers
   * - sign-off layout of 06:27, flow's extracted report
     - +0.54 / +0.06
     - +0.48 / +0.06
     - +0.48 / -0.39
     - not measured
   * - r5, capture repair from every mux, 0.35 ns
     - +0.55 / +0.06
     - +0.51 / +0.06
     - +0.51 / -0.12
     -
   * - r7, trees lined up, 0.65 ns (release configuration)
     - +0.61 / +0.10
     - +0.06 / +0.08
     - +0.06 / +0.10
     - 2.51% (2,238 cells, 33,329 um2)

In r7 the io mux got two delay cells and the SPI mux four; the test-mode trees then came in at 2.51 and 2.41 ns against a core mean of 2.58 ns (placement estimates). Setup in shift and capture fell to +0.06 ns: the scan-out paths start on io_clk registers, whose clock now comes 1.2 ns later, against the tester's 12 ns budget. The own checks of ``make signoff`` ran on a layout made by these same scripts in the main build, which came out identical to r7 (same hold-buffer count, overflow and clock figures), and all passed: chains traced and shifted (8 chains of 1,323 to 1,330 registers, 0 mismatches), core_clk insertion 1.96 to 2.16 ns from the pad cell's input with 0.20 ns skew, io_clk input capture at 1.71 ns at most, hold buffers 2.51%, the four-state reset run, TopMetal2 spacing and signal layers. Global route: 85 tracks over capacity on 78 edges; detailed route 0 violations.
