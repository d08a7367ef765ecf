Placement: first trial netlist at 8.70 ns
=========================================

Runs: ``make place place-repair timing`` at LANES = 2 on 2026-12-25, at 01:36 on the first full RTL and at 03:29 after the tracker was pipelined (commit 65aab77). Both place the whole chip with scan flops swapped in, inferred clock gates, 5% OCV and the specification's uncertainty, on the floorplan that flow/floorplan.py sizes from the measured area.

The first run missed by 11.15 ns after global placement, before any buffering, and by 3.09 ns after buffering and legal placement. The worst paths were in the tracker:

.. list-table::
   :header-rows: 1

   * - path
     - slack after buffering (ns)
     - cause
   * - u_rls.chan_sel to the 2,048 tap registers
     - -3.09
     - one select decoded into every tap's enable
   * - u_tapsel.step to the correlator products
     - -3.05
     - counter, operand multiplexer and multiply in one cycle
   * - u_rls.state to the lane operands
     - -1.31
     - operand multiplexers behind a state decode
   * - lane operand to the 16x16 product
     - -1.23
     - a whole multiply in one stage
   * - u_rls.z_chan_d to z
     - -1.11
     - sum, subtract and saturate in one stage

The tracker was changed at the cause (commit 65aab77): per-tap write enables decoded and registered a cycle ahead, every lane operand from a register, the lane multiply split over two stages, the scale shift distances precomputed, and z and e staged. The recursion grew from 22 to 24 cycles, the limit, and the symbol from 995 to 1,007 cycles. The tracker's worst path before setup repair went from -4.39 ns on 2,228 endpoints to -0.71 ns on 7.

.. list-table::
   :header-rows: 1

   * - figure
     - 01:36
     - 03:29
   * - logic cells
     - 59,190
     - 60,012
   * - WNS after global placement
     - -11.15 ns
     - -2.88 ns
   * - WNS after buffering, legal placement and setup repair
     - +0.63 ns
     - +0.66 ns
   * - hold WNS, fast corner, ideal clocks
     - +0.02 ns
     - +0.03 ns
   * - utilization of the placed cells
     -
     - 56.0%

The remaining tap selector path before setup repair, u_tapsel.step to the correlator product (-2.88 ns in the tap selector's own trial on the RTL of 03:29), was fixed in commit c98e436 by registering the multiplier operands a step ahead: +0.29 ns. In the clean CI run of 73ad9b3 the worst paths at global placement (-3.14 ns) all start at the control reset net, which is not buffered until repair, and after repair the worst slack is +0.54 ns with hold +0.03 ns; utilization of the scan netlist was 52.3%. After repair the worst path is the read of u_p0 into its data register (6.92 ns of SRAM access). Clock trees, routing and hold with real clocks were not run.
