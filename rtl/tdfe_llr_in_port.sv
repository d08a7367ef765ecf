// A-priori LLR input port on io_clk that takes exactly 1,024 LLRs per step.
module tdfe_llr_in_port (
  input  logic clk,
  input  logic rst,
  input  logic port_open,
  input  logic llr_in_valid,
  output logic llr_in_ready,
  input  logic step_open,
  output logic fifo_wr_en,
  input  logic fifo_wr_full,
  input  logic fifo_wr_full_after_push
);

  logic        open_sync;
  logic        open_prev;
  logic        rearm;
  logic        ready_q;
  logic        take;
  logic [10:0] remaining;
  logic [10:0] remaining_idle;
  logic        ready_idle;
  logic        ready_take;

  tdfe_sync u_open_sync (
    .clk (clk),
    .d   (step_open),
    .q   (open_sync)
  );

  // A step begins on the rising edge of the core's open level
  assign rearm          = open_sync & ~open_prev;
  assign remaining_idle = rearm ? 11'd1024 : remaining;

  // NEXT READY, WITH AND WITHOUT A TRANSFER AT THIS EDGE
  // Both are built from flops, and llr_in_valid only selects between them and loads the counter,
  // so the pad reaches its flops through a load enable alone. ready drops one edge ahead of a
  // full FIFO or of the last LLR of the step.
  assign ready_idle = port_open & (remaining_idle != 11'd0) & ~fifo_wr_full;
  assign ready_take = port_open & (remaining != 11'd1) & ~fifo_wr_full_after_push;
  assign take       = llr_in_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_prev <= 1'b0;
      remaining <= 11'd0;
      ready_q   <= 1'b0;
    end else begin
      open_prev <= open_sync;
      if (take) begin
        remaining <= remaining - 11'd1;
        ready_q   <= ready_take;
      end else begin
        remaining <= remaining_idle;
        ready_q   <= ready_idle;
      end
    end
  end

  assign llr_in_ready = ready_q;
  assign fifo_wr_en   = take;

endmodule
