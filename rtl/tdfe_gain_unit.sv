// RLS gain unit: gamma, reciprocal, gains, a-priori error and the tap registers.
module tdfe_gain_unit #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_dp,
  input  logic                    tap_clear,
  input  logic [1:0]              chan,          // channel of the tap ports
  input  logic [1:0]              upd_chan,      // channel whose taps are updated
  input  logic [LANES*4-1:0]      lane_tap,
  output logic [LANES*32-1:0]     lane_h,
  input  logic [3:0]              main_tap,
  output logic [31:0]             main_h,
  input  logic [255:0]            regressor,     // x of chan, entry j in [16j+15:16j]
  input  logic                    e_start,
  input  logic [31:0]             z_in,
  input  logic [15:0]             x_main,
  input  logic                    g_clear,
  input  logic [1:0]              row_done,      // rows of sweep lanes 0 and 1 complete
  input  logic [7:0]              row_index,
  input  logic [55:0]             row_acc_i,
  input  logic [55:0]             row_acc_q,
  input  logic                    sweep_done,    // with the last rows of the sweep
  input  logic signed [6:0]       exponent,
  input  logic [3:0]              forget,
  input  logic [LANES*4-1:0]      lane_k_row,
  output logic [LANES*32-1:0]     lane_k,
  input  logic [LANES*4-1:0]      lane_pi_col,
  output logic [LANES*32-1:0]     lane_pi,
  output logic signed [7:0]       gain_shift     // K + 1
);

  // TAP REGISTERS
  logic signed [15:0] h_i [4][16];
  logic signed [15:0] h_q [4][16];
  logic signed [15:0] cur_h_i [16];
  logic signed [15:0] cur_h_q [16];
  logic               tap_write;
  logic [3:0]         tap_write_idx;
  logic signed [15:0] tap_new_i;
  logic signed [15:0] tap_new_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 16; j++) begin
        if (rst_dp || tap_clear) begin
          h_i[c][j] <= '0;
          h_q[c][j] <= '0;
        end else if (tap_write && upd_chan == 2'(c) && tap_write_idx == 4'(j)) begin
          h_i[c][j] <= tap_new_i;
          h_q[c][j] <= tap_new_q;
        end
      end
    end
  end

  assign cur_h_i = h_i[chan];
  assign cur_h_q = h_q[chan];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_taps
    assign lane_h[l*32 +: 32] = {cur_h_i[lane_tap[l*4 +: 4]], cur_h_q[lane_tap[l*4 +: 4]]};
  end

  // The tap update reads its old tap through the main port.
  logic [3:0] port_idx;

  assign port_idx = tap_write ? tap_write_idx : main_tap;
  assign main_h = {cur_h_i[port_idx], cur_h_q[port_idx]};

  // NEW PI VALUES
  logic signed [15:0] pi_new_i [2];
  logic signed [15:0] pi_new_q [2];
  logic signed [7:0]  pi_x_i [2];
  logic signed [7:0]  pi_x_q [2];

  for (genvar l = 0; l < 2; l++) begin : g_pi
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic signed [20:0] round_i;
    logic signed [20:0] round_q;
    logic [3:0]         row;

    assign row = row_index[l*4 +: 4];
    assign acc_i = row_acc_i[l*28 +: 28];
    assign acc_q = row_acc_q[l*28 +: 28];
    assign round_i = 21'((acc_i + 28'sd64) >>> 7);
    assign round_q = 21'((acc_q + 28'sd64) >>> 7);
    assign pi_new_i[l] = round_i > 21'sd32767 ? 16'sh7FFF : (round_i < -21'sd32768 ? -16'sh8000 : round_i[15:0]);
    assign pi_new_q[l] = round_q > 21'sd32767 ? 16'sh7FFF : (round_q < -21'sd32768 ? -16'sh8000 : round_q[15:0]);
    assign pi_x_i[l] = row_done[l] ? $signed(regressor[row*16+8 +: 8]) : 8'sd0;
    assign pi_x_q[l] = row_done[l] ? $signed(regressor[row*16 +: 8]) : 8'sd0;
  end

  // PI FILE
  logic signed [15:0] pi_i [16];
  logic signed [15:0] pi_q [16];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (row_done[l]) begin
        pi_i[row_index[l*4 +: 4]] <= pi_new_i[l];
        pi_q[row_index[l*4 +: 4]] <= pi_new_q[l];
      end
    end
  end

  // SWEEP END EVENTS
  logic [7:0] sweep_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_d <= '0;
    end else begin
      sweep_d <= {sweep_d[6:0], sweep_done};
    end
  end

  // GAIN AND TAP SEQUENCE
  // After the reciprocal, each step of three cycles forms two gains and updates
  // the two taps of the previous step.
  logic       seq_run;
  logic [4:0] seq_step;
  logic [1:0] seq_phase;
  logic [2:0] seq_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_run <= 1'b0;
      seq_step <= '0;
      seq_phase <= '0;
      seq_pair <= '0;
    end else if (sweep_d[7]) begin
      seq_run <= 1'b1;
      seq_step <= '0;
      seq_phase <= '0;
      seq_pair <= '0;
    end else if (seq_run) begin
      seq_step <= seq_step + 5'd1;
      if (seq_phase == 2'd2) begin
        seq_phase <= '0;
        seq_pair <= seq_pair + 3'd1;
      end else begin
        seq_phase <= seq_phase + 2'd1;
      end
      if (seq_step == 5'd26) begin
        seq_run <= 1'b0;
      end
    end
  end

  // MULTIPLIER OPERATIONS
  typedef enum logic [2:0] {
    OP_NONE,
    OP_ERROR,
    OP_GAMMA,
    OP_SEED,
    OP_NEWTON,
    OP_GAIN,
    OP_TAP
  } op_t;

  op_t                op_sel;
  op_t                op_kind;
  op_t                prod_kind;
  logic signed [16:0] sel_a [4];
  logic signed [16:0] sel_b [4];
  logic signed [16:0] mul_a [4];
  logic signed [16:0] mul_b [4];
  logic signed [33:0] prod [4];
  logic [3:0]         op_tap;
  logic [3:0]         prod_tap;
  logic [2:0]         op_pair;
  logic [2:0]         prod_pair;

  logic [15:0]        mant;
  logic [14:0]        seed;
  logic [14:0]        seed_held;
  logic [15:0]        recip;
  logic [15:0]        recip_q;
  logic [16:0]        two_minus;
  logic signed [15:0] k_pair_i [2];
  logic signed [15:0] k_pair_q [2];
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic [3:0]         tap_sel;
  logic               tap_sel_odd;

  assign tap_sel_odd = seq_phase == 2'd2;
  assign tap_sel = {seq_pair - 3'd1, tap_sel_odd};

  always_comb begin
    op_sel = OP_NONE;
    for (int m = 0; m < 4; m++) begin
      sel_a[m] = '0;
      sel_b[m] = '0;
    end
    if (e_start) begin
      op_sel = OP_ERROR;
      sel_a[0] = 17'($signed(main_h[31:16]));
      sel_a[1] = 17'($signed(main_h[15:0]));
      sel_a[2] = 17'($signed(main_h[31:16]));
      sel_a[3] = 17'($signed(main_h[15:0]));
      sel_b[0] = 17'($signed(x_main[15:8]));
      sel_b[1] = 17'($signed(x_main[7:0]));
      sel_b[2] = 17'($signed(x_main[7:0]));
      sel_b[3] = 17'($signed(x_main[15:8]));
    end else if (row_done != 2'b00) begin
      op_sel = OP_GAMMA;
      sel_a[0] = 17'(pi_x_i[0]);
      sel_a[1] = 17'(pi_x_q[0]);
      sel_a[2] = 17'(pi_x_i[1]);
      sel_a[3] = 17'(pi_x_q[1]);
      sel_b[0] = 17'(pi_new_i[0]);
      sel_b[1] = 17'(pi_new_q[0]);
      sel_b[2] = 17'(pi_new_i[1]);
      sel_b[3] = 17'(pi_new_q[1]);
    end else if (sweep_d[4]) begin
      op_sel = OP_SEED;
      sel_a[0] = 17'(mant);
      sel_b[0] = 17'(seed);
    end else if (sweep_d[6]) begin
      op_sel = OP_NEWTON;
      sel_a[0] = 17'(seed_held);
      sel_b[0] = 17'(two_minus);
    end else if (seq_run && seq_phase == 2'd0 && seq_step != 5'd24) begin
      op_sel = OP_GAIN;
      sel_a[0] = 17'(pi_i[{seq_pair, 1'b0}]);
      sel_a[1] = 17'(pi_q[{seq_pair, 1'b0}]);
      sel_a[2] = 17'(pi_i[{seq_pair, 1'b1}]);
      sel_a[3] = 17'(pi_q[{seq_pair, 1'b1}]);
      for (int m = 0; m < 4; m++) begin
        sel_b[m] = seq_step == 5'd0 ? 17'(recip) : 17'(recip_q);
      end
    end else if (seq_run && seq_phase != 2'd0 && seq_step > 5'd2) begin
      op_sel = OP_TAP;
      sel_a[0] = 17'(k_pair_i[tap_sel_odd]);
      sel_a[1] = 17'(k_pair_q[tap_sel_odd]);
      sel_a[2] = 17'(k_pair_i[tap_sel_odd]);
      sel_a[3] = 17'(k_pair_q[tap_sel_odd]);
      sel_b[0] = 17'(e_i);
      sel_b[1] = 17'(e_q);
      sel_b[2] = 17'(e_q);
      sel_b[3] = 17'(e_i);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      mul_a[m] <= sel_a[m];
      mul_b[m] <= sel_b[m];
    end
    op_tap <= tap_sel;
    op_pair <= seq_pair;
    prod_tap <= op_tap;
    prod_pair <= op_pair;
    for (int m = 0; m < 4; m++) begin
      prod[m] <= mul_a[m] * mul_b[m];
    end
    if (seq_run && seq_step == 5'd0) begin
      recip_q <= recip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_kind <= OP_NONE;
      prod_kind <= OP_NONE;
    end else begin
      op_kind <= op_sel;
      prod_kind <= op_kind;
    end
  end

  // G ACCUMULATION
  logic signed [28:0] g;

  always_ff @(posedge clk) begin
    if (g_clear) begin
      g <= '0;
    end else if (prod_kind == OP_GAMMA) begin
      g <= g + 29'(prod[0]) + 29'(prod[1]) + 29'(prod[2]) + 29'(prod[3]);
    end
  end

  // GAMMA
  // G24 = min(2^48 - 1, 2^24 - 2^(24-m) + scale(g, E + 5)), with g below 0 taken as 0.
  logic [26:0]        g_pos;
  logic signed [7:0]  g_amount;
  logic [75:0]        g_wide;
  logic               g_over;
  logic [50:0]        g_scaled;
  logic [24:0]        g_base;
  logic [50:0]        g_sum;
  logic [47:0]        g24;

  assign g_pos = g[28] ? 27'd0 : g[26:0];
  assign g_amount = 8'(exponent) + 8'sd6;

  always_comb begin
    g_over = 1'b0;
    if (g_amount > 8'sd49) begin
      g_wide = '0;
      g_over = g_pos != '0;
    end else if (g_amount >= 8'sd0) begin
      g_wide = 76'(g_pos) << g_amount[5:0];
    end else if (g_amount < -8'sd28) begin
      g_wide = '0;
    end else begin
      g_wide = 76'(g_pos) >> (5'(-g_amount));
    end
  end

  assign g_scaled = 51'((g_wide + 76'd1) >> 1);
  assign g_base = 25'h100_0000 - (25'd1 << (5'd24 - 5'(forget)));
  assign g_sum = g_scaled + 51'(g_base);

  always_ff @(posedge clk) begin
    if (g_over || g_wide[75:50] != '0 || g_sum[50:48] != 3'b000) begin
      g24 <= '1;
    end else begin
      g24 <= g_sum[47:0];
    end
  end

  // NORMALIZATION
  logic [5:0]         msb;
  logic signed [5:0]  eg;

  always_comb begin
    msb = 6'd23;
    for (int b = 24; b < 48; b++) begin
      if (g24[b]) begin
        msb = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    mant <= 16'(g24 >> (msb - 6'd15));
    eg <= 6'(msb) - 6'sd24;
  end

  always_ff @(posedge clk) begin
    if (sweep_d[4]) begin
      gain_shift <= 8'(exponent) - 8'sd12 - 8'(eg);
    end
  end

  // RECIPROCAL
  tdfe_reciprocal u_reciprocal (
    .clk       (clk),
    .mant      (mant),
    .seed_load (op_sel == OP_SEED),
    .product   (prod[0][30:0]),
    .seed      (seed),
    .seed_held (seed_held),
    .two_minus (two_minus),
    .recip     (recip)
  );

  // GAINS
  logic signed [16:0] k_round [4];
  logic signed [15:0] k_sat [4];
  logic signed [15:0] k_i [16];
  logic signed [15:0] k_q [16];

  for (genvar m = 0; m < 4; m++) begin : g_gain_round
    assign k_round[m] = 17'((prod[m] + 34'sd16384) >>> 15);
    assign k_sat[m] = k_round[m] > 17'sd32767 ? 16'sh7FFF : (k_round[m] < -17'sd32768 ? -16'sh8000 : k_round[m][15:0]);
  end

  always_ff @(posedge clk) begin
    if (prod_kind == OP_GAIN) begin
      k_i[{prod_pair, 1'b0}] <= k_sat[0];
      k_q[{prod_pair, 1'b0}] <= k_sat[1];
      k_i[{prod_pair, 1'b1}] <= k_sat[2];
      k_q[{prod_pair, 1'b1}] <= k_sat[3];
      k_pair_i[0] <= k_sat[0];
      k_pair_q[0] <= k_sat[1];
      k_pair_i[1] <= k_sat[2];
      k_pair_q[1] <= k_sat[3];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gains
    assign lane_k[l*32 +: 32] = {k_i[lane_k_row[l*4 +: 4]], k_q[lane_k_row[l*4 +: 4]]};
    assign lane_pi[l*32 +: 32] = {pi_i[lane_pi_col[l*4 +: 4]], pi_q[lane_pi_col[l*4 +: 4]]};
  end

  // ERROR
  logic signed [32:0] err_prod_i;
  logic signed [32:0] err_prod_q;
  logic signed [26:0] err_round_i;
  logic signed [26:0] err_round_q;
  logic signed [27:0] err_i;
  logic signed [27:0] err_q;

  assign err_prod_i = 33'(prod[0]) + 33'(prod[1]);
  assign err_prod_q = 33'(prod[2]) - 33'(prod[3]);
  assign err_round_i = 27'((err_prod_i + 33'sd32) >>> 6);
  assign err_round_q = 27'((err_prod_q + 33'sd32) >>> 6);
  assign err_i = 28'($signed(z_in[31:16])) - 28'(err_round_i);
  assign err_q = 28'($signed(z_in[15:0])) - 28'(err_round_q);

  always_ff @(posedge clk) begin
    if (prod_kind == OP_ERROR) begin
      e_i <= err_i > 28'sd32767 ? 16'sh7FFF : (err_i < -28'sd32768 ? -16'sh8000 : err_i[15:0]);
      e_q <= err_q > 28'sd32767 ? 16'sh7FFF : (err_q < -28'sd32768 ? -16'sh8000 : err_q[15:0]);
    end
  end

  // TAP UPDATE
  logic signed [32:0] step_prod_i;
  logic signed [32:0] step_prod_q;
  logic               step_valid;
  logic [3:0]         step_tap;
  logic signed [21:0] step_scaled_i;
  logic signed [21:0] step_scaled_q;
  logic signed [21:0] step_i;
  logic signed [21:0] step_q;
  logic               write_valid;
  logic [3:0]         write_tap;
  logic signed [22:0] tap_sum_i;
  logic signed [22:0] tap_sum_q;

  always_ff @(posedge clk) begin
    step_prod_i <= 33'(prod[0]) + 33'(prod[1]);
    step_prod_q <= 33'(prod[3]) - 33'(prod[2]);
    step_tap <= prod_tap;
    step_i <= step_scaled_i;
    step_q <= step_scaled_q;
    write_tap <= step_tap;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      step_valid <= prod_kind == OP_TAP;
      write_valid <= step_valid;
    end
  end

  tdfe_rls_scale u_tap_scale_i (
    .value  (step_prod_i),
    .shift  (gain_shift - 8'sd1),
    .result (step_scaled_i)
  );

  tdfe_rls_scale u_tap_scale_q (
    .value  (step_prod_q),
    .shift  (gain_shift - 8'sd1),
    .result (step_scaled_q)
  );

  assign tap_write = write_valid;
  assign tap_write_idx = write_tap;
  assign tap_sum_i = 23'($signed(main_h[31:16])) + 23'(step_i);
  assign tap_sum_q = 23'($signed(main_h[15:0])) + 23'(step_q);
  assign tap_new_i = tap_sum_i > 23'sd32767 ? 16'sh7FFF : (tap_sum_i < -23'sd32768 ? -16'sh8000 : tap_sum_i[15:0]);
  assign tap_new_q = tap_sum_q > 23'sd32767 ? 16'sh7FFF : (tap_sum_q < -23'sd32768 ? -16'sh8000 : tap_sum_q[15:0]);

endmodule
