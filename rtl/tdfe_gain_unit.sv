// RLS gain unit: gamma, reciprocal, gains, a-priori error and the tap registers.
module tdfe_gain_unit #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_dp,
  input  logic                    tap_clear,
  input  logic [1:0]              chan,          // channel of the tap ports, a cycle ahead
  input  logic [1:0]              upd_chan,      // channel whose taps are updated
  input  logic [LANES*4-1:0]      lane_tap,      // a cycle ahead
  output logic [LANES*32-1:0]     lane_h,
  input  logic [3:0]              main_tap,      // a cycle ahead
  output logic [31:0]             main_h,
  input  logic [31:0]             row_x,         // x of the rows in row_index, one cycle ahead of row_done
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
  input  logic [LANES*4-1:0]      lane_k_row,    // a cycle ahead
  output logic [LANES*32-1:0]     lane_k,
  input  logic [LANES*4-1:0]      lane_pi_col,   // a cycle ahead
  output logic [LANES*32-1:0]     lane_pi,
  output logic [5:0]              lane_distance, // 20 - K, clamped to 0..55
  output logic                    lane_left      // 20 - K below 0
);

  // TAP REGISTERS
  // A tap write and the pass-start or reset clear are registered, with one
  // enable per tap, so that the 2,048 tap flops load from a short path.
  logic signed [15:0] h_i [4][16];
  logic signed [15:0] h_q [4][16];
  logic signed [15:0] cur_h_i [16];
  logic signed [15:0] cur_h_q [16];
  logic               h_load [4][16];
  logic               h_wipe;
  logic signed [22:0] h_sum_i;
  logic signed [22:0] h_sum_q;
  logic signed [15:0] h_data_i;
  logic signed [15:0] h_data_q;
  logic               tap_write;
  logic [3:0]         tap_write_idx;
  logic signed [22:0] tap_sum_i;
  logic signed [22:0] tap_sum_q;
  logic               tap_wipe;

  assign tap_wipe = rst_dp || tap_clear;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 16; j++) begin
        h_load[c][j] <= tap_wipe || (tap_write && upd_chan == 2'(c) && tap_write_idx == 4'(j));
      end
    end
    h_wipe <= tap_wipe;
    h_sum_i <= tap_sum_i;
    h_sum_q <= tap_sum_q;
  end

  always_comb begin
    h_data_i = h_sum_i > 23'sd32767 ? 16'sh7FFF : (h_sum_i < -23'sd32768 ? -16'sh8000 : h_sum_i[15:0]);
    h_data_q = h_sum_q > 23'sd32767 ? 16'sh7FFF : (h_sum_q < -23'sd32768 ? -16'sh8000 : h_sum_q[15:0]);
    if (h_wipe) begin
      h_data_i = '0;
      h_data_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 16; j++) begin
        if (h_load[c][j]) begin
          h_i[c][j] <= h_data_i;
          h_q[c][j] <= h_data_q;
        end
      end
    end
  end

  // TAP READS
  // Every tap port is registered, with its channel and index given a cycle ahead.
  // The tap update reads its old tap through the main port during its step cycle.
  logic       step_valid;
  logic [3:0] step_tap;
  logic [3:0] port_idx;

  assign cur_h_i = h_i[chan];
  assign cur_h_q = h_q[chan];
  assign port_idx = step_valid ? step_tap : main_tap;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_h[l*32 +: 32] <= {cur_h_i[lane_tap[l*4 +: 4]], cur_h_q[lane_tap[l*4 +: 4]]};
    end
    main_h <= {cur_h_i[port_idx], cur_h_q[port_idx]};
  end

  // NEW PI VALUES
  // The lanes start each row sum at 64, so pi = sat16(rshr(acc, 7)) needs no adder here.
  logic signed [15:0] pi_new_i [2];
  logic signed [15:0] pi_new_q [2];
  logic signed [7:0]  pi_x_i [2];
  logic signed [7:0]  pi_x_q [2];

  for (genvar l = 0; l < 2; l++) begin : g_pi
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic signed [20:0] round_i;
    logic signed [20:0] round_q;

    assign acc_i = row_acc_i[l*28 +: 28];
    assign acc_q = row_acc_q[l*28 +: 28];
    assign round_i = 21'(acc_i >>> 7);
    assign round_q = 21'(acc_q >>> 7);
    assign pi_new_i[l] = round_i > 21'sd32767 ? 16'sh7FFF : (round_i < -21'sd32768 ? -16'sh8000 : round_i[15:0]);
    assign pi_new_q[l] = round_q > 21'sd32767 ? 16'sh7FFF : (round_q < -21'sd32768 ? -16'sh8000 : round_q[15:0]);
    assign pi_x_i[l] = row_done[l] ? $signed(row_x[l*16+8 +: 8]) : 8'sd0;
    assign pi_x_q[l] = row_done[l] ? $signed(row_x[l*16 +: 8]) : 8'sd0;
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
      sel_a[2] = 17'(k_pair_q[tap_sel_odd]);
      sel_a[3] = 17'(k_pair_i[tap_sel_odd]);
      sel_b[0] = 17'(e_i);
      sel_b[1] = 17'(e_q);
      sel_b[2] = 17'(e_i);
      sel_b[3] = 17'(e_q);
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

  // SHIFTS OF THE GAIN PRODUCTS
  // K + 1 = E - 12 - eg scales k * conj(pi) in the lanes and K scales k * conj(e) here.
  // Both are taken as right shifts of 21 - shift, clamped, which is all a scale needs.
  logic signed [8:0] lane_amount;
  logic signed [8:0] tap_amount;
  logic [5:0]        tap_distance;
  logic              tap_left;

  assign lane_amount = 9'sd33 - 9'(exponent) + 9'(eg);
  assign tap_amount = lane_amount + 9'sd1;

  function automatic logic [5:0] clamp_distance(input logic signed [8:0] amount);
    if (amount < 9'sd0) begin
      return 6'd0;
    end else if (amount > 9'sd55) begin
      return 6'd55;
    end
    return amount[5:0];
  endfunction

  always_ff @(posedge clk) begin
    if (sweep_d[4]) begin
      lane_distance <= clamp_distance(lane_amount);
      lane_left <= lane_amount < 9'sd0;
      tap_distance <= clamp_distance(tap_amount);
      tap_left <= tap_amount < 9'sd0;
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
  logic signed [16:0] k_floor [4];
  logic signed [15:0] k_sat [4];
  logic signed [15:0] k_i [16];
  logic signed [15:0] k_q [16];

  // k = sat16(rshr(prod, 15)): the limits are decided on the floor, so the
  // rounding carry only goes into 16 bits.
  for (genvar m = 0; m < 4; m++) begin : g_gain_round
    assign k_floor[m] = prod[m][31:15];
    assign k_sat[m] = k_floor[m] >= 17'sd32767 ? 16'sh7FFF
                    : (k_floor[m] < -17'sd32768 ? -16'sh8000 : k_floor[m][15:0] + 16'(prod[m][14]));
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

  // The lane ports are registered. A gain pair formed in this cycle is passed on
  // directly, since the first update reads it in the next.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_gains
    logic [3:0] k_row;
    logic [3:0] pi_col;

    assign k_row = lane_k_row[l*4 +: 4];
    assign pi_col = lane_pi_col[l*4 +: 4];

    always_ff @(posedge clk) begin
      if (prod_kind == OP_GAIN && k_row[3:1] == prod_pair) begin
        lane_k[l*32 +: 32] <= k_row[0] ? {k_sat[2], k_sat[3]} : {k_sat[0], k_sat[1]};
      end else begin
        lane_k[l*32 +: 32] <= {k_i[k_row], k_q[k_row]};
      end
      lane_pi[l*32 +: 32] <= {pi_i[pi_col], pi_q[pi_col]};
    end
  end

  // PAIR SUMS
  // The pair sums serve the error and the tap step, whose products are ordered alike.
  // Each 33-bit sum takes two cycles: the halves first, then the carry into the upper half.
  logic [17:0]        half_low_i;
  logic [17:0]        half_low_q;
  logic [15:0]        half_high_i;
  logic [15:0]        half_high_q;
  logic signed [32:0] pair_i;
  logic signed [32:0] pair_q;
  logic [16:0]        minus_low;

  assign minus_low = ~prod[3][16:0];

  always_ff @(posedge clk) begin
    half_low_i <= 18'(prod[0][16:0]) + 18'(prod[1][16:0]);
    half_low_q <= 18'(prod[2][16:0]) + 18'(minus_low) + 18'd1;
    half_high_i <= prod[0][32:17] + prod[1][32:17];
    half_high_q <= prod[2][32:17] + ~prod[3][32:17];
    pair_i <= {half_high_i + 16'(half_low_i[17]), half_low_i[16:0]};
    pair_q <= {half_high_q + 16'(half_low_q[17]), half_low_q[16:0]};
  end

  // ERROR
  // e = sat16(z - rshr(sum, 6)) takes the rounding bit as the carry of one subtraction.
  logic               err_half_valid;
  logic               err_sum_valid;
  logic               err_valid;
  logic signed [27:0] err_i;
  logic signed [27:0] err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_half_valid <= 1'b0;
      err_sum_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      err_half_valid <= prod_kind == OP_ERROR;
      err_sum_valid <= err_half_valid;
      err_valid <= err_sum_valid;
    end
    if (err_sum_valid) begin
      err_i <= 28'($signed(z_in[31:16])) + ~28'(pair_i >>> 6) + 28'(!pair_i[5]);
      err_q <= 28'($signed(z_in[15:0])) + ~28'(pair_q >>> 6) + 28'(!pair_q[5]);
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      e_i <= err_i > 28'sd32767 ? 16'sh7FFF : (err_i < -28'sd32768 ? -16'sh8000 : err_i[15:0]);
      e_q <= err_q > 28'sd32767 ? 16'sh7FFF : (err_q < -28'sd32768 ? -16'sh8000 : err_q[15:0]);
    end
  end

  // TAP UPDATE
  logic signed [21:0] step_scaled_i;
  logic signed [21:0] step_scaled_q;
  logic signed [21:0] step_i;
  logic signed [21:0] step_q;
  logic               half_valid;
  logic [3:0]         half_tap;
  logic               write_valid;
  logic [3:0]         write_tap;

  always_ff @(posedge clk) begin
    half_tap <= prod_tap;
    step_tap <= half_tap;
    step_i <= step_scaled_i;
    step_q <= step_scaled_q;
    write_tap <= step_tap;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      step_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      half_valid <= prod_kind == OP_TAP;
      step_valid <= half_valid;
      write_valid <= step_valid;
    end
  end

  tdfe_rls_scale u_tap_scale_i (
    .value    (pair_i),
    .distance (tap_distance),
    .left     (tap_left),
    .result   (step_scaled_i)
  );

  tdfe_rls_scale u_tap_scale_q (
    .value    (pair_q),
    .distance (tap_distance),
    .left     (tap_left),
    .result   (step_scaled_q)
  );

  assign tap_write = write_valid;
  assign tap_write_idx = write_tap;
  assign tap_sum_i = 23'($signed(main_h[31:16])) + 23'(step_i);
  assign tap_sum_q = 23'($signed(main_h[15:0])) + 23'(step_q);

endmodule
