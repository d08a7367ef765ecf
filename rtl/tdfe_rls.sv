// RLS channel tracker: MAC lanes, P store sequencing, exponents, regressors and phase-A cancellation.
module tdfe_rls #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_ctl,
  input  logic         rst_dp,
  input  logic [3:0]   blk_forget,
  input  logic [7:0]   blk_pinit,
  input  logic         pass_init,
  input  logic [63:0]  tap_enable,
  output logic         init_done,
  output logic         busy,
  input  logic         x_we,
  input  logic [1:0]   x_chan,
  input  logic [3:0]   x_idx,
  input  logic [15:0]  x_val,
  input  logic [15:0]  main_idx,
  input  logic         z_start,
  input  logic [31:0]  y0,
  input  logic [31:0]  y1,
  input  logic [31:0]  y2,
  input  logic [31:0]  y3,
  output logic         z_valid,
  output logic [1:0]   z_chan,
  output logic [31:0]  z_val,
  output logic [31:0]  hm_val,
  output logic         z_done,
  input  logic         x_main_we,
  input  logic [15:0]  x_main,
  input  logic         upd_start,
  output logic         upd_done,
  input  logic [1:0]   h_rd_chan,
  input  logic [3:0]   h_rd_idx,
  output logic [31:0]  h_rd_val,
  output logic         p0_rd_en,
  output logic [8:0]   p0_rd_addr,
  input  logic [31:0]  p0_rd_data,
  output logic         p0_wr_en,
  output logic [8:0]   p0_wr_addr,
  output logic [31:0]  p0_wr_data,
  output logic         p1_rd_en,
  output logic [8:0]   p1_rd_addr,
  input  logic [31:0]  p1_rd_data,
  output logic         p1_wr_en,
  output logic [8:0]   p1_wr_addr,
  output logic [31:0]  p1_wr_data
);

  // SCHEDULE
  localparam int SWEEP_LANES = LANES >= 2 ? 2 : 1;
  localparam int PX_CYCLES = 256 / SWEEP_LANES;
  localparam int UPD_OPS = 136 / SWEEP_LANES;
  localparam int UPD_FIRST = PX_CYCLES + 16;
  localparam int CHAN_CYCLES = UPD_FIRST + UPD_OPS + 5;
  localparam int LAST_CYCLE = CHAN_CYCLES + 6;
  localparam int SLOTS = (16 + LANES - 1) / LANES;
  localparam int E_START = 4;

  // P STORE LAYOUT
  // Each channel's upper triangle is split 68/68 so that every row together with
  // its column has eight entries in each memory. Entries with i + j even go to u_p0,
  // as do (0,1), (2,3), (4,5), (6,7) and the diagonal from 8 up.
  function automatic int entry_bank(input int row, input int col);
    if (row == col) begin
      return row < 8 ? 1 : 0;
    end
    if ((row + col) % 2 == 0) begin
      return 0;
    end
    if (row % 2 == 0 && col == row + 1 && col < 8) begin
      return 0;
    end
    return 1;
  endfunction

  // {row, col} of word idx of each memory, row-major
  function automatic logic [2*128*8-1:0] entry_table();
    logic [2*128*8-1:0] table_bits;
    int                count [2];
    int                bank;
    table_bits = '0;
    count[0] = 0;
    count[1] = 0;
    for (int row = 0; row < 16; row++) begin
      for (int col = row; col < 16; col++) begin
        bank = entry_bank(row, col);
        table_bits[(bank*128 + count[bank])*8 +: 8] = {4'(row), 4'(col)};
        count[bank]++;
      end
    end
    return table_bits;
  endfunction

  // {partner, idx} of the k-th entry of row r in memory b, for the P x sweep
  function automatic logic [16*2*8*11-1:0] row_table();
    logic [16*2*8*11-1:0] table_bits;
    logic [16*16*7-1:0]   index;
    int                   count [2];
    int                   fill [2];
    int                   bank;
    int                   low;
    int                   high;
    table_bits = '0;
    count[0] = 0;
    count[1] = 0;
    index = '0;
    for (int row = 0; row < 16; row++) begin
      for (int col = row; col < 16; col++) begin
        bank = entry_bank(row, col);
        index[(row*16 + col)*7 +: 7] = 7'(count[bank]);
        count[bank]++;
      end
    end
    for (int row = 0; row < 16; row++) begin
      fill[0] = 0;
      fill[1] = 0;
      for (int col = 0; col < 16; col++) begin
        low = row < col ? row : col;
        high = row < col ? col : row;
        bank = entry_bank(low, high);
        table_bits[((row*2 + bank)*8 + fill[bank])*11 +: 11] = {4'(col), index[(low*16 + high)*7 +: 7]};
        fill[bank]++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [2*128*8-1:0] ENTRIES = entry_table();
  localparam logic [16*2*8*11-1:0] ROWS = row_table();

  // CONFIGURATION
  // The block values hold for the whole block, and the initial exponent is used
  // directly because this clock may stop between passes. The forgetting factor is
  // registered, since it is first used after the P initialization.
  logic [3:0]        forget_clamp;
  logic [3:0]        forget;
  logic [3:0]        lambda_shift;
  logic signed [6:0] exp_init;
  logic signed [7:0] pinit;

  assign pinit = blk_pinit;

  always_comb begin
    if (blk_forget < 4'd2) begin
      forget_clamp = 4'd2;
    end else if (blk_forget > 4'd10) begin
      forget_clamp = 4'd10;
    end else begin
      forget_clamp = blk_forget;
    end
    if (pinit < -8'sd24) begin
      exp_init = -7'sd24;
    end else if (pinit > 8'sd15) begin
      exp_init = 7'sd15;
    end else begin
      exp_init = 7'(pinit);
    end
  end

  always_ff @(posedge clk) begin
    forget <= forget_clamp;
    lambda_shift <= forget_clamp - 4'd1;
  end

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    INIT,
    CANCEL,
    UPDATE
  } state_t;

  state_t     state;
  logic [8:0] cnt;
  logic [1:0] chan;
  logic [4:0] slot;
  logic [6:0] init_idx;
  logic       last_init;
  logic       last_update;
  logic       chan_end;
  logic       cancel_end;

  assign last_init = chan == 2'd3 && init_idx == 7'd67;
  assign chan_end = cnt == 9'(CHAN_CYCLES - 1) && chan != 2'd3;
  assign last_update = cnt == 9'(LAST_CYCLE - 1) && chan == 2'd3;
  assign cancel_end = cnt == 9'(4*SLOTS + 10);

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      state <= IDLE;
      cnt <= '0;
      chan <= '0;
      slot <= '0;
      init_idx <= '0;
    end else begin
      case (state)
        IDLE: begin
          cnt <= '0;
          chan <= '0;
          slot <= '0;
          init_idx <= '0;
          if (pass_init) begin
            state <= INIT;
          end else if (z_start) begin
            state <= CANCEL;
          end else if (upd_start) begin
            state <= UPDATE;
          end
        end
        INIT: begin
          if (init_idx == 7'd67) begin
            init_idx <= '0;
            chan <= chan + 2'd1;
          end else begin
            init_idx <= init_idx + 7'd1;
          end
          if (last_init) begin
            state <= IDLE;
          end
        end
        CANCEL: begin
          cnt <= cnt + 9'd1;
          if (slot == 5'(SLOTS - 1)) begin
            slot <= '0;
            chan <= chan + 2'd1;
          end else begin
            slot <= slot + 5'd1;
          end
          if (cancel_end) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          if (chan_end) begin
            cnt <= '0;
            chan <= chan + 2'd1;
          end else begin
            cnt <= cnt + 9'd1;
          end
          if (last_update) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      init_done <= 1'b0;
      z_done <= 1'b0;
    end else begin
      init_done <= state == INIT && last_init;
      z_done <= state == CANCEL && cancel_end;
    end
  end

  // REGRESSORS
  logic [15:0] x [4][16];
  logic [15:0] x_sel [16];
  logic [15:0] x_main_q;
  logic [3:0]  jm [4];

  for (genvar c = 0; c < 4; c++) begin : g_main
    assign jm[c] = main_idx[c*4 +: 4];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 16; j++) begin
        if (rst_dp) begin
          x[c][j] <= '0;
        end else if (x_main_we && jm[c] == 4'(j)) begin
          x[c][j] <= x_main;
        end else if (x_we && x_chan == 2'(c) && x_idx == 4'(j)) begin
          x[c][j] <= x_val;
        end
      end
    end
    if (rst_dp) begin
      x_main_q <= '0;
    end else if (x_main_we) begin
      x_main_q <= x_main;
    end
  end

  // SAMPLES
  logic [31:0] y_q [4];

  always_ff @(posedge clk) begin
    if (z_start && state == IDLE) begin
      y_q[0] <= y0;
      y_q[1] <= y1;
      y_q[2] <= y2;
      y_q[3] <= y3;
    end
  end

  // LANE COMMANDS
  // A command is decoded at cnt, its P read issues at the next edge, and the lane
  // takes its operands three cycles after decoding, when the read data is registered.
  typedef struct packed {
    logic       valid;
    logic       update;
    logic       cancel;
    logic [1:0] form;
    logic       first;
    logic       last;
    logic       sweep_end;
    logic       diag;
    logic       zero;
    logic       bank;
    logic [8:0] addr;
    logic [3:0] a_idx;
    logic [3:0] b_idx;
  } cmd_t;

  cmd_t       cmd [LANES];
  cmd_t       cmd_d1 [LANES];
  cmd_t       cmd_d2 [LANES];
  cmd_t       cmd_d3 [LANES];
  logic [1:0] chan_d1;
  logic [1:0] chan_d2;
  logic [1:0] chan_d3;
  logic       z_event;
  logic [8:0] chan_base;
  logic [7:0] upd_op;

  assign chan_base = 9'(chan) * 9'd68;
  assign upd_op = 8'(cnt - 9'(UPD_FIRST));

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    logic [3:0]  row;
    logic [3:0]  group;
    logic [3:0]  sweep_slot;
    logic        px_bank;
    logic [10:0] row_entry;
    logic        upd_bank;
    logic [6:0]  upd_idx;
    logic [7:0]  upd_entry;
    logic [4:0]  tap;

    assign sweep_slot = cnt[3:0];
    assign group = SWEEP_LANES == 2 ? {1'b0, cnt[6:4]} : cnt[7:4];
    assign row = SWEEP_LANES == 2 ? {group[2:0], 1'(l)} : group;
    assign px_bank = sweep_slot[3] ^ (l == 1);
    assign row_entry = ROWS[((32'(row)*2 + 32'(px_bank))*8 + 32'(sweep_slot[2:0]))*11 +: 11];
    assign upd_bank = SWEEP_LANES == 2 ? 1'(l) : upd_op[0];
    assign upd_idx = SWEEP_LANES == 2 ? upd_op[6:0] : upd_op[7:1];
    assign upd_entry = ENTRIES[{upd_bank, upd_idx}*8 +: 8];
    assign tap = 5'(slot) * 5'(LANES) + 5'(l);

    always_comb begin
      cmd[l] = '0;
      if (state == UPDATE && l < SWEEP_LANES && cnt < 9'(PX_CYCLES)) begin
        cmd[l].valid = 1'b1;
        cmd[l].form = row_entry[10:7] < row ? 2'd1 : 2'd0;
        cmd[l].first = sweep_slot == 4'd0;
        cmd[l].last = sweep_slot == 4'd15;
        cmd[l].sweep_end = sweep_slot == 4'd15 && cnt == 9'(PX_CYCLES - 1);
        cmd[l].bank = px_bank;
        cmd[l].addr = chan_base + 9'(row_entry[6:0]);
        cmd[l].a_idx = row;
        cmd[l].b_idx = row_entry[10:7];
      end else if (state == UPDATE && l < SWEEP_LANES && cnt >= 9'(UPD_FIRST) && cnt < 9'(UPD_FIRST + UPD_OPS)) begin
        cmd[l].valid = 1'b1;
        cmd[l].update = 1'b1;
        cmd[l].form = 2'd2;
        cmd[l].first = cnt == 9'(UPD_FIRST);
        cmd[l].diag = upd_entry[7:4] == upd_entry[3:0];
        cmd[l].bank = upd_bank;
        cmd[l].addr = chan_base + 9'(upd_idx);
        cmd[l].a_idx = upd_entry[7:4];
        cmd[l].b_idx = upd_entry[3:0];
      end else if (state == CANCEL && cnt < 9'(4*SLOTS) && tap < 5'd16) begin
        cmd[l].valid = 1'b1;
        cmd[l].cancel = 1'b1;
        cmd[l].form = 2'd1;
        cmd[l].first = slot == 5'd0;
        cmd[l].zero = tap[3:0] == jm[chan];
        cmd[l].a_idx = tap[3:0];
        cmd[l].b_idx = tap[3:0];
      end
    end
  end

  assign z_event = state == CANCEL && cnt < 9'(4*SLOTS) && slot == 5'(SLOTS - 1);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_ctl) begin
        cmd_d1[l] <= '0;
        cmd_d2[l] <= '0;
        cmd_d3[l] <= '0;
      end else begin
        cmd_d1[l] <= cmd[l];
        cmd_d2[l] <= cmd_d1[l];
        cmd_d3[l] <= cmd_d2[l];
      end
    end
    chan_d1 <= chan;
    chan_d2 <= chan_d1;
    chan_d3 <= chan_d2;
  end

  assign x_sel = x[chan_d2];

  // CHANNEL SELECT
  // The tap ports are registered and take their channel and indices a cycle
  // ahead. While idle the tap port of lane 0 serves h_rd.
  logic [1:0]  chan_sel;
  logic [3:0]  main_tap;

  assign chan_sel = state == IDLE ? h_rd_chan : chan_d2;

  always_ff @(posedge clk) begin
    main_tap <= jm[chan_d1];
  end

  // LANES
  logic [LANES*4-1:0]  lane_tap;
  logic [LANES*32-1:0] lane_h;
  logic [LANES*4-1:0]  lane_k_row;
  logic [LANES*32-1:0] lane_k;
  logic [LANES*4-1:0]  lane_pi_col;
  logic [LANES*32-1:0] lane_pi;
  logic [LANES*28-1:0] lane_acc_i;
  logic [LANES*28-1:0] lane_acc_q;
  logic [LANES-1:0]    lane_p_valid;
  logic [LANES*32-1:0] lane_p_new;
  logic [LANES-1:0]    lane_p_first;
  logic [5:0]          scale_distance;
  logic                scale_left;
  logic signed [1:0]   pending_hold;
  logic                old_bank [LANES];

  // Every operand source of a lane is a register, addressed a cycle ahead. The
  // regressors are never written while the lanes run, and lane 0 serves h_rd
  // whenever it has no cancellation to do.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0]        p_read;
    logic [31:0]        p_old;
    logic [15:0]        x_b;
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;

    always_ff @(posedge clk) begin
      x_b <= x_sel[cmd_d2[l].b_idx];
    end

    assign lane_tap[l*4 +: 4] = (l == 0 && !cmd_d2[l].cancel) ? h_rd_idx : cmd_d2[l].a_idx;
    assign lane_k_row[l*4 +: 4] = cmd_d2[l].a_idx;
    assign lane_pi_col[l*4 +: 4] = cmd_d2[l].b_idx;
    assign p_read = cmd_d3[l].bank ? p1_rd_data : p0_rd_data;

    always_comb begin
      if (cmd_d3[l].update) begin
        a_i = $signed(lane_k[l*32+16 +: 16]);
        a_q = $signed(lane_k[l*32 +: 16]);
        b_i = $signed(lane_pi[l*32+16 +: 16]);
        b_q = $signed(lane_pi[l*32 +: 16]);
      end else if (cmd_d3[l].cancel) begin
        a_i = $signed(lane_h[l*32+16 +: 16]);
        a_q = $signed(lane_h[l*32 +: 16]);
        b_i = cmd_d3[l].zero ? 16'sd0 : 16'($signed(x_b[15:8]));
        b_q = cmd_d3[l].zero ? 16'sd0 : 16'($signed(x_b[7:0]));
      end else begin
        a_i = $signed(p_read[31:16]);
        a_q = $signed(p_read[15:0]);
        b_i = 16'($signed(x_b[15:8]));
        b_q = 16'($signed(x_b[7:0]));
      end
    end

    assign p_old = old_bank[l] ? p1_rd_data : p0_rd_data;

    tdfe_rls_lane u_lane (
      .clk          (clk),
      .rst          (rst_ctl),
      .op_valid     (cmd_d3[l].valid),
      .op_form      (cmd_d3[l].form),
      .op_update    (cmd_d3[l].update),
      .op_first     (cmd_d3[l].first),
      .op_round     (!cmd_d3[l].update && !cmd_d3[l].cancel),
      .op_diag      (cmd_d3[l].diag),
      .a_i          (a_i),
      .a_q          (a_q),
      .b_i          (b_i),
      .b_q          (b_q),
      .scale_distance (scale_distance),
      .scale_left   (scale_left),
      .lambda_shift (lambda_shift),
      .pending      (pending_hold),
      .p_old        (p_old),
      .acc_i        (lane_acc_i[l*28 +: 28]),
      .acc_q        (lane_acc_q[l*28 +: 28]),
      .p_valid      (lane_p_valid[l]),
      .p_first      (lane_p_first[l]),
      .p_new        (lane_p_new[l*32 +: 32])
    );
  end

  // UPDATE READ AND WRITE-BACK ADDRESSES
  // The stored entry is read five cycles after its command so that it meets the
  // lane at the divide-by-lambda stage, and its address follows it to the write.
  logic       upd_valid_d [LANES][4:9];
  logic       upd_bank_d [LANES][4:9];
  logic [8:0] upd_addr_d [LANES][4:9];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_ctl) begin
        for (int s = 4; s <= 9; s++) begin
          upd_valid_d[l][s] <= 1'b0;
        end
      end else begin
        upd_valid_d[l][4] <= cmd_d3[l].valid & cmd_d3[l].update;
        for (int s = 5; s <= 9; s++) begin
          upd_valid_d[l][s] <= upd_valid_d[l][s-1];
        end
      end
      upd_bank_d[l][4] <= cmd_d3[l].bank;
      upd_addr_d[l][4] <= cmd_d3[l].addr;
      for (int s = 5; s <= 9; s++) begin
        upd_bank_d[l][s] <= upd_bank_d[l][s-1];
        upd_addr_d[l][s] <= upd_addr_d[l][s-1];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_old_bank
    assign old_bank[l] = upd_bank_d[l][8];
  end

  // P READ PORTS
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      p0_rd_en <= 1'b0;
      p1_rd_en <= 1'b0;
    end else begin
      p0_rd_en <= 1'b0;
      p1_rd_en <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (cmd[l].valid && !cmd[l].update && !cmd[l].cancel) begin
          if (cmd[l].bank) begin
            p1_rd_en <= 1'b1;
          end else begin
            p0_rd_en <= 1'b1;
          end
        end
        if (upd_valid_d[l][5]) begin
          if (upd_bank_d[l][5]) begin
            p1_rd_en <= 1'b1;
          end else begin
            p0_rd_en <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (cmd[l].valid && !cmd[l].update && !cmd[l].cancel) begin
        if (cmd[l].bank) begin
          p1_rd_addr <= cmd[l].addr;
        end else begin
          p0_rd_addr <= cmd[l].addr;
        end
      end
      if (upd_valid_d[l][5]) begin
        if (upd_bank_d[l][5]) begin
          p1_rd_addr <= upd_addr_d[l][5];
        end else begin
          p0_rd_addr <= upd_addr_d[l][5];
        end
      end
    end
  end

  // P WRITE PORTS
  // Pass start writes 2^14 on the enabled diagonal and 0 elsewhere.
  logic [8:0] init_addr;
  logic [7:0] init_entry [2];
  logic       init_one [2];

  assign init_addr = chan_base + 9'(init_idx);

  for (genvar b = 0; b < 2; b++) begin : g_init
    assign init_entry[b] = ENTRIES[{1'(b), init_idx}*8 +: 8];
    assign init_one[b] = init_entry[b][7:4] == init_entry[b][3:0] && tap_enable[{chan, init_entry[b][7:4]}];
  end

  logic       init_write;
  logic [8:0] init_write_addr;
  logic       init_write_one [2];

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      init_write <= 1'b0;
    end else begin
      init_write <= state == INIT;
    end
    init_write_addr <= init_addr;
    init_write_one[0] <= init_one[0];
    init_write_one[1] <= init_one[1];
  end

  // The lanes' new entries drive the macros' write ports without a register, so that the
  // recursion meets its 24 cycles. Only the normalization, the saturation and the INIT select lie
  // between the q2 register and the pins. With two sweep lanes lane b writes only memory b, and a
  // single sweep lane writes both.
  logic        upd_write [2];
  logic        wr_en [2];
  logic [8:0]  wr_addr [2];
  logic [31:0] wr_data [2];
  logic [31:0] upd_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_write
    localparam int WRITER = SWEEP_LANES == 2 ? b : 0;

    assign upd_write[b] = lane_p_valid[WRITER] && upd_valid_d[WRITER][9] && upd_bank_d[WRITER][9] == 1'(b);
    assign upd_data[b] = lane_p_new[WRITER*32 +: 32];
    assign wr_en[b] = init_write || upd_write[b];
    assign wr_addr[b] = init_write ? init_write_addr : upd_addr_d[WRITER][9];
    assign wr_data[b] = init_write ? {1'b0, init_write_one[b], 30'd0} : upd_data[b];
  end

  assign p0_wr_en = wr_en[0];
  assign p0_wr_addr = wr_addr[0];
  assign p0_wr_data = wr_data[0];
  assign p1_wr_en = wr_en[1];
  assign p1_wr_addr = wr_addr[1];
  assign p1_wr_data = wr_data[1];

  // MAGNITUDE FLAGS OF THE NEW ENTRIES
  // The flags take each entry at the edge at which its macro writes it. The exponent reads them
  // two cycles after the channel's last write, well before the next channel's first write clears them.
  logic       wr_first;
  logic [2:0] part_flags [2];
  logic       flag_big;
  logic       flag_mid;
  logic       flag_nonzero;

  always_comb begin
    wr_first = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_p_valid[l] && upd_valid_d[l][9] && lane_p_first[l]) begin
        wr_first = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_flags
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    logic               big;
    logic               mid;
    logic               nonzero;

    assign part_i = $signed(upd_data[b][31:16]);
    assign part_q = $signed(upd_data[b][15:0]);
    assign big = part_i >= 16'sd16384 || part_i <= -16'sd16384 || part_q >= 16'sd16384 || part_q <= -16'sd16384;
    assign mid = part_i >= 16'sd8192 || part_i <= -16'sd8192 || part_q >= 16'sd8192 || part_q <= -16'sd8192;
    assign nonzero = part_i != 16'sd0 || part_q != 16'sd0;
    assign part_flags[b] = upd_write[b] ? {big, mid, nonzero} : 3'b000;
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      flag_big <= 1'b0;
      flag_mid <= 1'b0;
      flag_nonzero <= 1'b0;
    end else if (wr_first) begin
      {flag_big, flag_mid, flag_nonzero} <= part_flags[0] | part_flags[1];
    end else begin
      {flag_big, flag_mid, flag_nonzero} <= {flag_big, flag_mid, flag_nonzero} | part_flags[0] | part_flags[1];
    end
  end

  // ROW AND CHANNEL EVENTS AFTER THE LANES
  logic [LANES-1:0]   row_done_d [4:8];
  logic [LANES*4-1:0] row_index_d [4:8];
  logic               sweep_end_d [4:8];
  logic               z_event_d [1:9];
  logic [1:0]         z_chan_d [1:9];
  logic               end_event_d [1:11];
  logic [1:0]         end_chan_d [1:11];
  logic               end_event;

  assign end_event = state == UPDATE && cnt == 9'(UPD_FIRST + UPD_OPS - 1);

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      for (int s = 4; s <= 8; s++) begin
        row_done_d[s] <= '0;
        sweep_end_d[s] <= 1'b0;
      end
      for (int s = 1; s <= 9; s++) begin
        z_event_d[s] <= 1'b0;
      end
      for (int s = 1; s <= 11; s++) begin
        end_event_d[s] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        row_done_d[4][l] <= cmd_d3[l].valid && cmd_d3[l].last;
      end
      sweep_end_d[4] <= cmd_d3[0].sweep_end;
      for (int s = 5; s <= 8; s++) begin
        row_done_d[s] <= row_done_d[s-1];
        sweep_end_d[s] <= sweep_end_d[s-1];
      end
      z_event_d[1] <= z_event;
      for (int s = 2; s <= 9; s++) begin
        z_event_d[s] <= z_event_d[s-1];
      end
      end_event_d[1] <= end_event;
      for (int s = 2; s <= 11; s++) begin
        end_event_d[s] <= end_event_d[s-1];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      row_index_d[4][l*4 +: 4] <= cmd_d3[l].a_idx;
    end
    for (int s = 5; s <= 8; s++) begin
      row_index_d[s] <= row_index_d[s-1];
    end
    z_chan_d[1] <= chan;
    end_chan_d[1] <= chan;
    for (int s = 2; s <= 9; s++) begin
      z_chan_d[s] <= z_chan_d[s-1];
    end
    for (int s = 2; s <= 11; s++) begin
      end_chan_d[s] <= end_chan_d[s-1];
    end
  end

  // CANCELLED SAMPLES
  // The lane sums are copied, then added, and z = y - rshr(sum, 6) is formed in
  // the third cycle, with the rounding bit as the subtraction's carry.
  logic signed [27:0] z_part_i [LANES];
  logic signed [27:0] z_part_q [LANES];
  logic [31:0]        z_part_y;
  logic [1:0]         z_part_chan;
  logic               z_part_valid;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic signed [29:0] z_sum_i;
  logic signed [29:0] z_sum_q;
  logic [31:0]        z_y;
  logic [1:0]         z_sum_chan;
  logic               z_sum_valid;
  logic signed [23:0] cancel_floor_i;
  logic signed [23:0] cancel_floor_q;
  logic signed [24:0] z_full_i;
  logic signed [24:0] z_full_q;
  logic [31:0]        z_save [4];
  logic [31:0]        hm_buf [4];
  logic [31:0]        main_h;

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      z_part_valid <= 1'b0;
    end else begin
      z_part_valid <= z_event_d[8];
    end
    if (z_event_d[8]) begin
      for (int l = 0; l < LANES; l++) begin
        z_part_i[l] <= lane_acc_i[l*28 +: 28];
        z_part_q[l] <= lane_acc_q[l*28 +: 28];
      end
      z_part_y <= y_q[z_chan_d[8]];
      z_part_chan <= z_chan_d[8];
    end
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i + 30'(z_part_i[l]);
      sum_q = sum_q + 30'(z_part_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      z_sum_valid <= 1'b0;
    end else begin
      z_sum_valid <= z_part_valid;
    end
    if (z_part_valid) begin
      z_sum_i <= sum_i;
      z_sum_q <= sum_q;
      z_y <= z_part_y;
      z_sum_chan <= z_part_chan;
    end
  end

  assign cancel_floor_i = 24'(z_sum_i >>> 6);
  assign cancel_floor_q = 24'(z_sum_q >>> 6);
  assign z_full_i = 25'($signed(z_y[31:16])) + ~25'(cancel_floor_i) + 25'(!z_sum_i[5]);
  assign z_full_q = 25'($signed(z_y[15:0])) + ~25'(cancel_floor_q) + 25'(!z_sum_q[5]);

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= z_sum_valid;
    end
    if (z_sum_valid) begin
      z_val[31:16] <= z_full_i > 25'sd32767 ? 16'h7FFF : (z_full_i < -25'sd32768 ? 16'h8000 : z_full_i[15:0]);
      z_val[15:0] <= z_full_q > 25'sd32767 ? 16'h7FFF : (z_full_q < -25'sd32768 ? 16'h8000 : z_full_q[15:0]);
      z_chan <= z_sum_chan;
      hm_val <= hm_buf[z_sum_chan];
    end
  end

  // z of each channel for its error
  logic [31:0] z_cur;

  always_ff @(posedge clk) begin
    if (z_valid) begin
      z_save[z_chan] <= z_val;
    end
    z_cur <= z_save[chan_d3];
  end

  // main tap of each channel
  always_ff @(posedge clk) begin
    if (state == CANCEL && cmd_d3[0].valid && cmd_d3[0].first) begin
      hm_buf[chan_d3] <= main_h;
    end
  end

  // EXPONENTS
  logic signed [6:0] exponent [4];
  logic signed [1:0] pending [4];
  logic [1:0]        end_chan;
  logic signed [6:0] exp_next;
  logic signed [1:0] pend_next;
  logic signed [7:0] exp_sum;
  logic              any_big;
  logic              any_mid;
  logic              any_nonzero;

  assign end_chan = end_chan_d[11];
  assign any_big = flag_big;
  assign any_mid = flag_mid;
  assign any_nonzero = flag_nonzero;
  assign exp_next = exponent[end_chan] + 7'(pending[end_chan]);

  always_comb begin
    if (any_big) begin
      pend_next = 2'sd1;
    end else if (!any_mid && any_nonzero) begin
      pend_next = -2'sd1;
    end else begin
      pend_next = 2'sd0;
    end
    exp_sum = 8'(exp_next) + 8'(pend_next);
    if (exp_sum > 8'sd63 || exp_sum < -8'sd64) begin
      pend_next = 2'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_dp) begin
        exponent[c] <= '0;
        pending[c] <= '0;
      end else if (state == INIT && init_idx == 7'd0 && chan == 2'd0) begin
        exponent[c] <= exp_init;
        pending[c] <= '0;
      end else if (end_event_d[11] && end_chan == 2'(c)) begin
        exponent[c] <= exp_next;
        pending[c] <= pend_next;
      end
    end
  end

  // exponent of the channel being updated, for the gain unit
  logic signed [6:0] exp_upd;

  always_ff @(posedge clk) begin
    if (state == UPDATE && cnt == 9'(UPD_FIRST)) begin
      pending_hold <= pending[chan];
    end
    exp_upd <= exponent[chan];
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      upd_done <= 1'b0;
    end else begin
      upd_done <= end_event_d[11] && end_chan == 2'd3;
    end
  end

  // GAIN UNIT
  // Rows complete only on the two sweep lanes. The regressor entry of each
  // completing row is read one cycle ahead, and the error starts at E_START.
  logic [1:0]  sweep_row_done;
  logic [7:0]  sweep_row_index;
  logic [7:0]  sweep_row_ahead;
  logic [55:0] sweep_acc_i;
  logic [55:0] sweep_acc_q;
  logic [31:0] row_x;
  logic        e_start;

  if (LANES == 1) begin : g_one_sweep_lane
    assign sweep_row_done = {1'b0, row_done_d[8][0]};
    assign sweep_row_index = {4'd0, row_index_d[8][3:0]};
    assign sweep_row_ahead = {4'd0, row_index_d[7][3:0]};
    assign sweep_acc_i = {28'd0, lane_acc_i[27:0]};
    assign sweep_acc_q = {28'd0, lane_acc_q[27:0]};
  end else begin : g_two_sweep_lanes
    assign sweep_row_done = row_done_d[8][1:0];
    assign sweep_row_index = row_index_d[8][7:0];
    assign sweep_row_ahead = row_index_d[7][7:0];
    assign sweep_acc_i = lane_acc_i[55:0];
    assign sweep_acc_q = lane_acc_q[55:0];
  end

  always_ff @(posedge clk) begin
    row_x[15:0] <= x_sel[sweep_row_ahead[3:0]];
    row_x[31:16] <= x_sel[sweep_row_ahead[7:4]];
    if (rst_ctl) begin
      e_start <= 1'b0;
    end else begin
      e_start <= state == UPDATE && cnt == 9'(E_START - 1);
    end
  end

  tdfe_gain_unit #(
    .LANES (LANES)
  ) u_gain (
    .clk           (clk),
    .rst           (rst_ctl),
    .rst_dp        (rst_dp),
    .tap_clear     (state == INIT && init_idx == 7'd0 && chan == 2'd0),
    .chan          (chan_sel),
    .upd_chan      (chan),
    .lane_tap      (lane_tap),
    .lane_h        (lane_h),
    .main_tap      (main_tap),
    .main_h        (main_h),
    .row_x         (row_x),
    .e_start       (e_start),
    .z_in          (z_cur),
    .x_main        (x_main_q),
    .g_clear       (state == UPDATE && cnt == 9'd0),
    .row_done      (sweep_row_done),
    .row_index     (sweep_row_index),
    .row_acc_i     (sweep_acc_i),
    .row_acc_q     (sweep_acc_q),
    .sweep_done    (sweep_end_d[8]),
    .exponent      (exp_upd),
    .forget        (forget),
    .lane_k_row    (lane_k_row),
    .lane_k        (lane_k),
    .lane_pi_col   (lane_pi_col),
    .lane_pi       (lane_pi),
    .lane_distance (scale_distance),
    .lane_left     (scale_left)
  );

  assign h_rd_val = lane_h[31:0];

endmodule
