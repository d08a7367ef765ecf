// SPI front end on spi_clk with a holding register and toggle handshakes to the register file.
module tdfe_spi (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_data,
  input  logic        ack_toggle,
  input  logic [15:0] ack_data
);

  logic        frame_clear;
  logic [5:0]  edge_count;
  logic [22:0] shift_in;
  logic [15:0] shift_out;
  logic [7:0]  command;
  logic        ack_sync;
  logic        req_pending;
  logic        read_issued;
  logic        edge_8;
  logic        edge_16;
  logic        edge_24;

  logic        hold_toggle;
  logic        hold_write;
  logic [6:0]  hold_addr;
  logic [15:0] hold_data;

  assign frame_clear = spi_cs_n & ~test_mode;
  assign command     = {shift_in[6:0], spi_mosi};
  assign edge_8      = (edge_count == 6'd7);
  assign edge_16     = (edge_count == 6'd15);
  assign edge_24     = (edge_count == 6'd23);
  assign req_pending = (ack_sync != hold_toggle);

  tdfe_sync u_ack_sync (
    .clk (spi_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // BIT COUNTER AND SHIFT REGISTERS
  // spi_cs_n clears these asynchronously because spi_clk stops between frames. test_mode blocks the
  // clear so that scan controls every flop.
  always_ff @(posedge spi_clk or posedge frame_clear) begin
    if (frame_clear) begin
      edge_count  <= 6'd0;
      shift_in    <= 23'd0;
      shift_out   <= 16'd0;
      read_issued <= 1'b0;
    end else if (!spi_cs_n) begin
      if (edge_count != 6'd63) begin
        edge_count <= edge_count + 6'd1;
      end
      if (edge_count < 6'd23) begin
        shift_in <= {shift_in[21:0], spi_mosi};
      end
      if (edge_8) begin
        read_issued <= !command[7] && !req_pending;
      end
      // A read that found a request outstanding issued none, so it sends 0 and not an older answer.
      if (edge_16 && !shift_in[14]) begin
        shift_out <= (read_issued && !req_pending) ? ack_data : 16'd0;
      end else begin
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = shift_out[15];

  // HOLDING REGISTER
  // Nothing clears it, so that the end of a frame never flips the request a second time. No request
  // is issued while one is outstanding, since a second flip would make both look answered.
  always_ff @(posedge spi_clk) begin
    if (!spi_cs_n && edge_8 && !command[7] && !req_pending) begin
      hold_toggle <= ~hold_toggle;
      hold_write  <= 1'b0;
      hold_addr   <= command[6:0];
    end else if (!spi_cs_n && edge_24 && shift_in[22] && !req_pending) begin
      hold_toggle <= ~hold_toggle;
      hold_write  <= 1'b1;
      hold_addr   <= shift_in[21:15];
      hold_data   <= {shift_in[14:0], spi_mosi};
    end
  end

  assign req_toggle = hold_toggle;
  assign req_write  = hold_write;
  assign req_addr   = hold_addr;
  assign req_data   = hold_data;

endmodule
