// Block, pass and symbol sequencer of the equalizer.
module tdfe_sequencer (
  input  logic         clk,
  input  logic         rst_ctl,

  // live configuration
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_passes,
  input  logic [5:0]   cfg_cursor,
  input  logic [5:0]   cfg_window,
  input  logic [3:0]   cfg_forget,
  input  logic [7:0]   cfg_pinit,
  input  logic [4:0]   cfg_shift,
  input  logic [7:0]   cfg_gain,

  // block configuration
  output logic [1:0]   blk_passes,
  output logic [5:0]   blk_cursor,
  output logic [5:0]   blk_window,
  output logic [3:0]   blk_forget,
  output logic [7:0]   blk_pinit,
  output logic [4:0]   blk_shift,
  output logic [7:0]   blk_gain,

  // sample loader
  output logic         accept_frame,
  input  logic         load_started,
  input  logic         load_done,
  input  logic         load_abort,

  // soft-symbol mapper
  output logic         apriori_start,
  input  logic         apriori_done,

  // LLR output FIFO
  output logic         out_wr_en,
  output logic [7:0]   out_wr_data,
  input  logic         out_full,
  input  logic         out_empty,
  input  logic         drained_sync,

  // sample memories
  output logic         smp_en,
  output logic [8:0]   smp_addr,

  // soft memory, own port and tap selector grant
  output logic         soft_en,
  output logic         soft_we,
  output logic [8:0]   soft_addr,
  output logic [31:0]  soft_wdata,
  input  logic [31:0]  soft_rdata,
  input  logic         soft_req_tapsel,
  input  logic [8:0]   soft_addr_tapsel,

  // snapshot memory
  output logic         snap_en,
  output logic         snap_we,
  output logic [8:0]   snap_addr,
  output logic [31:0]  snap_wdata,

  // tracker
  output logic         rls_pass_init,
  input  logic         rls_init_done,
  output logic         x_we,
  output logic [1:0]   x_chan,
  output logic [3:0]   x_idx,
  output logic [15:0]  x_val,
  output logic         z_start,
  input  logic         z_valid,
  input  logic [31:0]  z_val,
  input  logic [31:0]  hm_val,
  input  logic         z_done,
  output logic         x_main_we,
  output logic [15:0]  x_main,
  output logic         upd_start,
  input  logic         upd_done,
  output logic [1:0]   h_rd_chan,
  output logic [3:0]   h_rd_idx,
  input  logic [31:0]  h_rd_val,

  // tap selector
  output logic         tap_pass_init,
  output logic         tap_pass_first,
  input  logic         tap_init_done,
  output logic         tap_pass_end,
  input  logic         tap_end_done,
  output logic         corr_start,
  output logic [8:0]   corr_n,
  input  logic         corr_done,
  output logic [5:0]   tap_rd_idx,
  input  logic [5:0]   tap_rd_delay,
  input  logic [5:0]   win_tap_idx,

  // combiner
  output logic         sic_start,
  output logic         sic_in_valid,
  output logic [31:0]  sic_z_val,
  output logic [31:0]  sic_hm_val,
  input  logic         sic_valid,
  input  logic [7:0]   sic_llr_i,
  input  logic [7:0]   sic_llr_q,
  input  logic         sic_dec_i,
  input  logic         sic_dec_q,

  // status and events
  output logic [2:0]   seq_state,
  output logic [1:0]   seq_pass,
  output logic         seq_idle,
  output logic         pass_done,
  output logic         block_done,

  // clock-gate enables
  output logic         cg_en_rls,
  output logic         cg_en_tapsel,
  output logic         cg_en_load,
  output logic         cg_en_map
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PASS_START,
    PRIOR,
    FETCH,
    CANCEL,
    DECIDE,
    UPDATE_START,
    UPDATE,
    SNAPSHOT,
    PASS_END,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  pass;
  logic [8:0]  symbol;
  logic        last_pass;
  logic        last_symbol;
  logic        first_pass;

  // FETCH PIPELINE
  logic [6:0]  fetch_count;
  logic        tap_valid;
  logic [5:0]  tap_entry;
  logic [5:0]  tap_delay_read;
  logic [9:0]  fetch_index;
  logic        read_valid [3];
  logic        read_main [3];
  logic        read_ok [3];
  logic [5:0]  read_entry [3];
  logic [31:0] main_word;
  logic        main_known;

  // OWN SOFT PORT
  logic        own_soft_en;
  logic        own_soft_we;
  logic [8:0]  own_soft_addr;
  logic [31:0] own_soft_wdata;
  logic        soft_grant;

  // HANDSHAKE FLAGS
  logic        rls_ready;
  logic        map_ready;
  logic        z_ready;
  logic        upd_ready;
  logic        corr_ready;
  logic        end_ready;
  logic        llr_due;
  logic        cancel_go;

  // LLR HOLDING REGISTERS
  logic [7:0]  hold_i;
  logic [7:0]  hold_q;
  logic [1:0]  hold_count;
  logic        hold_last;

  // SNAPSHOT AND DRAIN
  logic [6:0]  snap_count;
  logic        drain_seen;
  logic [3:0]  drain_wait;
  logic [1:0]  map_tail;

  logic [15:0] decision;

  assign last_pass   = pass == blk_passes;
  assign cancel_go   = state == FETCH && fetch_count == 7'd68 && !llr_due && hold_count == 2'd0;
  assign last_symbol = symbol == 9'd511;
  assign first_pass  = pass == 2'd0;

  // BLOCK REGISTERS
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      blk_passes <= 2'd3;
      blk_cursor <= 6'd8;
      blk_window <= 6'd8;
      blk_forget <= 4'd6;
      blk_pinit  <= 8'd4;
      blk_shift  <= 5'd12;
      blk_gain   <= 8'd64;
    end else if (load_started && (state == IDLE || state == LOAD)) begin
      blk_passes <= cfg_passes;
      blk_cursor <= cfg_cursor;
      blk_window <= cfg_window;
      blk_shift  <= cfg_shift;
      blk_gain   <= cfg_gain;
      blk_pinit  <= cfg_pinit;
      if (cfg_forget < 4'd2) begin
        blk_forget <= 4'd2;
      end else if (cfg_forget > 4'd10) begin
        blk_forget <= 4'd10;
      end else begin
        blk_forget <= cfg_forget;
      end
    end
  end

  // BLOCK AND SYMBOL FSM
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      state         <= IDLE;
      pass          <= 2'd0;
      symbol        <= 9'd0;
      fetch_count   <= 7'd0;
      snap_count    <= 7'd0;
      apriori_start <= 1'b0;
      tap_pass_init <= 1'b0;
      tap_pass_end  <= 1'b0;
      rls_pass_init <= 1'b0;
      z_start       <= 1'b0;
      sic_start     <= 1'b0;
      x_main_we     <= 1'b0;
      x_main        <= 16'd0;
      upd_start     <= 1'b0;
      corr_start    <= 1'b0;
      soft_grant    <= 1'b0;
      block_done    <= 1'b0;
      drain_seen    <= 1'b0;
      drain_wait    <= 4'd0;
    end else begin
      apriori_start <= 1'b0;
      tap_pass_init <= 1'b0;
      tap_pass_end  <= 1'b0;
      rls_pass_init <= 1'b0;
      z_start       <= 1'b0;
      sic_start     <= 1'b0;
      x_main_we     <= 1'b0;
      upd_start     <= 1'b0;
      corr_start    <= 1'b0;
      block_done    <= 1'b0;

      if (tap_init_done) begin
        rls_pass_init <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (load_started && cfg_enable) begin
            state <= LOAD;
          end
        end

        // An overrun leaves a broken block behind, so the sequencer waits for a new frame.
        LOAD: begin
          if (load_abort) begin
            state <= IDLE;
          end else if (load_done) begin
            state <= PASS_START;
            pass  <= 2'd0;
          end
        end

        PASS_START: begin
          state         <= PRIOR;
          apriori_start <= 1'b1;
          tap_pass_init <= 1'b1;
        end

        PRIOR: begin
          if (map_ready && rls_ready) begin
            state       <= FETCH;
            symbol      <= 9'd0;
            fetch_count <= 7'd0;
          end
        end

        // The cancellation waits for the previous symbol's LLRs to leave the
        // holding registers, so a full output FIFO stalls the symbol loop here.
        FETCH: begin
          if (fetch_count != 7'd68) begin
            fetch_count <= fetch_count + 7'd1;
          end else if (cancel_go) begin
            state     <= CANCEL;
            z_start   <= 1'b1;
            sic_start <= 1'b1;
          end
        end

        CANCEL: begin
          if (z_ready && (!first_pass || !llr_due)) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          state     <= UPDATE_START;
          x_main_we <= 1'b1;
          x_main    <= decision;
        end

        UPDATE_START: begin
          state      <= UPDATE;
          upd_start  <= 1'b1;
          corr_start <= 1'b1;
          soft_grant <= 1'b1;
        end

        UPDATE: begin
          if (corr_ready) begin
            soft_grant <= 1'b0;
          end
          if (upd_ready && corr_ready) begin
            snap_count <= 7'd0;
            if (symbol[5:0] == 6'd63) begin
              state <= SNAPSHOT;
            end else begin
              state       <= FETCH;
              symbol      <= symbol + 9'd1;
              fetch_count <= 7'd0;
            end
          end
        end

        SNAPSHOT: begin
          snap_count <= snap_count + 7'd1;
          if (snap_count == 7'd127) begin
            if (last_symbol) begin
              state        <= PASS_END;
              tap_pass_end <= 1'b1;
            end else begin
              state       <= FETCH;
              symbol      <= symbol + 9'd1;
              fetch_count <= 7'd0;
            end
          end
        end

        // Every pass drains, since the next pass's a-priori input may only open once the decoder has
        // taken the last LLR of this one.
        PASS_END: begin
          if (end_ready && !llr_due && hold_count == 2'd0 && !snap_en) begin
            state      <= DRAIN;
            drain_seen <= 1'b0;
            drain_wait <= 4'd0;
          end
        end

        // A drained flag seen right after the last write can be stale, so the
        // FIFO must first be empty on the write side, and the flag is trusted
        // only eight cycles later, after a full round trip through the synchronizers.
        DRAIN: begin
          if (out_empty) begin
            drain_seen <= 1'b1;
          end
          if (drain_seen && drain_wait != 4'd8) begin
            drain_wait <= drain_wait + 4'd1;
          end
          if (drain_wait == 4'd8 && drained_sync) begin
            if (last_pass) begin
              state      <= IDLE;
              block_done <= 1'b1;
            end else begin
              state <= PASS_START;
              pass  <= pass + 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HANDSHAKE FLAGS
  always_ff @(posedge clk) begin
    if (rst_ctl || state == PASS_START) begin
      rls_ready <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      if (rls_init_done) begin
        rls_ready <= 1'b1;
      end
      if (apriori_done) begin
        map_ready <= 1'b1;
      end
    end
  end

  // A flag is cleared in the cycle that issues its command, so a done pulse of
  // the previous symbol is never taken for the new one.
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      z_ready    <= 1'b0;
      upd_ready  <= 1'b0;
      corr_ready <= 1'b0;
      end_ready  <= 1'b0;
    end else begin
      if (state == FETCH) begin
        z_ready <= 1'b0;
      end else if (z_done) begin
        z_ready <= 1'b1;
      end
      if (state == UPDATE_START) begin
        upd_ready  <= 1'b0;
        corr_ready <= 1'b0;
      end else begin
        if (upd_done) begin
          upd_ready <= 1'b1;
        end
        if (corr_done) begin
          corr_ready <= 1'b1;
        end
      end
      if (state == SNAPSHOT) begin
        end_ready <= 1'b0;
      end else if (tap_end_done) begin
        end_ready <= 1'b1;
      end
    end
  end

  // REGRESSOR FETCH
  // Step 0 reads the main symbol's own word. The 64 tap reads follow two cycles
  // behind the tap delay lookup, and each x write lands three cycles after its read.
  assign tap_rd_idx  = state == FETCH ? fetch_count[5:0] : win_tap_idx;
  assign fetch_index = 10'(symbol) + 10'(blk_cursor) - 10'(tap_delay_read);

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= state == FETCH && fetch_count < 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    tap_entry <= fetch_count[5:0];
    tap_delay_read   <= tap_rd_delay;
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      own_soft_en     <= 1'b0;
      own_soft_we     <= 1'b0;
      own_soft_addr   <= 9'd0;
      own_soft_wdata  <= 32'd0;
      smp_en     <= 1'b0;
      smp_addr   <= 9'd0;
      for (int s = 0; s < 3; s++) begin
        read_valid[s] <= 1'b0;
        read_main[s]  <= 1'b0;
        read_ok[s]    <= 1'b0;
        read_entry[s] <= 6'd0;
      end
    end else begin
      own_soft_en        <= 1'b0;
      own_soft_we        <= 1'b0;
      smp_en        <= 1'b0;
      read_valid[0] <= 1'b0;
      read_main[0]  <= 1'b0;
      if (state == FETCH && fetch_count == 7'd0) begin
        smp_en        <= 1'b1;
        smp_addr      <= symbol;
        own_soft_en        <= 1'b1;
        own_soft_addr      <= symbol;
        read_valid[0] <= 1'b1;
        read_main[0]  <= 1'b1;
        read_ok[0]    <= 1'b1;
      end else if (tap_valid) begin
        own_soft_en        <= !fetch_index[9];
        own_soft_addr      <= fetch_index[8:0];
        read_valid[0] <= 1'b1;
        read_ok[0]    <= !fetch_index[9];
        read_entry[0] <= tap_entry;
      end else if (state == DECIDE && first_pass) begin
        own_soft_en    <= 1'b1;
        own_soft_we    <= 1'b1;
        own_soft_addr  <= symbol;
        own_soft_wdata <= {decision, 16'd0};
      end
      for (int s = 1; s < 3; s++) begin
        read_valid[s] <= read_valid[s-1];
        read_main[s]  <= read_main[s-1];
        read_ok[s]    <= read_ok[s-1];
        read_entry[s] <= read_entry[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      x_we      <= 1'b0;
      x_chan    <= 2'd0;
      x_idx     <= 4'd0;
      x_val     <= 16'd0;
      main_word <= 32'd0;
    end else begin
      x_we <= 1'b0;
      if (read_valid[2] && read_main[2]) begin
        main_word <= soft_rdata;
      end else if (read_valid[2]) begin
        x_we   <= 1'b1;
        x_chan <= read_entry[2][5:4];
        x_idx  <= read_entry[2][3:0];
        x_val  <= read_ok[2] ? soft_rdata[31:16] : 16'd0;
      end
    end
  end

  // MAIN SYMBOL DECISION
  assign main_known = main_word[15:0] == 16'd0;

  always_comb begin
    decision = main_word[31:16];
    if (first_pass && !main_known) begin
      decision[15:8] = sic_dec_i ? 8'hc0 : 8'h40;
      decision[7:0]  = sic_dec_q ? 8'hc0 : 8'h40;
    end
  end

  // SOFT MEMORY PORT
  assign soft_en    = soft_grant ? soft_req_tapsel : own_soft_en;
  assign soft_we    = soft_grant ? 1'b0 : own_soft_we;
  assign soft_addr  = soft_grant ? soft_addr_tapsel : own_soft_addr;
  assign soft_wdata = own_soft_wdata;

  // COMBINER FEED
  assign sic_in_valid = z_valid;
  assign sic_z_val    = z_val;
  assign sic_hm_val   = hm_val;

  // LLR OUTPUT
  assign out_wr_en   = hold_count != 2'd0 && !out_full;
  assign out_wr_data = hold_count == 2'd2 ? hold_i : hold_q;

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      hold_i     <= 8'd0;
      hold_q     <= 8'd0;
      hold_count <= 2'd0;
      hold_last  <= 1'b0;
      llr_due    <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (cancel_go) begin
        llr_due <= 1'b1;
      end
      if (sic_valid) begin
        llr_due    <= 1'b0;
        hold_i     <= sic_llr_i;
        hold_q     <= sic_llr_q;
        hold_count <= 2'd2;
        hold_last  <= last_symbol;
      end else if (out_wr_en) begin
        hold_count <= hold_count - 2'd1;
        if (hold_count == 2'd1 && hold_last) begin
          pass_done <= 1'b1;
        end
      end
    end
  end

  // SNAPSHOT WRITES
  // The h read address is held for two cycles and sampled in the second, which
  // suits a combinational or a registered h read port alike.
  assign h_rd_chan = snap_count[6:5];
  assign h_rd_idx  = snap_count[4:1];

  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      snap_en    <= 1'b0;
      snap_addr  <= 9'd0;
      snap_wdata <= 32'd0;
    end else begin
      snap_en <= state == SNAPSHOT && snap_count[0];
      if (state == SNAPSHOT && snap_count[0]) begin
        snap_addr  <= {symbol[8:6], snap_count[6:1]};
        snap_wdata <= h_rd_val;
      end
    end
  end

  assign snap_we = 1'b1;

  // TAP SELECTOR COMMANDS
  assign tap_pass_first = first_pass;
  assign corr_n         = symbol;

  // STATUS
  always_comb begin
    case (state)
      IDLE:                seq_state = 3'd0;
      LOAD:                seq_state = 3'd1;
      PASS_START, PRIOR:   seq_state = 3'd2;
      DRAIN:               seq_state = 3'd4;
      default:             seq_state = 3'd3;
    endcase
  end

  assign seq_pass     = pass;
  assign seq_idle     = state == IDLE;

  // The io_clk side synchronizes this flag, so it leaves a register and not a decode.
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      accept_frame <= 1'b0;
    end else begin
      accept_frame <= state == IDLE && cfg_enable;
    end
  end

  // CLOCK-GATE ENABLES
  // The mapper's clock stays on for three cycles after the a-priori step, to let
  // its last write and done pulse settle.
  always_ff @(posedge clk) begin
    if (rst_ctl) begin
      map_tail <= 2'd0;
    end else if (state == PASS_START || state == PRIOR) begin
      map_tail <= 2'd3;
    end else if (map_tail != 2'd0) begin
      map_tail <= map_tail - 2'd1;
    end
  end

  assign cg_en_map    = state == PASS_START || state == PRIOR || map_tail != 2'd0;
  assign cg_en_load   = state == IDLE || state == LOAD;
  assign cg_en_rls    = !(state == IDLE || state == LOAD || state == DRAIN);
  assign cg_en_tapsel = !(state == IDLE || state == LOAD || state == DRAIN);

  // MAIN SYMBOL CHECK
  // No update or correlation of symbol n may use a regressor whose main entry still holds the
  // soft symbol read before n was decided.
  logic main_set;

  always_ff @(posedge clk) begin
    if (rst_ctl || (state == FETCH && fetch_count == 7'd0)) begin
      main_set <= 1'b0;
    end else if (x_main_we) begin
      main_set <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ctl && (upd_start || corr_start)) begin
      assert (main_set) else $error("symbol %0d used before its main entry was set", symbol);
    end
  end

endmodule
