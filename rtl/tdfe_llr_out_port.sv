// Extrinsic LLR output port on io_clk with llr_out_ready as the register load enable.
module tdfe_llr_out_port (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_open,
  input  logic       llr_out_ready,
  output logic [7:0] llr_out_data,
  output logic       llr_out_valid,
  input  logic [7:0] fifo_rd_data,
  input  logic       fifo_rd_empty,
  output logic       fifo_rd_en,
  output logic       drained
);

  logic       load;
  logic       pop;
  logic [7:0] data_q;
  logic       valid_q;
  logic       drained_q;

  // OUTPUT REGISTERS
  // A word is popped only once drained has dropped, so the core never sees the FIFO empty
  // and the port drained while a word is still on its way out.
  assign load = ~valid_q | llr_out_ready;
  assign pop  = port_open & load & ~fifo_rd_empty & ~drained_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_q  <= 8'd0;
      valid_q <= 1'b0;
    end else if (!port_open) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= pop;
      if (pop) begin
        data_q <= fifo_rd_data;
      end
    end
  end

  // DRAINED LEVEL
  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= 1'b1;
    end else begin
      drained_q <= ~valid_q & fifo_rd_empty;
    end
  end

  assign llr_out_data  = data_q;
  assign llr_out_valid = valid_q;
  assign fifo_rd_en    = pop;
  assign drained       = drained_q;

endmodule
