// Tap selector: tap delay registers, delay correlator, energy profile and top-16 pick.
module tdfe_tap_select (
  input  logic         clk,
  input  logic         rst_ctl,
  input  logic         rst_dp,
  input  logic [5:0]   blk_cursor,
  input  logic [5:0]   blk_window,

  // pass control
  input  logic         pass_init,
  input  logic         pass_first,
  output logic         init_done,
  input  logic         pass_end,
  output logic         end_done,
  output logic         busy,

  // selected taps
  output logic [383:0] tap_delay,
  output logic [15:0]  main_idx,
  output logic [63:0]  tap_enable,
  input  logic [5:0]   tap_rd_idx,    // {c, j}
  output logic [8:0]   tap_rd_word,   // [5:0] delay, [8] main tap

  // correlator
  input  logic         corr_start,
  input  logic [8:0]   corr_n,
  input  logic [31:0]  y0,
  input  logic [31:0]  y1,
  input  logic [31:0]  y2,
  input  logic [31:0]  y3,
  output logic         corr_done,
  output logic         soft_req,
  output logic [8:0]   soft_addr,
  input  logic [31:0]  soft_rdata,

  // energy memory
  output logic         energy_en,
  output logic         energy_we,
  output logic [8:0]   energy_addr,
  output logic [31:0]  energy_wdata,
  input  logic [31:0]  energy_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SWEEP,
    LIST,
    CORR,
    ENERGY
  } state_t;

  state_t      state;
  logic [9:0]  step;
  logic        first_pass;

  // TAP REGISTERS
  logic [5:0]  delay_q [4][16];
  logic [3:0]  main_q [4];

  // SELECTION
  logic [1:0]  list_chan;
  logic [63:0] mask;
  logic        best_valid;
  logic [31:0] best_energy;
  logic [5:0]  best_delay;
  logic        sweep_valid0;
  logic        sweep_valid1;
  logic        sweep_valid2;
  logic [5:0]  sweep_delay0;
  logic [5:0]  sweep_delay1;
  logic [5:0]  sweep_delay2;
  logic        candidate;
  logic [5:0]  pick;
  logic        list_take;
  logic [3:0]  list_count;

  // CORRELATOR AND ENERGY DATAPATH
  logic [8:0]  corr_symbol;
  logic        soft_ok;
  logic [9:0]  corr_offset;
  logic [9:0]  soft_index;
  logic [7:0]  read_entry;
  logic [7:0]  write_entry;
  logic [7:0]  energy_entry;
  logic [9:0]  lead_step;
  logic [1:0]  factor_chan;
  logic        factor_phase;
  logic [31:0] y_sel;
  logic signed [15:0] factor_a0;
  logic signed [15:0] factor_a1;
  logic signed [8:0]  factor_b0;
  logic signed [8:0]  factor_b1;
  logic signed [24:0] product0;
  logic signed [24:0] product1;
  logic signed [25:0] product_sum;
  logic signed [25:0] product_diff;
  logic signed [11:0] term_i;
  logic signed [11:0] term_q;
  logic signed [25:0] energy_high;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [15:0] new_i;
  logic [15:0] new_q;
  logic [31:0] energy_value;

  // PASS-1 WINDOW
  logic [5:0]  window_start;

  always_comb begin
    window_start = blk_window;
    if (blk_cursor > 6'd15 && blk_cursor - 6'd15 > blk_window) begin
      window_start = blk_cursor - 6'd15;
    end
    if (window_start > blk_cursor) begin
      window_start = blk_cursor;
    end
    if (window_start > 6'd48) begin
      window_start = 6'd48;
    end
  end

  // TAP OUTPUTS
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      main_idx[4*c +: 4] = main_q[c];
      for (int j = 0; j < 16; j++) begin
        tap_delay[6*(16*c+j) +: 6] = delay_q[c][j];
        tap_enable[16*c+j]         = !first_pass || (4'(j) >= main_q[c]);
      end
    end
  end

  assign tap_rd_word = {tap_rd_idx[3:0] == main_q[tap_rd_idx[5:4]], 2'b00, delay_q[tap_rd_idx[5:4]][tap_rd_idx[3:0]]};

  // CONTROL
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      state      <= IDLE;
      step       <= 10'd0;
      list_chan   <= 2'd0;
      init_done  <= 1'b0;
      end_done   <= 1'b0;
      corr_done  <= 1'b0;
    end else begin
      init_done <= 1'b0;
      end_done  <= 1'b0;
      corr_done <= 1'b0;
      step      <= step + 10'd1;
      case (state)
        IDLE: begin
          step <= 10'd0;
          if (pass_init) begin
            state <= CLEAR;
          end else if (corr_start) begin
            state <= CORR;
          end else if (pass_end) begin
            state <= ENERGY;
          end
        end

        CLEAR: begin
          if (step == 10'd255) begin
            step     <= 10'd0;
            list_chan <= 2'd0;
            state    <= first_pass ? LIST : SWEEP;
          end
        end

        // The last read of the fifteenth sweep is compared three cycles after it is issued.
        SWEEP: begin
          if (step == 10'd962) begin
            state <= LIST;
            step  <= 10'd0;
          end
        end

        // Pass 1 lists the same window mask into every channel.
        LIST: begin
          if (step == 10'd63) begin
            step     <= 10'd0;
            list_chan <= list_chan + 2'd1;
            if (list_chan == 2'd3) begin
              state     <= IDLE;
              init_done <= 1'b1;
            end else if (!first_pass) begin
              state <= SWEEP;
            end
          end
        end

        CORR: begin
          if (step == 10'd517) begin
            state     <= IDLE;
            corr_done <= 1'b1;
          end
        end

        ENERGY: begin
          if (step == 10'd517) begin
            state    <= IDLE;
            end_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS REGISTERS
  always_ff @(posedge clk) begin
    if (rst_dp) begin
      first_pass <= 1'b1;
    end else if (pass_init && state == IDLE) begin
      first_pass <= pass_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      corr_symbol <= 9'd0;
    end else if (corr_start && state == IDLE) begin
      corr_symbol <= corr_n;
    end
  end

  // TAP DELAYS
  assign list_take = mask[step[5:0]] || step[5:0] == blk_cursor;

  always_ff @(posedge clk) begin
    if (rst_dp) begin
      for (int c = 0; c < 4; c++) begin
        main_q[c] <= 4'd0;
        for (int j = 0; j < 16; j++) begin
          delay_q[c][j] <= 6'd0;
        end
      end
    end else if (state == LIST && list_take) begin
      for (int j = 0; j < 15; j++) begin
        delay_q[list_chan][j] <= delay_q[list_chan][j+1];
      end
      delay_q[list_chan][15] <= step[5:0];
      if (step[5:0] == blk_cursor) begin
        main_q[list_chan] <= list_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      list_count <= 4'd0;
    end else if (state != LIST) begin
      list_count <= 4'd0;
    end else if (list_take) begin
      list_count <= list_count + 4'd1;
    end
  end

  // ENERGY SWEEPS
  // Each sweep takes the largest energy not yet picked. A strictly larger value is
  // needed to replace the best, so ties go to the smaller delay.
  assign candidate = sweep_valid2 && !mask[sweep_delay2] && sweep_delay2 != blk_cursor
                     && (!best_valid || energy_rdata > best_energy);
  assign pick = candidate ? sweep_delay2 : best_delay;

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      sweep_valid0 <= 1'b0;
      sweep_valid1 <= 1'b0;
      sweep_valid2 <= 1'b0;
    end else begin
      sweep_valid0 <= state == SWEEP && step < 10'd960;
      sweep_valid1 <= sweep_valid0;
      sweep_valid2 <= sweep_valid1;
    end
  end

  always_ff @(posedge clk) begin
    sweep_delay0 <= step[5:0];
    sweep_delay1 <= sweep_delay0;
    sweep_delay2 <= sweep_delay1;
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      mask        <= 64'd0;
      best_valid  <= 1'b0;
      best_energy <= 32'd0;
      best_delay  <= 6'd0;
    end else if (pass_init && pass_first && state == IDLE) begin
      mask <= 64'hffff << window_start;
    end else if (state == LIST && step == 10'd63 && (!first_pass || list_chan == 2'd3)) begin
      mask       <= 64'd0;
      best_valid <= 1'b0;
    end else if (sweep_valid2) begin
      if (sweep_delay2 == 6'd63) begin
        mask[pick] <= 1'b1;
        best_valid <= 1'b0;
      end else if (candidate) begin
        best_valid  <= 1'b1;
        best_energy <= energy_rdata;
        best_delay  <= sweep_delay2;
      end
    end
  end

  // SOFT SYMBOL FETCH
  // Delay d of symbol n reads S[n + CURSOR - d]. One read every eight cycles serves
  // the four channels of that delay.
  assign corr_offset = 10'(corr_symbol) + 10'(blk_cursor);
  assign soft_index  = corr_offset - 10'(step[8:3]);

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      soft_req  <= 1'b0;
      soft_addr <= 9'd0;
      soft_ok   <= 1'b0;
    end else begin
      soft_req <= 1'b0;
      if (state == CORR && step[2:0] == 3'd0 && step < 10'd512) begin
        soft_req  <= !soft_index[9];
        soft_addr <= soft_index[8:0];
        soft_ok   <= !soft_index[9];
      end
    end
  end

  // MULTIPLIER OPERANDS
  // Correlating, the pair gives yI sI + yQ sQ, then yQ sI - yI sQ. For the energy
  // each square is split as C (256 C[15:8] + C[7:0]), the high bytes first.
  // The correlator operands are registered a cycle ahead of their multiply, so the
  // select decodes the following step. The energy operands are registered as the
  // word arrives, so each energy write follows its read by seven cycles.
  assign read_entry   = 8'(step[9:1] - 9'd2);
  assign write_entry  = 8'(step[9:1] - 9'd3);
  assign energy_entry = step[8:1];
  assign lead_step    = step + 10'd1;
  assign factor_chan  = 2'(lead_step[2:1] - 2'd2);
  assign factor_phase = lead_step[0];

  always_comb begin
    case (factor_chan)
      2'd0: y_sel = y0;
      2'd1: y_sel = y1;
      2'd2: y_sel = y2;
      default: y_sel = y3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == CORR) begin
      factor_a0 <= factor_phase ? y_sel[15:0] : y_sel[31:16];
      factor_a1 <= factor_phase ? y_sel[31:16] : y_sel[15:0];
      if (step[2:0] == 3'd3) begin
        factor_b0 <= soft_ok ? 9'(signed'(soft_rdata[31:24])) : 9'd0;
        factor_b1 <= soft_ok ? 9'(signed'(soft_rdata[23:16])) : 9'd0;
      end
    end else begin
      factor_a0 <= energy_rdata[31:16];
      factor_a1 <= energy_rdata[15:0];
      factor_b0 <= step[0] ? 9'(signed'(energy_rdata[31:24])) : {1'b0, energy_rdata[23:16]};
      factor_b1 <= step[0] ? 9'(signed'(energy_rdata[15:8])) : {1'b0, energy_rdata[7:0]};
    end
  end

  // MULTIPLIERS
  always_ff @(posedge clk) begin
    product0 <= factor_a0 * factor_b0;
    product1 <= factor_a1 * factor_b1;
  end

  assign product_sum  = 26'(product0) + 26'(product1);
  assign product_diff = 26'(product0) - 26'(product1);

  // CORRELATOR TERMS
  always_ff @(posedge clk) begin
    if (state == CORR && step[0]) begin
      term_i <= 12'((product_sum + 26'sd8192) >>> 14);
    end
    if (state == CORR && !step[0]) begin
      term_q <= 12'((product_diff + 26'sd8192) >>> 14);
    end
    if (state == ENERGY && step[0]) begin
      energy_high <= product_sum;
    end
  end

  assign sum_i = 17'(signed'(energy_rdata[31:16])) + 17'(term_i);
  assign sum_q = 17'(signed'(energy_rdata[15:0])) + 17'(term_q);

  always_comb begin
    new_i = sum_i[15:0];
    if (sum_i > 17'sd32767) begin
      new_i = 16'h7fff;
    end else if (sum_i < -17'sd32768) begin
      new_i = 16'h8000;
    end
    new_q = sum_q[15:0];
    if (sum_q > 17'sd32767) begin
      new_q = 16'h7fff;
    end else if (sum_q < -17'sd32768) begin
      new_q = 16'h8000;
    end
  end

  assign energy_value = (32'(energy_high) << 8) + 32'(product_sum);

  // ENERGY MEMORY PORT
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      energy_en    <= 1'b0;
      energy_we    <= 1'b0;
      energy_addr  <= 9'd0;
      energy_wdata <= 32'd0;
    end else begin
      energy_en <= 1'b0;
      energy_we <= 1'b0;
      case (state)
        CLEAR: begin
          energy_en    <= 1'b1;
          energy_we    <= 1'b1;
          energy_addr  <= {1'b0, step[7:0]};
          energy_wdata <= 32'd0;
        end

        SWEEP: begin
          if (step < 10'd960) begin
            energy_en   <= 1'b1;
            energy_addr <= {1'b1, list_chan, step[5:0]};
          end
        end

        CORR: begin
          if (!step[0] && step >= 10'd4 && step <= 10'd514) begin
            energy_en   <= 1'b1;
            energy_addr <= {1'b0, read_entry[1:0], read_entry[7:2]};
          end
          if (step[0] && step >= 10'd7 && step <= 10'd517) begin
            energy_en    <= 1'b1;
            energy_we    <= 1'b1;
            energy_addr  <= {1'b0, write_entry[1:0], write_entry[7:2]};
            energy_wdata <= {new_i, new_q};
          end
        end

        ENERGY: begin
          if (!step[0] && step <= 10'd510) begin
            energy_en   <= 1'b1;
            energy_addr <= {1'b0, energy_entry};
          end
          // The word is loaded a cycle ahead of its write and held over the next
          // read, because the read of a later entry takes the port in between.
          if (!step[0]) begin
            energy_wdata <= energy_value;
          end
          if (step[0] && step >= 10'd7 && step <= 10'd517) begin
            energy_en   <= 1'b1;
            energy_we   <= 1'b1;
            energy_addr <= {1'b1, write_entry};
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
