`timescale 1ns/1ps

module tdfe_rls_recursion_check (
  input logic clk,
  input logic rst,
  input logic last_entry,   // lanes take the sweep's last P entry from the read data register
  input logic p0_wr_en,
  input logic p1_wr_en
);
  import tdfe_tb_pkg::*;

  int      limit;
  real     core_period;
  bit      open = 1'b0;
  realtime start_edge;
  realtime previous_edge = 0.0;

  initial begin
    if (!$value$plusargs("rls_recursion_limit=%d", limit))
      limit = 24;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    rls_check_bound = 1'b1;
  end

  // EDGES
  // The read data register takes the last entry at the edge before last_entry is seen. The write
  // register drives the macro's write port directly, so the macro writes the first updated entry at
  // the edge at which p0_wr_en or p1_wr_en is first seen. clk is gated, so the time between those
  // edges is counted in core_clk periods.
  always @(posedge clk) begin
    int cycles;
    if (rst !== 1'b0) begin
      open = 1'b0;
    end else if (open && last_entry) begin
      $error("RLS recursion: a P x sweep ended with no write-back since the one before");
      start_edge = previous_edge;
    end else if (open && (p0_wr_en || p1_wr_en)) begin
      open = 1'b0;
      cycles = $rtoi(($realtime - start_edge) / core_period + 0.5);
      rls_recursions++;
      if (cycles > rls_recursion_max)
        rls_recursion_max = cycles;
      if (cycles > limit)
        $error("RLS recursion took %0d core_clk cycles, over %0d", cycles, limit);
    end else if (!open && last_entry) begin
      open = 1'b1;
      start_edge = previous_edge;
    end
    previous_edge = $realtime;
  end

endmodule

bind tdfe_rls tdfe_rls_recursion_check u_recursion_check (
  .clk        (clk),
  .rst        (rst_ctl),
  .last_entry (cmd_d3[0].sweep_end),
  .p0_wr_en   (p0_wr_en),
  .p1_wr_en   (p1_wr_en)
);
