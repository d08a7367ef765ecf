// Soft-symbol mapper from a-priori LLR pairs to soft means and variance in u_soft.
module tdfe_soft_mapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        apriori_start,
  output logic        apriori_done,
  output logic        busy,
  output logic        step_open,
  input  logic [7:0]  fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,
  output logic        soft_en,
  output logic        soft_we,
  output logic [8:0]  soft_addr,
  output logic [31:0] soft_wdata
);

  logic       open_q;
  logic       second_q;           // next LLR is LQ
  logic       pair_q;             // both means of a symbol are ready
  logic [8:0] symbol_q;
  logic [7:0] mean_i_q;
  logic [7:0] mean_q_q;
  logic [7:0] mean;
  logic       take;

  // MEAN OF ONE LLR
  logic [7:0] llr;
  logic       negative;
  logic [7:0] magnitude;
  logic [6:0] level;
  logic [8:0] scaled;

  assign llr       = fifo_rd_data;
  assign negative  = llr[7];
  assign magnitude = negative ? (8'd0 - llr) : llr;

  // Piecewise-linear fit to 64 tanh(a/16), with -128 taken as magnitude 128
  always_comb begin
    scaled = 9'd0;
    level  = 7'd64;
    if (magnitude < 8'd8) begin
      scaled = 9'(magnitude) * 9'd7;
      level  = 7'(scaled >> 1);
    end else if (magnitude < 8'd16) begin
      scaled = 9'(magnitude - 8'd8) * 9'd5;
      level  = 7'd28 + 7'(scaled >> 1);
    end else if (magnitude < 8'd32) begin
      scaled = 9'(magnitude - 8'd16) * 9'd3;
      level  = 7'd48 + 7'(scaled >> 2);
    end else if (magnitude < 8'd64) begin
      level = 7'd60 + 7'((magnitude - 8'd32) >> 3);
    end
  end

  assign mean = negative ? (8'd0 - 8'(level)) : 8'(level);

  // LLR PAIRS
  assign take       = open_q & ~fifo_rd_empty & ~pair_q;
  assign fifo_rd_en = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q       <= 1'b0;
      second_q     <= 1'b0;
      pair_q       <= 1'b0;
      symbol_q     <= 9'd0;
      mean_i_q     <= 8'd0;
      mean_q_q     <= 8'd0;
      apriori_done <= 1'b0;
    end else begin
      apriori_done <= 1'b0;
      pair_q       <= 1'b0;
      if (apriori_start) begin
        open_q   <= 1'b1;
        second_q <= 1'b0;
        symbol_q <= 9'd0;
      end else if (take) begin
        second_q <= ~second_q;
        if (second_q) begin
          mean_q_q <= mean;
          pair_q   <= 1'b1;
        end else begin
          mean_i_q <= mean;
        end
      end else if (pair_q) begin
        symbol_q <= symbol_q + 9'd1;
        if (symbol_q == 9'd511) begin
          open_q       <= 1'b0;
          apriori_done <= 1'b1;
        end
      end
    end
  end

  // VARIANCE AND SOFT WORD
  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic        [15:0] variance;

  assign wide_i   = 16'(signed'(mean_i_q));
  assign wide_q   = 16'(signed'(mean_q_q));
  assign square_i = wide_i * wide_i;
  assign square_q = wide_q * wide_q;
  assign variance = 16'd8192 - square_i - square_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_en    <= 1'b0;
      soft_we    <= 1'b0;
      soft_addr  <= 9'd0;
      soft_wdata <= 32'd0;
    end else begin
      soft_en <= pair_q;
      soft_we <= pair_q;
      if (pair_q) begin
        soft_addr  <= symbol_q;
        soft_wdata <= {mean_i_q, mean_q_q, variance};
      end
    end
  end

  assign busy      = open_q | soft_en;
  assign step_open = open_q;

endmodule
