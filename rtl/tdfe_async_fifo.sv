// Asynchronous FIFO with Gray-coded pointers and storage in the write domain.
module tdfe_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_full_after_push,
  output logic             wr_empty,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_bin_inc;
  logic [ADDR:0] wr_gray_inc;
  logic [ADDR:0] wr_rd_gray;        // read pointer seen by the write side
  logic [ADDR:0] full_pattern;
  logic          wr_push;

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_bin_inc;
  logic [ADDR:0] rd_wr_gray;        // write pointer seen by the read side
  logic          rd_pop;

  // WRITE SIDE
  // wr_en and rd_en act only as load enables, so a port input reaches no flop through other logic
  assign wr_push            = wr_en & ~wr_full;
  assign wr_bin_inc         = wr_bin + 1'b1;
  assign wr_gray_inc        = wr_bin_inc ^ (wr_bin_inc >> 1);
  assign full_pattern       = {~wr_rd_gray[ADDR:ADDR-1], wr_rd_gray[ADDR-2:0]};
  assign wr_full            = (wr_gray == full_pattern);
  assign wr_full_after_push = (wr_gray_inc == full_pattern);
  assign wr_empty           = (wr_gray == wr_rd_gray);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_inc;
      wr_gray <= wr_gray_inc;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  tdfe_sync #(.WIDTH(ADDR+1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_rd_gray)
  );

  // READ SIDE
  assign rd_empty   = (rd_gray == rd_wr_gray);
  assign rd_pop     = rd_en & ~rd_empty;
  assign rd_bin_inc = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_inc;
      rd_gray <= rd_bin_inc ^ (rd_bin_inc >> 1);
    end
  end

  // The entry at the read pointer was written before its pointer value crossed, so it is stable here.
  assign rd_data = storage[rd_bin[ADDR-1:0]];

  tdfe_sync #(.WIDTH(ADDR+1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_wr_gray)
  );

endmodule
