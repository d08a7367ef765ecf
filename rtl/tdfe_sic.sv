// Channel combiner with extrinsic LLR scaling and the pass-1 slicer.
module tdfe_sic (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  blk_shift,
  input  logic [7:0]  blk_gain,
  input  logic        start,
  input  logic        in_valid,
  input  logic [31:0] z_val,
  input  logic [31:0] hm_val,
  output logic        out_valid,
  output logic [7:0]  llr_i,
  output logic [7:0]  llr_q,
  output logic        dec_i,
  output logic        dec_q
);

  localparam logic [2:0] ADD_I = 3'd0;
  localparam logic [2:0] SUB_I = 3'd1;
  localparam logic [2:0] ADD_Q = 3'd2;
  localparam logic [2:0] LLR_I = 3'd4;
  localparam logic [2:0] LLR_Q = 3'd5;

  // CHANNEL OPERANDS
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic [1:0]         chan_count;

  // PRODUCT STEPS
  // One multiplier takes the four products of a channel in four cycles, then the
  // two LLR products, so channels must arrive at least four cycles apart.
  logic               combine_run;
  logic [1:0]         combine_step;
  logic               combine_last;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product;
  logic [2:0]         product_kind;
  logic               product_valid;
  logic               product_last;

  // ACCUMULATOR
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic               acc_full;

  // SHIFT AND SATURATION
  // I and Q share one shifter and one saturation, a cycle apart.
  logic               scale_run;
  logic               scale_step;
  logic signed [36:0] doubled;
  logic signed [36:0] shifted;
  logic               shifted_valid;
  logic               shifted_q;
  logic signed [36:0] rounded;
  logic signed [15:0] saturated;
  logic               saturated_valid;
  logic               saturated_q;
  logic signed [25:0] llr_wide;
  logic [7:0]         llr_clamped;

  // OPERAND CAPTURE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      h_i <= hm_val[31:16];
      h_q <= hm_val[15:0];
      z_i <= z_val[31:16];
      z_q <= z_val[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_count <= 2'd0;
      combine_run   <= 1'b0;
      combine_step  <= 2'd0;
      combine_last  <= 1'b0;
      scale_run    <= 1'b0;
      scale_step   <= 1'b0;
    end else begin
      if (start) begin
        chan_count <= 2'd0;
      end else if (in_valid) begin
        chan_count <= chan_count + 2'd1;
      end

      if (in_valid) begin
        combine_run  <= 1'b1;
        combine_step <= 2'd0;
        combine_last <= chan_count == 2'd3;
      end else if (combine_run) begin
        combine_step <= combine_step + 2'd1;
        if (combine_step == 2'd3) begin
          combine_run <= 1'b0;
        end
      end

      if (acc_full) begin
        scale_run  <= 1'b1;
        scale_step <= 1'b0;
      end else if (scale_run) begin
        scale_step <= 1'b1;
        if (scale_step) begin
          scale_run <= 1'b0;
        end
      end
    end
  end

  // MULTIPLY
  always_comb begin
    if (combine_run) begin
      factor_a = combine_step[0] ? h_q : h_i;
      factor_b = (combine_step == 2'd0 || combine_step == 2'd3) ? z_i : z_q;
    end else begin
      factor_a = saturated;
      factor_b = {8'd0, blk_gain};
    end
  end

  always_ff @(posedge clk) begin
    product <= factor_a * factor_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_kind  <= ADD_I;
      product_last  <= 1'b0;
    end else begin
      product_valid <= combine_run || saturated_valid;
      product_last  <= combine_run && combine_last && combine_step == 2'd3;
      if (combine_run) begin
        product_kind <= combine_step == 2'd0 ? ADD_I : combine_step == 2'd1 ? SUB_I : ADD_Q;
      end else begin
        product_kind <= saturated_q ? LLR_Q : LLR_I;
      end
    end
  end

  // COMBINE
  always_ff @(posedge clk) begin
    if (start) begin
      acc_i <= 36'sd0;
      acc_q <= 36'sd0;
    end else if (product_valid) begin
      case (product_kind)
        ADD_I:   acc_i <= acc_i + 36'(product);
        SUB_I:   acc_i <= acc_i - 36'(product);
        ADD_Q:   acc_q <= acc_q + 36'(product);
        default: begin
        end
      endcase
    end
  end

  // SHIFT
  assign doubled = scale_step ? {acc_q, 1'b0} : {acc_i, 1'b0};

  // Shifting 2u right by SHIFT and then rounding by one bit gives rshr(u, SHIFT)
  // for every SHIFT, zero included.
  always_ff @(posedge clk) begin
    shifted   <= doubled >>> blk_shift;
    shifted_q <= scale_step;
    saturated_q     <= shifted_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_full      <= 1'b0;
      shifted_valid <= 1'b0;
      saturated_valid     <= 1'b0;
    end else begin
      acc_full      <= product_valid && product_last;
      shifted_valid <= scale_run;
      saturated_valid     <= shifted_valid;
    end
  end

  // ROUND AND SATURATE
  assign rounded = (shifted + 37'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (rounded > 37'sd32767) begin
      saturated <= 16'sh7fff;
    end else if (rounded < -37'sd32768) begin
      saturated <= 16'sh8000;
    end else begin
      saturated <= rounded[15:0];
    end
  end

  // LLR OUTPUT
  assign llr_wide = (26'(product) + 26'sd32) >>> 6;

  always_comb begin
    llr_clamped = llr_wide[7:0];
    if (llr_wide > 26'sd127) begin
      llr_clamped = 8'h7f;
    end else if (llr_wide < -26'sd128) begin
      llr_clamped = 8'h80;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      llr_i     <= 8'd0;
      llr_q     <= 8'd0;
      dec_i     <= 1'b0;
      dec_q     <= 1'b0;
    end else begin
      out_valid <= product_valid && product_kind == LLR_Q;
      if (product_valid && product_kind == LLR_I) begin
        llr_i <= llr_clamped;
      end
      if (product_valid && product_kind == LLR_Q) begin
        llr_q <= llr_clamped;
        dec_i <= acc_i[35];
        dec_q <= acc_q[35];
      end
    end
  end

  // CHANNEL SPACING
  assert property (@(posedge clk) disable iff (rst) in_valid |-> !combine_run || combine_step == 2'd3);

endmodule
