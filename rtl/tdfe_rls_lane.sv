// Complex multiply-accumulate lane of the RLS tracker, with the P entry update tail.
module tdfe_rls_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               op_valid,
  input  logic [1:0]         op_form,       // 0 a*b, 1 conj(a)*b, 2 a*conj(b)
  input  logic               op_update,     // P entry update instead of accumulation
  input  logic               op_first,      // first term of a sum or first entry of a sweep
  input  logic               op_round,      // sum starts at 64, the rounding half of pi
  input  logic               op_diag,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic [5:0]         scale_distance, // 20 - K, clamped to 0..55
  input  logic               scale_left,     // 20 - K below 0
  input  logic [3:0]         lambda_shift,  // m - 1
  input  logic signed [1:0]  pending,       // ns of the channel being updated
  input  logic [31:0]        p_old,         // stored entry, valid one cycle after acc
  output logic signed [27:0] acc_i,
  output logic signed [27:0] acc_q,
  output logic               p_valid,
  output logic               p_first,
  output logic [31:0]        p_new
);

  // OPERAND REGISTERS
  // Every operand is kept twice, one copy for each multiplier it feeds.
  logic signed [15:0] op_a_i;
  logic signed [15:0] op_a_q;
  logic signed [15:0] op_a_i_cross;
  logic signed [15:0] op_a_q_cross;
  logic signed [15:0] op_b_i;
  logic signed [15:0] op_b_q;
  logic signed [15:0] op_b_i_cross;
  logic signed [15:0] op_b_q_cross;
  logic               s0_valid;
  logic               s0_update;
  logic               s0_first;
  logic               s0_round;
  logic               s0_diag;
  logic               s0_neg_qq;
  logic               s0_neg_iq;
  logic               s0_neg_qi;

  always_ff @(posedge clk) begin
    op_a_i <= a_i;
    op_a_q <= a_q;
    op_a_i_cross <= a_i;
    op_a_q_cross <= a_q;
    op_b_i <= b_i;
    op_b_q <= b_q;
    op_b_i_cross <= b_i;
    op_b_q_cross <= b_q;
    s0_update <= op_update;
    s0_first <= op_first;
    s0_round <= op_round;
    s0_diag <= op_diag;
    s0_neg_qq <= op_form == 2'd0;
    s0_neg_qi <= op_form == 2'd1;
    s0_neg_iq <= op_form == 2'd2;
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on its b operand into a signed high byte and an
  // unsigned low byte, and the two halves are added in the next stage.
  logic signed [7:0]  b_hi_i;
  logic signed [7:0]  b_hi_q;
  logic signed [8:0]  b_lo_i;
  logic signed [8:0]  b_lo_q;
  logic signed [7:0]  b_hi_i_cross;
  logic signed [7:0]  b_hi_q_cross;
  logic signed [8:0]  b_lo_i_cross;
  logic signed [8:0]  b_lo_q_cross;
  logic signed [23:0] part_ii_hi;
  logic signed [23:0] part_ii_lo;
  logic signed [23:0] part_qq_hi;
  logic signed [23:0] part_qq_lo;
  logic signed [23:0] part_iq_hi;
  logic signed [23:0] part_iq_lo;
  logic signed [23:0] part_qi_hi;
  logic signed [23:0] part_qi_lo;
  logic               sp_valid;
  logic               sp_update;
  logic               sp_first;
  logic               sp_round;
  logic               sp_diag;
  logic               sp_neg_qq;
  logic               sp_neg_iq;
  logic               sp_neg_qi;

  assign b_hi_i = op_b_i[15:8];
  assign b_hi_q = op_b_q[15:8];
  assign b_lo_i = $signed({1'b0, op_b_i[7:0]});
  assign b_lo_q = $signed({1'b0, op_b_q[7:0]});
  assign b_hi_i_cross = op_b_i_cross[15:8];
  assign b_hi_q_cross = op_b_q_cross[15:8];
  assign b_lo_i_cross = $signed({1'b0, op_b_i_cross[7:0]});
  assign b_lo_q_cross = $signed({1'b0, op_b_q_cross[7:0]});

  always_ff @(posedge clk) begin
    part_ii_hi <= op_a_i * b_hi_i;
    part_ii_lo <= op_a_i * b_lo_i;
    part_qq_hi <= op_a_q_cross * b_hi_q;
    part_qq_lo <= op_a_q_cross * b_lo_q;
    part_iq_hi <= op_a_i_cross * b_hi_q_cross;
    part_iq_lo <= op_a_i_cross * b_lo_q_cross;
    part_qi_hi <= op_a_q * b_hi_i_cross;
    part_qi_lo <= op_a_q * b_lo_i_cross;
    sp_update <= s0_update;
    sp_first <= s0_first;
    sp_round <= s0_round;
    sp_diag <= s0_diag;
    sp_neg_qq <= s0_neg_qq;
    sp_neg_iq <= s0_neg_iq;
    sp_neg_qi <= s0_neg_qi;
  end

  // PRODUCTS
  // A product to be subtracted is stored inverted, and the combine adds its carry.
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_qq;
  logic signed [31:0] prod_iq;
  logic signed [31:0] prod_qi;
  logic signed [31:0] full_qq;
  logic signed [31:0] full_iq;
  logic signed [31:0] full_qi;
  logic               s1_valid;
  logic               s1_update;
  logic               s1_first;
  logic               s1_round;
  logic               s1_diag;
  logic               s1_neg_qq;
  logic               s1_neg_iq;
  logic               s1_neg_qi;

  assign full_qq = (32'(part_qq_hi) <<< 8) + 32'(part_qq_lo);
  assign full_iq = (32'(part_iq_hi) <<< 8) + 32'(part_iq_lo);
  assign full_qi = (32'(part_qi_hi) <<< 8) + 32'(part_qi_lo);

  always_ff @(posedge clk) begin
    prod_ii <= (32'(part_ii_hi) <<< 8) + 32'(part_ii_lo);
    prod_qq <= sp_neg_qq ? ~full_qq : full_qq;
    prod_iq <= sp_neg_iq ? ~full_iq : full_iq;
    prod_qi <= sp_neg_qi ? ~full_qi : full_qi;
    s1_update <= sp_update;
    s1_first <= sp_first;
    s1_round <= sp_round;
    s1_diag <= sp_diag;
    s1_neg_qq <= sp_neg_qq;
    s1_neg_iq <= sp_neg_iq;
    s1_neg_qi <= sp_neg_qi;
  end

  // COMPLEX COMBINE
  logic signed [32:0] comb_i;
  logic signed [32:0] comb_q;
  logic               s2_valid;
  logic               s2_update;
  logic               s2_first;
  logic               s2_round;
  logic               s2_diag;

  always_ff @(posedge clk) begin
    comb_i <= 33'(prod_ii) + 33'(prod_qq) + 33'(s1_neg_qq);
    comb_q <= 33'(prod_iq) + 33'(prod_qi) + 33'(s1_neg_iq | s1_neg_qi);
    s2_update <= s1_update;
    s2_first <= s1_first;
    s2_round <= s1_round;
    s2_diag <= s1_diag;
  end

  // ACCUMULATE OR SCALE
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [27:0] base_i;
  logic signed [27:0] base_q;
  logic               s3_valid;             // update entries only from here on
  logic               s3_first;
  logic               s3_diag;

  tdfe_rls_scale u_scale_i (
    .value    (comb_i),
    .distance (scale_distance),
    .left     (scale_left),
    .result   (scaled_i)
  );

  tdfe_rls_scale u_scale_q (
    .value    (comb_q),
    .distance (scale_distance),
    .left     (scale_left),
    .result   (scaled_q)
  );

  assign base_i = s2_first ? {21'd0, s2_round, 6'd0} : acc_i;
  assign base_q = s2_first ? {21'd0, s2_round, 6'd0} : acc_q;

  always_ff @(posedge clk) begin
    if (!s2_valid) begin
      acc_i <= acc_i;
      acc_q <= acc_q;
    end else if (s2_update) begin
      acc_i <= 28'(scaled_i);
      acc_q <= 28'(scaled_q);
    end else begin
      acc_i <= base_i + comb_i[27:0];
      acc_q <= base_q + comb_q[27:0];
    end
    s3_first <= s2_first;
    s3_diag <= s2_diag;
  end

  // DIVIDE BY LAMBDA
  // q2 = q + rshr(q, m) is formed as (2q + (q >>> (m-1)) + 1) >>> 1 in one adder.
  logic signed [22:0] q_i;
  logic signed [22:0] q_q;
  logic signed [24:0] twice_i;
  logic signed [24:0] twice_q;
  logic signed [23:0] q2_i;
  logic signed [23:0] q2_q;
  logic               s4_valid;
  logic               s4_first;
  logic               s4_diag;

  assign q_i = 23'($signed(p_old[31:16])) - 23'($signed(acc_i[21:0]));
  assign q_q = 23'($signed(p_old[15:0])) - 23'($signed(acc_q[21:0]));
  assign twice_i = (25'(q_i) <<< 1) + 25'(q_i >>> lambda_shift) + 25'sd1;
  assign twice_q = (25'(q_q) <<< 1) + 25'(q_q >>> lambda_shift) + 25'sd1;

  always_ff @(posedge clk) begin
    q2_i <= twice_i[24:1];
    q2_q <= twice_q[24:1];
    s4_first <= s3_first;
    s4_diag <= s3_diag;
  end

  // PENDING NORMALIZATION AND SATURATION
  logic signed [24:0] norm_i;
  logic signed [24:0] norm_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;

  always_comb begin
    case (pending)
      2'sd1: begin
        norm_i = (25'(q2_i) + 25'sd1) >>> 1;
        norm_q = (25'(q2_q) + 25'sd1) >>> 1;
      end
      -2'sd1: begin
        norm_i = 25'(q2_i) <<< 1;
        norm_q = 25'(q2_q) <<< 1;
      end
      default: begin
        norm_i = 25'(q2_i);
        norm_q = 25'(q2_q);
      end
    endcase
  end

  assign new_i = norm_i > 25'sd32767 ? 16'sh7FFF : (norm_i < -25'sd32768 ? -16'sh8000 : norm_i[15:0]);
  assign new_q = s4_diag ? 16'sd0 : (norm_q > 25'sd32767 ? 16'sh7FFF : (norm_q < -25'sd32768 ? -16'sh8000 : norm_q[15:0]));
  assign p_new = {new_i, new_q};

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      sp_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid;
      sp_valid <= s0_valid;
      s1_valid <= sp_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & s2_update;
      s4_valid <= s3_valid;
    end
  end

  assign p_valid = s4_valid;
  assign p_first = s4_first;

endmodule
