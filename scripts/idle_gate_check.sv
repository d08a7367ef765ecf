`timescale 1ns/1ps
// Check that the clock gates of lowpower/rtl.patch stop only registers that keep their value.

// The module binds into release 1.1's tdfe_core and computes each new enable as the patch does. The
// summary lines start with "- ", which the bench's Makefile leaves out of its verdict, so the caller
// must find one PASS line per gate in every run. +idle_gate_drop=GATE.TERM leaves a term out.

// ONE GATE
module idle_gate_unit #(
  parameter string GATE  = "",
  parameter string UNIT  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             armed,
  input logic             enable,
  input logic [WIDTH-1:0] registers
);
  longint           edges_closed = 0;
  longint           edges_open = 0;
  int               changes = 0;
  bit               pending = 1'b0;
  logic             enable_seen;
  logic [WIDTH-1:0] kept;

  // The gate's latch takes the enable while clk is low
  always_latch
    if (!clk)
      enable_seen = enable;

  always @(posedge clk)
    if (armed && enable_seen !== 1'b1) begin
      edges_closed++;
      pending = 1'b1;
    end else if (armed) begin
      edges_open++;
    end

  always @(negedge clk) begin
    if (pending && registers !== kept) begin
      changes++;
      lofoten_tdfe_tb.fail($sformatf("idle gate %s: %0d register bits of %s changed at an edge with the enable low",
                                     GATE, $countones(registers ^ kept), UNIT));
    end
    pending = 1'b0;
    kept = registers;
  end

  final
    if (changes == 0 && edges_closed > 0)
      $display("- IDLE GATE CHECK PASS %s: %0d core_clk edges with the enable low, %0d register bits of %s kept at each, %0d edges open",
               GATE, edges_closed, WIDTH, UNIT, edges_open);
    else
      $display("- IDLE GATE CHECK FAIL %s: %0d changes of %s at %0d core_clk edges with the enable low",
               GATE, changes, UNIT, edges_closed);
endmodule

// GATES OF THE PATCH
module idle_gate_check (
  input logic core_clk,
  input logic scan_en
);
  localparam int SEQ_BITS     = 314;
  localparam int SIC_BITS     = 258;
  localparam int LLR_OUT_BITS = 148;
  localparam int REGS_BITS    = 186;

  bit    armed = 1'b0;
  string drop = "";
  string terms [$] = '{
    "u_cg_seq.state", "u_cg_seq.block_done", "u_cg_seq.load_started", "u_cg_seq.rst_ctl",
    "u_cg_sic.seq_idle", "u_cg_sic.load_busy", "u_cg_sic.soft_busy", "u_cg_sic.rst_ctl",
    "u_cg_llr_out.seq_idle", "u_cg_llr_out.soft_busy", "u_cg_llr_out.rst_ctl",
    "u_cg_regs.access", "u_cg_regs.overrun_event", "u_cg_regs.dropped_event", "u_cg_regs.short_event",
    "u_cg_regs.pass_done", "u_cg_regs.block_done", "u_cg_regs.soft_done", "u_cg_regs.soft_start_core",
    "u_cg_regs.soft_start_io", "u_cg_regs.win_stage", "u_cg_regs.irq_level", "u_cg_regs.rst_chip"
  };

  initial begin
    if ($value$plusargs("idle_gate_drop=%s", drop)) begin
      if (terms.find(name) with (name == drop).size() != 1)
        lofoten_tdfe_tb.fail($sformatf("idle gate check: no enable term %s", drop));
      else
        $display("idle gate check: enable term %s left out", drop);
    end
  end

  always @(posedge lofoten_tdfe_tb.engine_on)
    armed = 1'b1;

  function automatic logic term(input string name, input logic value);
    return value && name != drop;
  endfunction

  // ENABLES
  logic seq_enable;
  logic sic_enable;
  logic llr_out_enable;
  logic regs_enable;

  assign seq_enable = term("u_cg_seq.state", ~tdfe_core.seq_idle)
                    | term("u_cg_seq.block_done", tdfe_core.u_seq.block_done)
                    | term("u_cg_seq.load_started", tdfe_core.u_seq.load_started)
                    | term("u_cg_seq.rst_ctl", tdfe_core.rst_ctl)
                    | scan_en;

  assign sic_enable = term("u_cg_sic.seq_idle", ~tdfe_core.seq_idle)
                    | term("u_cg_sic.load_busy", tdfe_core.load_busy)
                    | term("u_cg_sic.soft_busy", tdfe_core.soft_busy)
                    | term("u_cg_sic.rst_ctl", tdfe_core.rst_ctl)
                    | scan_en;

  assign llr_out_enable = term("u_cg_llr_out.seq_idle", ~tdfe_core.seq_idle)
                        | term("u_cg_llr_out.soft_busy", tdfe_core.soft_busy)
                        | term("u_cg_llr_out.rst_ctl", tdfe_core.rst_ctl)
                        | scan_en;

  assign regs_enable = term("u_cg_regs.access", tdfe_core.u_regs.access)
                     | term("u_cg_regs.overrun_event", tdfe_core.u_regs.overrun_event)
                     | term("u_cg_regs.dropped_event", tdfe_core.u_regs.dropped_event)
                     | term("u_cg_regs.short_event", tdfe_core.u_regs.short_event)
                     | term("u_cg_regs.pass_done", tdfe_core.u_regs.pass_done)
                     | term("u_cg_regs.block_done", tdfe_core.u_regs.block_done)
                     | term("u_cg_regs.soft_done", tdfe_core.u_regs.soft_done)
                     | term("u_cg_regs.soft_start_core", tdfe_core.u_regs.soft_start_core)
                     | term("u_cg_regs.soft_start_io", tdfe_core.u_regs.soft_start_io)
                     | term("u_cg_regs.win_stage", tdfe_core.u_regs.win_stage != 3'd0)
                     | term("u_cg_regs.irq_level", tdfe_core.u_regs.irq_level
                                                   != |(tdfe_core.u_regs.irq_status_q & tdfe_core.u_regs.irq_enable_q))
                     | term("u_cg_regs.rst_chip", tdfe_core.rst_chip)
                     | scan_en;

  // SEQUENCER
  // Every register of tdfe_sequencer but accept_frame and tap_delay_read, which stay on core_clk.
  idle_gate_unit #(.GATE("u_cg_seq"), .UNIT("u_seq"), .WIDTH(SEQ_BITS)) u_seq_check (
    .clk       (core_clk),
    .armed     (armed),
    .enable    (seq_enable),
    .registers ({tdfe_core.u_seq.blk_passes, tdfe_core.u_seq.blk_cursor, tdfe_core.u_seq.blk_window,
                 tdfe_core.u_seq.blk_forget, tdfe_core.u_seq.blk_pinit, tdfe_core.u_seq.blk_shift,
                 tdfe_core.u_seq.blk_gain, tdfe_core.u_seq.state, tdfe_core.u_seq.pass, tdfe_core.u_seq.symbol,
                 tdfe_core.u_seq.fetch_count, tdfe_core.u_seq.snap_count, tdfe_core.u_seq.apriori_start,
                 tdfe_core.u_seq.tap_pass_init, tdfe_core.u_seq.tap_pass_end, tdfe_core.u_seq.rls_pass_init,
                 tdfe_core.u_seq.z_start, tdfe_core.u_seq.sic_start, tdfe_core.u_seq.x_main_we,
                 tdfe_core.u_seq.x_main, tdfe_core.u_seq.upd_start, tdfe_core.u_seq.corr_start,
                 tdfe_core.u_seq.soft_grant, tdfe_core.u_seq.block_done, tdfe_core.u_seq.drain_seen,
                 tdfe_core.u_seq.drain_wait, tdfe_core.u_seq.rls_ready, tdfe_core.u_seq.map_ready,
                 tdfe_core.u_seq.z_ready, tdfe_core.u_seq.upd_ready, tdfe_core.u_seq.corr_ready,
                 tdfe_core.u_seq.end_ready, tdfe_core.u_seq.tap_valid, tdfe_core.u_seq.tap_entry,
                 tdfe_core.u_seq.own_soft_en, tdfe_core.u_seq.own_soft_we, tdfe_core.u_seq.own_soft_addr,
                 tdfe_core.u_seq.own_soft_wdata, tdfe_core.u_seq.smp_en, tdfe_core.u_seq.smp_addr,
                 tdfe_core.u_seq.read_valid[0], tdfe_core.u_seq.read_valid[1], tdfe_core.u_seq.read_valid[2],
                 tdfe_core.u_seq.read_main[0], tdfe_core.u_seq.read_main[1], tdfe_core.u_seq.read_main[2],
                 tdfe_core.u_seq.read_ok[0], tdfe_core.u_seq.read_ok[1], tdfe_core.u_seq.read_ok[2],
                 tdfe_core.u_seq.read_entry[0], tdfe_core.u_seq.read_entry[1], tdfe_core.u_seq.read_entry[2],
                 tdfe_core.u_seq.x_we, tdfe_core.u_seq.x_chan, tdfe_core.u_seq.x_idx, tdfe_core.u_seq.x_val,
                 tdfe_core.u_seq.main_word, tdfe_core.u_seq.hold_i, tdfe_core.u_seq.hold_q,
                 tdfe_core.u_seq.hold_count, tdfe_core.u_seq.hold_last, tdfe_core.u_seq.llr_due,
                 tdfe_core.u_seq.pass_done, tdfe_core.u_seq.snap_en, tdfe_core.u_seq.snap_addr,
                 tdfe_core.u_seq.snap_wdata, tdfe_core.u_seq.map_tail, tdfe_core.u_seq.main_set})
  );

  // COMBINER
  idle_gate_unit #(.GATE("u_cg_sic"), .UNIT("u_sic"), .WIDTH(SIC_BITS)) u_sic_check (
    .clk       (core_clk),
    .armed     (armed),
    .enable    (sic_enable),
    .registers ({tdfe_core.u_sic.h_i, tdfe_core.u_sic.h_q, tdfe_core.u_sic.z_i, tdfe_core.u_sic.z_q,
                 tdfe_core.u_sic.chan_count, tdfe_core.u_sic.combine_run, tdfe_core.u_sic.combine_step,
                 tdfe_core.u_sic.combine_last, tdfe_core.u_sic.scale_run, tdfe_core.u_sic.scale_step,
                 tdfe_core.u_sic.product, tdfe_core.u_sic.product_valid, tdfe_core.u_sic.product_kind,
                 tdfe_core.u_sic.product_last, tdfe_core.u_sic.acc_i, tdfe_core.u_sic.acc_q,
                 tdfe_core.u_sic.shifted, tdfe_core.u_sic.shifted_q, tdfe_core.u_sic.saturated_q,
                 tdfe_core.u_sic.acc_full, tdfe_core.u_sic.shifted_valid, tdfe_core.u_sic.saturated_valid,
                 tdfe_core.u_sic.saturated, tdfe_core.u_sic.out_valid, tdfe_core.u_sic.llr_i,
                 tdfe_core.u_sic.llr_q, tdfe_core.u_sic.dec_i, tdfe_core.u_sic.dec_q})
  );

  // LLR OUTPUT FIFO, CORE_CLK SIDE
  idle_gate_unit #(.GATE("u_cg_llr_out"), .UNIT("u_llr_out_fifo"), .WIDTH(LLR_OUT_BITS)) u_llr_out_check (
    .clk       (core_clk),
    .armed     (armed),
    .enable    (llr_out_enable),
    .registers ({tdfe_core.u_llr_out_fifo.wr_bin, tdfe_core.u_llr_out_fifo.wr_gray,
                 tdfe_core.u_llr_out_fifo.u_rd_gray_sync.sync_q1, tdfe_core.u_llr_out_fifo.u_rd_gray_sync.sync_q2,
                 tdfe_core.u_llr_out_fifo.storage[0], tdfe_core.u_llr_out_fifo.storage[1],
                 tdfe_core.u_llr_out_fifo.storage[2], tdfe_core.u_llr_out_fifo.storage[3],
                 tdfe_core.u_llr_out_fifo.storage[4], tdfe_core.u_llr_out_fifo.storage[5],
                 tdfe_core.u_llr_out_fifo.storage[6], tdfe_core.u_llr_out_fifo.storage[7],
                 tdfe_core.u_llr_out_fifo.storage[8], tdfe_core.u_llr_out_fifo.storage[9],
                 tdfe_core.u_llr_out_fifo.storage[10], tdfe_core.u_llr_out_fifo.storage[11],
                 tdfe_core.u_llr_out_fifo.storage[12], tdfe_core.u_llr_out_fifo.storage[13],
                 tdfe_core.u_llr_out_fifo.storage[14], tdfe_core.u_llr_out_fifo.storage[15]})
  );

  // REGISTER FILE
  // Every register of tdfe_regfile but its toggle synchronizer, which stays on core_clk.
  idle_gate_unit #(.GATE("u_cg_regs"), .UNIT("u_regs"), .WIDTH(REGS_BITS)) u_regs_check (
    .clk       (core_clk),
    .armed     (armed),
    .enable    (regs_enable),
    .registers ({tdfe_core.u_regs.req_seen, tdfe_core.u_regs.overrun_seen, tdfe_core.u_regs.dropped_seen,
                 tdfe_core.u_regs.enable_q, tdfe_core.u_regs.irq_enable_q, tdfe_core.u_regs.passes_q,
                 tdfe_core.u_regs.cursor_q, tdfe_core.u_regs.window_q, tdfe_core.u_regs.forget_q,
                 tdfe_core.u_regs.pinit_q, tdfe_core.u_regs.shift_q, tdfe_core.u_regs.gain_q,
                 tdfe_core.u_regs.mem_addr_q, tdfe_core.u_regs.scratch_q, tdfe_core.u_regs.run_core_q,
                 tdfe_core.u_regs.run_io_q, tdfe_core.u_regs.soft_start_core, tdfe_core.u_regs.soft_start_io,
                 tdfe_core.u_regs.win_snap_en, tdfe_core.u_regs.win_energy_en, tdfe_core.u_regs.win_addr,
                 tdfe_core.u_regs.win_select, tdfe_core.u_regs.win_stage, tdfe_core.u_regs.mem_data_q,
                 tdfe_core.u_regs.irq_status_q, tdfe_core.u_regs.irq_level, tdfe_core.u_regs.frames_dropped_q,
                 tdfe_core.u_regs.blocks_done_q, tdfe_core.u_regs.spi_ack_toggle, tdfe_core.u_regs.spi_ack_data})
  );

endmodule

bind tdfe_core idle_gate_check u_idle_gate_check (
  .core_clk (core_clk),
  .scan_en  (scan_en)
);
