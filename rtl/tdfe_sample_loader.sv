// Moves sample words from the FIFO into the four channel memories.
module tdfe_sample_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic [32:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,
  output logic [3:0]  sample_we,
  output logic [8:0]  sample_addr,
  output logic [31:0] sample_wdata,
  output logic        load_started,
  output logic        load_done,
  input  logic        load_abort,
  output logic        load_aborted,
  output logic        short_event,
  output logic        busy
);

  logic        word_first;
  logic        word_take;
  logic        flush;
  logic        flush_q;                  // words of an overrun frame still in the FIFO
  logic        loading_q;
  logic [10:0] word_index;
  logic [10:0] write_index;

  assign fifo_rd_en  = ~fifo_rd_empty;
  assign word_first  = fifo_rd_data[32];
  assign flush       = load_abort | flush_q;
  assign word_take   = ~fifo_rd_empty & ~flush & (word_first | loading_q);
  assign write_index = word_first ? 11'd0 : word_index;

  // OVERRUN FLUSH
  // An overrun can only happen while core_clk is stopped, so its pulse comes with the restart,
  // when every word in the FIFO belongs to the broken frame or to one that it cut short, even a
  // first word read at that edge. Those words are dropped until the FIFO is empty, which happens
  // well before the next frame's first word can arrive, because the port takes no frame until
  // the FIFO has room again.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush & ~fifo_rd_empty;
    end
  end

  // WORD COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q  <= 1'b0;
      word_index <= 11'd0;
    end else if (load_abort) begin
      loading_q  <= 1'b0;
      word_index <= 11'd0;
    end else if (word_take) begin
      word_index <= write_index + 11'd1;
      loading_q  <= (write_index != 11'd2047);
    end
  end

  // SAMPLE MEMORY WRITE
  // Word k goes to channel k mod 4 at address k / 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_we    <= 4'd0;
      sample_addr  <= 9'd0;
      sample_wdata <= 32'd0;
      load_started <= 1'b0;
      load_done    <= 1'b0;
      load_aborted <= 1'b0;
      short_event  <= 1'b0;
    end else begin
      sample_we    <= word_take ? (4'd1 << write_index[1:0]) : 4'd0;
      sample_addr  <= write_index[10:2];
      sample_wdata <= fifo_rd_data[31:0];
      load_started <= word_take & word_first;
      load_done    <= word_take & (write_index == 11'd2047);
      load_aborted <= load_abort & loading_q;
      short_event  <= word_take & word_first & loading_q;
    end
  end

  assign busy = loading_q | (sample_we != 4'd0);

endmodule
