// Two-flop synchronizer that turns rst_n into an active-high synchronous reset.
module tdfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  (* async_reg *) logic sync_q1;
  (* async_reg *) logic sync_q2;

  // Assertion and release both pass through the two flops, so rst_n needs a running clock.
  always_ff @(posedge clk) begin
    sync_q1 <= ~rst_n;
    sync_q2 <= sync_q1;
  end

  assign rst = sync_q2;

endmodule
