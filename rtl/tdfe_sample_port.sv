// Sample byte port on io_clk: capture, frame rules and packing into FIFO words.
module tdfe_sample_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_chip,
  input  logic        port_open,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        accept_frame,
  output logic        fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic        fifo_wr_full,
  output logic        overrun_toggle,
  output logic        dropped_toggle
);

  localparam logic [12:0] LAST_BYTE = 13'd8191;

  // CAPTURE FLOPS
  logic [7:0] data_q;
  logic       valid_q;
  logic       first_q;

  always_ff @(posedge clk) begin
    data_q  <= smp_data;
    valid_q <= smp_valid;
    first_q <= smp_first;
  end

  logic accept_sync;

  tdfe_sync u_accept_sync (
    .clk (clk),
    .d   (accept_frame),
    .q   (accept_sync)
  );

  // FRAME CONTROL
  logic        byte_in;
  logic        frame_start;
  logic        frame_drop;
  logic        frame_byte;
  logic        overrun;
  logic        word_end;
  logic        loading_q;
  logic        pending_q;                // the core holds part of a frame
  logic        overrun_hold_q;           // an overrun's words fill the FIFO
  logic [12:0] byte_count_q;
  logic [23:0] word_q;

  assign byte_in     = valid_q & port_open;
  assign frame_start = byte_in & first_q & ~overrun_hold_q & (accept_sync | pending_q);
  assign frame_drop  = byte_in & first_q & (overrun_hold_q | ~accept_sync & ~pending_q);
  assign frame_byte  = byte_in & ~first_q & loading_q;
  assign overrun     = frame_byte & fifo_wr_full;
  assign word_end    = frame_byte & ~fifo_wr_full & (byte_count_q[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q    <= 1'b0;
      pending_q    <= 1'b0;
      byte_count_q <= 13'd0;
      word_q       <= 24'd0;
    end else if (frame_start) begin
      loading_q    <= 1'b1;
      pending_q    <= 1'b1;
      byte_count_q <= 13'd1;
      word_q       <= {data_q, 16'd0};
    end else if (frame_drop) begin
      loading_q <= 1'b0;
    end else if (overrun) begin
      loading_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (frame_byte) begin
      byte_count_q <= byte_count_q + 13'd1;
      case (byte_count_q[1:0])
        2'd0: begin
          word_q[23:16] <= data_q;
        end
        2'd1: begin
          word_q[15:8] <= data_q;
        end
        2'd2: begin
          word_q[7:0] <= data_q;
        end
        default: begin
        end
      endcase
      if (byte_count_q == LAST_BYTE) begin
        loading_q <= 1'b0;
        pending_q <= 1'b0;
      end
    end
  end

  // OVERRUN HOLD
  // While an overrun's words still fill the FIFO, core_clk is stopped or has just restarted, so
  // the chip is not idle yet and a frame that starts is refused. Taken, it would overrun too, and
  // its toggle would cancel the first overrun's on the core side.
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_hold_q <= 1'b0;
    end else if (overrun) begin
      overrun_hold_q <= 1'b1;
    end else if (!fifo_wr_full) begin
      overrun_hold_q <= 1'b0;
    end
  end

  // FIFO WRITE
  assign fifo_wr_en   = word_end;
  assign fifo_wr_data = {(byte_count_q[12:2] == 11'd0), word_q, data_q};

  // EVENT TOGGLES
  // Only rst_n clears them, so that a soft reset makes no event on the core side.
  always_ff @(posedge clk) begin
    if (rst_chip) begin
      overrun_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
    end else begin
      if (overrun) begin
        overrun_toggle <= ~overrun_toggle;
      end
      if (frame_drop) begin
        dropped_toggle <= ~dropped_toggle;
      end
    end
  end

endmodule
