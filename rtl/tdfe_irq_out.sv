// Interrupt level brought onto io_clk and driven from a flop beside its pad.
module tdfe_irq_out (
  input  logic clk,
  input  logic rst,
  input  logic irq_level,
  output logic irq
);

  logic level_sync;
  logic irq_q;

  tdfe_sync u_level_sync (
    .clk (clk),
    .d   (irq_level),
    .q   (level_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= level_sync;
    end
  end

  assign irq = irq_q;

endmodule
