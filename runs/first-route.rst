Routing: first pass to a merged GDS
===================================

Runs: the routing variant (``make scan-stitch`` to ``make chip-gds``, ``make route-report``) at 03:55 and again at 04:39 with identical results, on the RTL and synthesis inputs of 03:12 (the tracker pipelined, the tap selector before commit c98e436), 6 threads. ``make chip-density`` on the merged GDS. These runs are outside CI.

Each chain ends on the io_clk flop nearest its scan-out mux, so the scan-out paths in shift meet the tester's budget; the first placement of chain ends missed shift setup by 0.91 to 1.05 ns through the output pad. The tree builder first hung the io and spi flops under core_clk's tree through the test muxes; their test inputs are now taken off while the trees are built and joined again after. Capture hold between trees lost up to 0.32 ns from placement to extraction; a 0.4 ns margin on every path cost 3,832 hold buffers, and a 0.35 ns hold uncertainty on the 751 cross-tree flops alone cost 617 to 881.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan chains
     - 8, of 1,317 to 1,326 flops, 12 lockup latches, none ending on a synchronizer's first stage
   * - scan_en tree
     - 2,007 buffers, depth 22, fanout 8 at most
   * - core_clk insertion, flops and SRAM clock pins, slow corner, extracted
     - 4.40 to 4.71 ns from the port, 1.92 to 2.23 ns from the pad output; spread 0.31 ns
   * - io_clk insertion at the input capture flops
     - 3.59 to 3.70 ns from the port, 1.31 to 1.42 ns from the pad output
   * - global route
     - 619 gcell edges over the adjusted capacity by 1,436 tracks, all with free tracks; tightest 116%, at the mouth of the channel between the sample column and u_p1
   * - detailed route
     - 0 violations, 0 antenna violations, 93,468 fill cells
   * - flow timing, extracted, worst of slow and fast (func / shift / capture)
     - setup +0.16 / +0.25 / +0.25 ns, hold +0.06 / +0.06 / +0.06 ns, with flow-only false paths into the scan inputs
   * - density on the merged GDS
     - Activ 33.70% (35 needed), GatPoly 11.07% (15), Metal2 33.26% (35), and the 800 um window rules M2Fil.h to M5Fil.h

About 1.85 ns of each port-referenced insertion is the extracted metal of the pad pin net (about 1.5 pF), charged by the SDC's sg13g2_buf_4 driver; this puts core_clk over the specification's 3.5 ns when measured from the port. Whether that is how the target is meant to be read, and whether the sign-off's extraction agrees, is open.

A sign-off run of ``--only slack,electrical`` on the 04:39 layout passed electrical (28 of 28) and shift and capture slack at every corner, and failed func only on the scan inputs: setup -20.44 ns on 16 endpoints from the scan_in pads and lockup latches into SCD, hold -0.25 ns on one lockup latch. The scan flops' Liberty checks at SCD carry no SCE condition, so case analysis on scan_en leaves them timed; constraints/ still needs those exceptions with their reasons.

The scan shift simulation (``scripts/scan_shift_check.py``) on the netlist of 03:56 shifted six chains exactly and gave X on chains 0 and 4: clones of the SPI test clock mux made by the tree builder lost their test clock input. Not run: full DRC, LVS and the strict antenna deck.
