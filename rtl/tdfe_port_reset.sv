// Port-clock side of the reset handshake that closes and opens the ports.
module tdfe_port_reset (
  input  logic clk,
  input  logic rst_io_chip,
  input  logic core_req,
  input  logic core_ready,
  output logic rst_io,
  output logic port_open,
  output logic io_open
);

  logic req_sync;
  logic ready_sync;
  logic closing;
  logic rst_io_q;
  logic open_q;

  // SYNCHRONIZERS
  tdfe_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({core_ready, core_req}),
    .q   ({ready_sync, req_sync})
  );

  // CLOSE, RESET, OPEN
  // The port registers drop at the edge where the logic behind them enters reset, so a transfer
  // at that edge still reaches its FIFO and none completes after it.
  assign closing   = rst_io_chip | req_sync;
  assign port_open = ~closing & ~rst_io_q & ready_sync;

  always_ff @(posedge clk) begin
    rst_io_q <= closing;
    open_q   <= port_open;
  end

  assign rst_io  = rst_io_q;
  assign io_open = open_q;

endmodule
