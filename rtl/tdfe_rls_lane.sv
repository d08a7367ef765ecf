// Complex multiply-accumulate lane of the RLS tracker, with the P entry update tail.
module tdfe_rls_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               op_valid,
  input  logic [1:0]         op_form,       // 0 a*b, 1 conj(a)*b, 2 a*conj(b)
  input  logic               op_update,     // P entry update instead of accumulation
  input  logic               op_first,      // first term of a sum or first entry of a sweep
  input  logic               op_diag,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic signed [7:0]  gain_shift,    // K + 1
  input  logic [3:0]         forget,        // m, 2 to 10
  input  logic signed [1:0]  pending,       // ns of the channel being updated
  input  logic [31:0]        p_old,         // stored entry, valid one cycle after acc
  output logic signed [27:0] acc_i,
  output logic signed [27:0] acc_q,
  output logic               p_valid,
  output logic               p_first,
  output logic [31:0]        p_new
);

  // OPERAND REGISTERS
  logic signed [15:0] op_a_i;
  logic signed [15:0] op_a_q;
  logic signed [15:0] op_b_i;
  logic signed [15:0] op_b_q;
  logic               s0_valid;
  logic               s0_update;
  logic               s0_first;
  logic               s0_diag;
  logic               s0_neg_qq;
  logic               s0_neg_iq;
  logic               s0_neg_qi;

  always_ff @(posedge clk) begin
    op_a_i <= a_i;
    op_a_q <= a_q;
    op_b_i <= b_i;
    op_b_q <= b_q;
    s0_update <= op_update;
    s0_first <= op_first;
    s0_diag <= op_diag;
    s0_neg_qq <= op_form == 2'd0;
    s0_neg_qi <= op_form == 2'd1;
    s0_neg_iq <= op_form == 2'd2;
  end

  // PRODUCTS
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_qq;
  logic signed [31:0] prod_iq;
  logic signed [31:0] prod_qi;
  logic               s1_valid;
  logic               s1_update;
  logic               s1_first;
  logic               s1_diag;
  logic               s1_neg_qq;
  logic               s1_neg_iq;
  logic               s1_neg_qi;

  always_ff @(posedge clk) begin
    prod_ii <= op_a_i * op_b_i;
    prod_qq <= op_a_q * op_b_q;
    prod_iq <= op_a_i * op_b_q;
    prod_qi <= op_a_q * op_b_i;
    s1_update <= s0_update;
    s1_first <= s0_first;
    s1_diag <= s0_diag;
    s1_neg_qq <= s0_neg_qq;
    s1_neg_iq <= s0_neg_iq;
    s1_neg_qi <= s0_neg_qi;
  end

  // COMPLEX COMBINE
  logic signed [32:0] term_qq;
  logic signed [32:0] term_iq;
  logic signed [32:0] term_qi;
  logic signed [32:0] comb_i;
  logic signed [32:0] comb_q;
  logic               s2_valid;
  logic               s2_update;
  logic               s2_first;
  logic               s2_diag;

  assign term_qq = s1_neg_qq ? ~33'(prod_qq) : 33'(prod_qq);
  assign term_iq = s1_neg_iq ? ~33'(prod_iq) : 33'(prod_iq);
  assign term_qi = s1_neg_qi ? ~33'(prod_qi) : 33'(prod_qi);

  always_ff @(posedge clk) begin
    comb_i <= 33'(prod_ii) + term_qq + 33'(s1_neg_qq);
    comb_q <= term_iq + term_qi + 33'(s1_neg_iq | s1_neg_qi);
    s2_update <= s1_update;
    s2_first <= s1_first;
    s2_diag <= s1_diag;
  end

  // ACCUMULATE OR SCALE
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic               s3_valid;             // update entries only from here on
  logic               s3_first;
  logic               s3_diag;

  tdfe_rls_scale u_scale_i (
    .value  (comb_i),
    .shift  (gain_shift),
    .result (scaled_i)
  );

  tdfe_rls_scale u_scale_q (
    .value  (comb_q),
    .shift  (gain_shift),
    .result (scaled_q)
  );

  always_ff @(posedge clk) begin
    if (!s2_valid) begin
      acc_i <= acc_i;
      acc_q <= acc_q;
    end else if (s2_update) begin
      acc_i <= 28'(scaled_i);
      acc_q <= 28'(scaled_q);
    end else if (s2_first) begin
      acc_i <= comb_i[27:0];
      acc_q <= comb_q[27:0];
    end else begin
      acc_i <= acc_i + comb_i[27:0];
      acc_q <= acc_q + comb_q[27:0];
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
  assign twice_i = (25'(q_i) <<< 1) + 25'(q_i >>> (forget - 4'd1)) + 25'sd1;
  assign twice_q = (25'(q_q) <<< 1) + 25'(q_q >>> (forget - 4'd1)) + 25'sd1;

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
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & s2_update;
      s4_valid <= s3_valid;
    end
  end

  assign p_valid = s4_valid;
  assign p_first = s4_first;

endmodule
