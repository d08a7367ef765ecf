// Core of the chip below the pad ring: units, memories, crossings and resets.
module tdfe_core #(
  parameter int LANES = 2
) (
  input  logic       core_clk,
  input  logic       io_clk,
  input  logic       spi_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic [7:0] smp_data,
  input  logic       smp_valid,
  input  logic       smp_first,

  input  logic [7:0] llr_in_data,
  input  logic       llr_in_valid,
  output logic       llr_in_ready,

  output logic [7:0] llr_out_data,
  output logic       llr_out_valid,
  input  logic       llr_out_ready,

  output logic       irq,

  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // RESETS
  logic rst_chip;
  logic rst_io_chip;
  logic rst_ctl;
  logic rst_dp;
  logic rst_io;
  logic port_open;
  logic io_open;
  logic io_req;
  logic core_ready;
  logic soft_start_core;
  logic soft_start_io;
  logic soft_busy;
  logic soft_done;

  tdfe_reset_sync u_rst_core_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst_chip)
  );

  tdfe_reset_sync u_rst_io_sync (
    .clk   (io_clk),
    .rst_n (rst_n),
    .rst   (rst_io_chip)
  );

  tdfe_reset_ctrl u_reset_ctrl (
    .clk        (core_clk),
    .rst_chip   (rst_chip),
    .start_core (soft_start_core),
    .start_io   (soft_start_io),
    .io_ack     (rst_io),
    .io_open    (io_open),
    .io_req     (io_req),
    .core_ready (core_ready),
    .rst_ctl    (rst_ctl),
    .rst_dp     (rst_dp),
    .busy       (soft_busy),
    .done       (soft_done)
  );

  tdfe_port_reset u_port_reset (
    .clk         (io_clk),
    .rst_io_chip (rst_io_chip),
    .core_req    (io_req),
    .core_ready  (core_ready),
    .rst_io      (rst_io),
    .port_open   (port_open),
    .io_open     (io_open)
  );

  // CONFIGURATION AND STATUS NETS
  logic         cfg_enable;
  logic [1:0]   cfg_passes;
  logic [5:0]   cfg_cursor;
  logic [5:0]   cfg_window;
  logic [3:0]   cfg_forget;
  logic [7:0]   cfg_pinit;
  logic [4:0]   cfg_shift;
  logic [7:0]   cfg_gain;
  logic [1:0]   blk_passes;
  logic [5:0]   blk_cursor;
  logic [5:0]   blk_window;
  logic [3:0]   blk_forget;
  logic [7:0]   blk_pinit;
  logic [4:0]   blk_shift;
  logic [7:0]   blk_gain;
  logic [2:0]   seq_state;
  logic [1:0]   seq_pass;
  logic         seq_idle;
  logic         pass_done;
  logic         block_done;
  logic         short_event;
  logic         overrun_toggle;
  logic         overrun_pulse;
  logic         dropped_toggle;
  logic         irq_level;

  // SPI AND REGISTER FILE
  logic         spi_req_toggle;
  logic         spi_req_write;
  logic [6:0]   spi_req_addr;
  logic [15:0]  spi_req_data;
  logic         spi_ack_toggle;
  logic [15:0]  spi_ack_data;
  logic         win_snap_en;
  logic         win_energy_en;
  logic [8:0]   win_addr;
  logic [5:0]   win_tap_idx;
  logic [8:0]   tap_rd_word;
  logic [31:0]  snap_rdata;
  logic [31:0]  energy_rdata;

  tdfe_spi u_spi (
    .spi_clk    (spi_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_data   (spi_req_data),
    .ack_toggle (spi_ack_toggle),
    .ack_data   (spi_ack_data)
  );

  tdfe_regfile #(.LANES(LANES)) u_regs (
    .clk             (core_clk),
    .rst             (rst_chip),
    .spi_req_toggle  (spi_req_toggle),
    .spi_req_write   (spi_req_write),
    .spi_req_addr    (spi_req_addr),
    .spi_req_data    (spi_req_data),
    .spi_ack_toggle  (spi_ack_toggle),
    .spi_ack_data    (spi_ack_data),
    .cfg_enable      (cfg_enable),
    .cfg_passes      (cfg_passes),
    .cfg_cursor      (cfg_cursor),
    .cfg_window      (cfg_window),
    .cfg_forget      (cfg_forget),
    .cfg_pinit       (cfg_pinit),
    .cfg_shift       (cfg_shift),
    .cfg_gain        (cfg_gain),
    .soft_start_core (soft_start_core),
    .soft_start_io   (soft_start_io),
    .soft_busy       (soft_busy),
    .soft_done       (soft_done),
    .seq_state       (seq_state),
    .seq_pass        (seq_pass),
    .seq_idle        (seq_idle),
    .pass_done       (pass_done),
    .block_done      (block_done),
    .short_event     (short_event),
    .overrun_toggle  (overrun_toggle),
    .overrun_pulse   (overrun_pulse),
    .dropped_toggle  (dropped_toggle),
    .win_snap_en     (win_snap_en),
    .win_energy_en   (win_energy_en),
    .win_addr        (win_addr),
    .snap_rdata      (snap_rdata),
    .energy_rdata    (energy_rdata),
    .win_tap_idx     (win_tap_idx),
    .tap_rd_word     (tap_rd_word),
    .irq_level       (irq_level)
  );

  tdfe_irq_out u_irq_out (
    .clk       (io_clk),
    .rst       (rst_io_chip),
    .irq_level (irq_level),
    .irq       (irq)
  );

  // CLOCK GATES
  logic cg_en_rls;
  logic cg_en_tapsel;
  logic cg_en_load;
  logic cg_en_map;
  logic clk_rls;
  logic clk_tapsel;
  logic clk_load;
  logic clk_map;
  logic load_busy;
  logic map_busy;
  logic apriori_start;
  logic sample_fifo_empty;

  // Each gate is held open while its domain is in reset, so that gated flops see the reset edges
  tdfe_clock_gate u_cg_rls (
    .clk         (core_clk),
    .enable      (cg_en_rls | rst_ctl),
    .test_enable (scan_en),
    .gated_clk   (clk_rls)
  );

  tdfe_clock_gate u_cg_tapsel (
    .clk         (core_clk),
    .enable      (cg_en_tapsel | rst_ctl),
    .test_enable (scan_en),
    .gated_clk   (clk_tapsel)
  );

  tdfe_clock_gate u_cg_load (
    .clk         (core_clk),
    .enable      (cg_en_load | load_busy | ~sample_fifo_empty | rst_ctl),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  tdfe_clock_gate u_cg_map (
    .clk         (core_clk),
    .enable      (cg_en_map | apriori_start | map_busy | rst_ctl),
    .test_enable (scan_en),
    .gated_clk   (clk_map)
  );

  // SAMPLE PATH
  logic        sample_fifo_wr_en;
  logic [32:0] sample_fifo_wr_data;
  logic        sample_fifo_full;
  logic        sample_fifo_rd_en;
  logic [32:0] sample_fifo_rd_data;
  logic        accept_frame;
  logic        load_started;
  logic        load_done;
  logic        load_aborted;
  logic [3:0]  load_we;
  logic [8:0]  load_addr;
  logic [31:0] load_wdata;

  tdfe_sample_port u_sample_port (
    .clk            (io_clk),
    .rst            (rst_io),
    .rst_chip       (rst_io_chip),
    .port_open      (port_open),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .accept_frame   (accept_frame),
    .fifo_wr_en     (sample_fifo_wr_en),
    .fifo_wr_data   (sample_fifo_wr_data),
    .fifo_wr_full   (sample_fifo_full),
    .overrun_toggle (overrun_toggle),
    .dropped_toggle (dropped_toggle)
  );

  tdfe_async_fifo #(.WIDTH(33), .DEPTH(8)) u_sample_fifo (
    .wr_clk             (io_clk),
    .wr_rst             (rst_io),
    .wr_en              (sample_fifo_wr_en),
    .wr_data            (sample_fifo_wr_data),
    .wr_full            (sample_fifo_full),
    .wr_full_after_push (),
    .wr_empty           (),
    .rd_clk             (core_clk),
    .rd_rst             (rst_ctl),
    .rd_en              (sample_fifo_rd_en),
    .rd_data            (sample_fifo_rd_data),
    .rd_empty           (sample_fifo_empty)
  );

  tdfe_sample_loader u_sample_load (
    .clk           (clk_load),
    .rst           (rst_ctl),
    .fifo_rd_data  (sample_fifo_rd_data),
    .fifo_rd_empty (sample_fifo_empty),
    .fifo_rd_en    (sample_fifo_rd_en),
    .sample_we     (load_we),
    .sample_addr   (load_addr),
    .sample_wdata  (load_wdata),
    .load_started  (load_started),
    .load_done     (load_done),
    .load_abort    (overrun_pulse),
    .load_aborted  (load_aborted),
    .short_event   (short_event),
    .busy          (load_busy)
  );

  // SAMPLE MEMORIES
  logic        seq_smp_en;
  logic [8:0]  seq_smp_addr;
  logic [31:0] sample_rdata [4];

  tdfe_sram_1p u_sample0 (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (load_we[0] | seq_smp_en),
    .we    (load_we[0]),
    .addr  (load_we[0] ? load_addr : seq_smp_addr),
    .wdata (load_wdata),
    .rdata (sample_rdata[0])
  );

  tdfe_sram_1p u_sample1 (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (load_we[1] | seq_smp_en),
    .we    (load_we[1]),
    .addr  (load_we[1] ? load_addr : seq_smp_addr),
    .wdata (load_wdata),
    .rdata (sample_rdata[1])
  );

  tdfe_sram_1p u_sample2 (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (load_we[2] | seq_smp_en),
    .we    (load_we[2]),
    .addr  (load_we[2] ? load_addr : seq_smp_addr),
    .wdata (load_wdata),
    .rdata (sample_rdata[2])
  );

  tdfe_sram_1p u_sample3 (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (load_we[3] | seq_smp_en),
    .we    (load_we[3]),
    .addr  (load_we[3] ? load_addr : seq_smp_addr),
    .wdata (load_wdata),
    .rdata (sample_rdata[3])
  );

  // LLR INPUT PATH
  logic        llr_in_fifo_wr_en;
  logic        llr_in_fifo_full;
  logic        llr_in_fifo_full_after_push;
  logic        llr_in_fifo_rd_en;
  logic [7:0]  llr_in_fifo_rd_data;
  logic        llr_in_fifo_empty;
  logic        step_open;
  logic        apriori_done;
  logic        map_soft_en;
  logic        map_soft_we;
  logic [8:0]  map_soft_addr;
  logic [31:0] map_soft_wdata;

  tdfe_llr_in_port u_llr_in_port (
    .clk               (io_clk),
    .rst               (rst_io),
    .port_open         (port_open),
    .llr_in_valid      (llr_in_valid),
    .llr_in_ready      (llr_in_ready),
    .step_open         (step_open),
    .fifo_wr_en              (llr_in_fifo_wr_en),
    .fifo_wr_full            (llr_in_fifo_full),
    .fifo_wr_full_after_push (llr_in_fifo_full_after_push)
  );

  tdfe_async_fifo #(.WIDTH(8), .DEPTH(8)) u_llr_in_fifo (
    .wr_clk             (io_clk),
    .wr_rst             (rst_io),
    .wr_en              (llr_in_fifo_wr_en),
    .wr_data            (llr_in_data),
    .wr_full            (llr_in_fifo_full),
    .wr_full_after_push (llr_in_fifo_full_after_push),
    .wr_empty           (),
    .rd_clk             (core_clk),
    .rd_rst             (rst_ctl),
    .rd_en              (llr_in_fifo_rd_en),
    .rd_data            (llr_in_fifo_rd_data),
    .rd_empty           (llr_in_fifo_empty)
  );

  tdfe_soft_mapper u_mapper (
    .clk           (clk_map),
    .rst           (rst_ctl),
    .apriori_start (apriori_start),
    .apriori_done  (apriori_done),
    .busy          (map_busy),
    .step_open     (step_open),
    .fifo_rd_data  (llr_in_fifo_rd_data),
    .fifo_rd_empty (llr_in_fifo_empty),
    .fifo_rd_en    (llr_in_fifo_rd_en),
    .soft_en       (map_soft_en),
    .soft_we       (map_soft_we),
    .soft_addr     (map_soft_addr),
    .soft_wdata    (map_soft_wdata)
  );

  // LLR OUTPUT PATH
  logic        out_wr_en;
  logic [7:0]  out_wr_data;
  logic        out_full;
  logic        out_empty;
  logic        llr_out_fifo_rd_en;
  logic [7:0]  llr_out_fifo_rd_data;
  logic        llr_out_fifo_empty;
  logic        drained;
  logic        drained_sync;

  tdfe_async_fifo #(.WIDTH(8), .DEPTH(16)) u_llr_out_fifo (
    .wr_clk             (core_clk),
    .wr_rst             (rst_ctl),
    .wr_en              (out_wr_en),
    .wr_data            (out_wr_data),
    .wr_full            (out_full),
    .wr_full_after_push (),
    .wr_empty           (out_empty),
    .rd_clk             (io_clk),
    .rd_rst             (rst_io),
    .rd_en              (llr_out_fifo_rd_en),
    .rd_data            (llr_out_fifo_rd_data),
    .rd_empty           (llr_out_fifo_empty)
  );

  tdfe_llr_out_port u_llr_out_port (
    .clk           (io_clk),
    .rst           (rst_io),
    .port_open     (port_open),
    .llr_out_ready (llr_out_ready),
    .llr_out_data  (llr_out_data),
    .llr_out_valid (llr_out_valid),
    .fifo_rd_data  (llr_out_fifo_rd_data),
    .fifo_rd_empty (llr_out_fifo_empty),
    .fifo_rd_en    (llr_out_fifo_rd_en),
    .drained       (drained)
  );

  tdfe_sync u_drained_sync (
    .clk (core_clk),
    .d   (drained),
    .q   (drained_sync)
  );

  // SOFT MEMORY
  logic        seq_soft_en;
  logic        seq_soft_we;
  logic [8:0]  seq_soft_addr;
  logic [31:0] seq_soft_wdata;
  logic [31:0] soft_rdata;
  logic        soft_req_tapsel;
  logic [8:0]  soft_addr_tapsel;

  // The mapper owns the soft memory while it runs, and the sequencer, which grants the tap selector, at other times
  tdfe_sram_1p u_soft (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (map_busy ? map_soft_en    : seq_soft_en),
    .we    (map_busy ? map_soft_we    : seq_soft_we),
    .addr  (map_busy ? map_soft_addr  : seq_soft_addr),
    .wdata (map_busy ? map_soft_wdata : seq_soft_wdata),
    .rdata (soft_rdata)
  );

  // SNAPSHOT MEMORY
  logic        seq_snap_en;
  logic        seq_snap_we;
  logic [8:0]  seq_snap_addr;
  logic [31:0] seq_snap_wdata;

  // The memory window reads only while the sequencer is idle
  tdfe_sram_1p u_snapshot (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (win_snap_en | seq_snap_en),
    .we    (~win_snap_en & seq_snap_we),
    .addr  (win_snap_en ? win_addr : seq_snap_addr),
    .wdata (seq_snap_wdata),
    .rdata (snap_rdata)
  );

  // ENERGY MEMORY
  logic        tap_energy_en;
  logic        tap_energy_we;
  logic [8:0]  tap_energy_addr;
  logic [31:0] tap_energy_wdata;

  tdfe_sram_1p u_energy (
    .clk   (core_clk),
    .rst   (rst_ctl),
    .en    (win_energy_en | tap_energy_en),
    .we    (~win_energy_en & tap_energy_we),
    .addr  (win_energy_en ? win_addr : tap_energy_addr),
    .wdata (tap_energy_wdata),
    .rdata (energy_rdata)
  );

  // P MEMORIES
  logic        p0_rd_en;
  logic [8:0]  p0_rd_addr;
  logic [31:0] p0_rd_data;
  logic        p0_wr_en;
  logic [8:0]  p0_wr_addr;
  logic [31:0] p0_wr_data;
  logic        p1_rd_en;
  logic [8:0]  p1_rd_addr;
  logic [31:0] p1_rd_data;
  logic        p1_wr_en;
  logic [8:0]  p1_wr_addr;
  logic [31:0] p1_wr_data;

  tdfe_sram_2p u_p0 (
    .clk     (clk_rls),
    .rst     (rst_ctl),
    .rd_en   (p0_rd_en),
    .rd_addr (p0_rd_addr),
    .rd_data (p0_rd_data),
    .wr_en   (p0_wr_en),
    .wr_addr (p0_wr_addr),
    .wr_data (p0_wr_data)
  );

  tdfe_sram_2p u_p1 (
    .clk     (clk_rls),
    .rst     (rst_ctl),
    .rd_en   (p1_rd_en),
    .rd_addr (p1_rd_addr),
    .rd_data (p1_rd_data),
    .wr_en   (p1_wr_en),
    .wr_addr (p1_wr_addr),
    .wr_data (p1_wr_data)
  );

  // SEQUENCER
  logic         rls_pass_init;
  logic         rls_init_done;
  logic         rls_busy;
  logic         x_we;
  logic [1:0]   x_chan;
  logic [3:0]   x_idx;
  logic [15:0]  x_val;
  logic         z_start;
  logic         z_valid;
  logic [1:0]   z_chan;
  logic [31:0]  z_val;
  logic [31:0]  hm_val;
  logic         z_done;
  logic         x_main_we;
  logic [15:0]  x_main;
  logic         upd_start;
  logic         upd_done;
  logic [1:0]   h_rd_chan;
  logic [3:0]   h_rd_idx;
  logic [31:0]  h_rd_val;
  logic         tap_pass_init;
  logic         tap_pass_first;
  logic         tap_init_done;
  logic         tap_pass_end;
  logic         tap_end_done;
  logic         tap_busy;
  logic         corr_start;
  logic [8:0]   corr_n;
  logic         corr_done;
  logic [5:0]   tap_rd_idx;
  logic [383:0] tap_delay;
  logic [15:0]  main_idx;
  logic [63:0]  tap_enable;
  logic         sic_start;
  logic         sic_in_valid;
  logic [31:0]  sic_z_val;
  logic [31:0]  sic_hm_val;
  logic         sic_valid;
  logic [7:0]   sic_llr_i;
  logic [7:0]   sic_llr_q;
  logic         sic_dec_i;
  logic         sic_dec_q;

  tdfe_sequencer u_seq (
    .clk              (core_clk),
    .rst_ctl          (rst_ctl),
    .cfg_enable       (cfg_enable),
    .cfg_passes       (cfg_passes),
    .cfg_cursor       (cfg_cursor),
    .cfg_window       (cfg_window),
    .cfg_forget       (cfg_forget),
    .cfg_pinit        (cfg_pinit),
    .cfg_shift        (cfg_shift),
    .cfg_gain         (cfg_gain),
    .blk_passes       (blk_passes),
    .blk_cursor       (blk_cursor),
    .blk_window       (blk_window),
    .blk_forget       (blk_forget),
    .blk_pinit        (blk_pinit),
    .blk_shift        (blk_shift),
    .blk_gain         (blk_gain),
    .accept_frame     (accept_frame),
    .load_started     (load_started),
    .load_done        (load_done),
    .load_abort       (load_aborted),
    .apriori_start    (apriori_start),
    .apriori_done     (apriori_done),
    .out_wr_en        (out_wr_en),
    .out_wr_data      (out_wr_data),
    .out_full         (out_full),
    .out_empty        (out_empty),
    .drained_sync     (drained_sync),
    .smp_en           (seq_smp_en),
    .smp_addr         (seq_smp_addr),
    .soft_en          (seq_soft_en),
    .soft_we          (seq_soft_we),
    .soft_addr        (seq_soft_addr),
    .soft_wdata       (seq_soft_wdata),
    .soft_rdata       (soft_rdata),
    .soft_req_tapsel  (soft_req_tapsel),
    .soft_addr_tapsel (soft_addr_tapsel),
    .snap_en          (seq_snap_en),
    .snap_we          (seq_snap_we),
    .snap_addr        (seq_snap_addr),
    .snap_wdata       (seq_snap_wdata),
    .rls_pass_init    (rls_pass_init),
    .rls_init_done    (rls_init_done),
    .x_we             (x_we),
    .x_chan           (x_chan),
    .x_idx            (x_idx),
    .x_val            (x_val),
    .z_start          (z_start),
    .z_valid          (z_valid),
    .z_val            (z_val),
    .hm_val           (hm_val),
    .z_done           (z_done),
    .x_main_we        (x_main_we),
    .x_main           (x_main),
    .upd_start        (upd_start),
    .upd_done         (upd_done),
    .h_rd_chan        (h_rd_chan),
    .h_rd_idx         (h_rd_idx),
    .h_rd_val         (h_rd_val),
    .tap_pass_init    (tap_pass_init),
    .tap_pass_first   (tap_pass_first),
    .tap_init_done    (tap_init_done),
    .tap_pass_end     (tap_pass_end),
    .tap_end_done     (tap_end_done),
    .corr_start       (corr_start),
    .corr_n           (corr_n),
    .corr_done        (corr_done),
    .tap_rd_idx       (tap_rd_idx),
    .tap_rd_delay     (tap_rd_word[5:0]),
    .win_tap_idx      (win_tap_idx),
    .sic_start        (sic_start),
    .sic_in_valid     (sic_in_valid),
    .sic_z_val        (sic_z_val),
    .sic_hm_val       (sic_hm_val),
    .sic_valid        (sic_valid),
    .sic_llr_i        (sic_llr_i),
    .sic_llr_q        (sic_llr_q),
    .sic_dec_i        (sic_dec_i),
    .sic_dec_q        (sic_dec_q),
    .seq_state        (seq_state),
    .seq_pass         (seq_pass),
    .seq_idle         (seq_idle),
    .pass_done        (pass_done),
    .block_done       (block_done),
    .cg_en_rls        (cg_en_rls),
    .cg_en_tapsel     (cg_en_tapsel),
    .cg_en_load       (cg_en_load),
    .cg_en_map        (cg_en_map)
  );

  // TRACKER
  tdfe_rls #(.LANES(LANES)) u_rls (
    .clk        (clk_rls),
    .rst_ctl    (rst_ctl),
    .rst_dp     (rst_dp),
    .blk_forget (blk_forget),
    .blk_pinit  (blk_pinit),
    .pass_init  (rls_pass_init),
    .tap_enable (tap_enable),
    .init_done  (rls_init_done),
    .busy       (rls_busy),
    .x_we       (x_we),
    .x_chan     (x_chan),
    .x_idx      (x_idx),
    .x_val      (x_val),
    .main_idx   (main_idx),
    .z_start    (z_start),
    .y0         (sample_rdata[0]),
    .y1         (sample_rdata[1]),
    .y2         (sample_rdata[2]),
    .y3         (sample_rdata[3]),
    .z_valid    (z_valid),
    .z_chan     (z_chan),
    .z_val      (z_val),
    .hm_val     (hm_val),
    .z_done     (z_done),
    .x_main_we  (x_main_we),
    .x_main     (x_main),
    .upd_start  (upd_start),
    .upd_done   (upd_done),
    .h_rd_chan  (h_rd_chan),
    .h_rd_idx   (h_rd_idx),
    .h_rd_val   (h_rd_val),
    .p0_rd_en   (p0_rd_en),
    .p0_rd_addr (p0_rd_addr),
    .p0_rd_data (p0_rd_data),
    .p0_wr_en   (p0_wr_en),
    .p0_wr_addr (p0_wr_addr),
    .p0_wr_data (p0_wr_data),
    .p1_rd_en   (p1_rd_en),
    .p1_rd_addr (p1_rd_addr),
    .p1_rd_data (p1_rd_data),
    .p1_wr_en   (p1_wr_en),
    .p1_wr_addr (p1_wr_addr),
    .p1_wr_data (p1_wr_data)
  );

  // TAP SELECTOR
  tdfe_tap_select u_tapsel (
    .clk          (clk_tapsel),
    .rst_ctl      (rst_ctl),
    .rst_dp       (rst_dp),
    .blk_cursor   (blk_cursor),
    .blk_window   (blk_window),
    .pass_init    (tap_pass_init),
    .pass_first   (tap_pass_first),
    .init_done    (tap_init_done),
    .pass_end     (tap_pass_end),
    .end_done     (tap_end_done),
    .busy         (tap_busy),
    .tap_delay    (tap_delay),
    .main_idx     (main_idx),
    .tap_enable   (tap_enable),
    .tap_rd_idx   (tap_rd_idx),
    .tap_rd_word  (tap_rd_word),
    .corr_start   (corr_start),
    .corr_n       (corr_n),
    .y0           (sample_rdata[0]),
    .y1           (sample_rdata[1]),
    .y2           (sample_rdata[2]),
    .y3           (sample_rdata[3]),
    .corr_done    (corr_done),
    .soft_req     (soft_req_tapsel),
    .soft_addr    (soft_addr_tapsel),
    .soft_rdata   (soft_rdata),
    .energy_en    (tap_energy_en),
    .energy_we    (tap_energy_we),
    .energy_addr  (tap_energy_addr),
    .energy_wdata (tap_energy_wdata),
    .energy_rdata (energy_rdata)
  );

  // COMBINER
  tdfe_sic u_sic (
    .clk       (core_clk),
    .rst       (rst_ctl),
    .blk_shift (blk_shift),
    .blk_gain  (blk_gain),
    .start     (sic_start),
    .in_valid  (sic_in_valid),
    .z_val     (sic_z_val),
    .hm_val    (sic_hm_val),
    .out_valid (sic_valid),
    .llr_i     (sic_llr_i),
    .llr_q     (sic_llr_q),
    .dec_i     (sic_dec_i),
    .dec_q     (sic_dec_q)
  );

endmodule
