Synthesis: cell count and the lane count
========================================

Runs: ``make synth`` at LANES 1, 2 and 3 (the lane count as a parameter on the synthesis command line), slow corner, 8 threads, 2026-12-25, on the RTL as it stood at each run; and the workload run of the testbench on a scratch copy of the RTL with LANES = 1.

The first synthesis came out at two and a half times the plan's 31,000 cells at every lane count. The register count was near the plan (9,479 flops at two lanes against about 7,500), but the library has no enable flop, so every enabled register bit costs a multiplexer, and the tap and regressor registers (3,072 flops) are read through wide multiplexers: the netlist held 15,111 a22oi_1 cells. The plan's estimate had counted neither.

Turning register enables of 16 bits or more into clock gates in synthesis removes those multiplexers and is what the plan asks for (clock gating throughout). It cut the logic by about a fifth.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - logic cells
     - flops
     - clock gates
   * - first synthesis, no inferred gates
     - 1
     - 67,690
     - 8,858
     - 4
   * -
     - 2
     - 79,839
     - 9,479
     - 4
   * -
     - 3
     - 92,997
     - 10,099
     - 4
   * - inferred gates, 16 bits or more (RTL of 01:42)
     - 1
     - 48,710
     - 9,246
     - about 780
   * -
     - 2
     - 60,993
     - 10,050
     - about 790
   * -
     - 3
     - 70,784
     - 10,802
     - about 790

Logic cells leave out buffers, ties, pads and macros. The two sets ran on different RTL: pipeline registers were added to the tracker between them, which explains the higher flop count of the second.

One lane comes nearest 31,000 cells, but the workload run at LANES = 1 measured 1,811 core_clk cycles a symbol, over the specification's limit of 1,800 (bench_symbol_cycles). Two lanes measured 995 to 1,006. The lane count is therefore 2, the nearest setting that meets the throughput limit, and the specification's planned size is corrected to about 61,000 logic cells at two lanes. No function was added or removed to move the count. Three lanes add about 10,000 cells for 8 cycles a symbol, since the update sweep is bound by the two write ports.
