`timescale 1ns/1ps

module lofoten_tdfe_tb;
  import tdfe_tb_pkg::*;

  // RUN SELECTION
  string test_name;
  string cases_dir;
  int    seed;
  real   core_period;
  real   watchdog_us;

  // CLOCKS
  localparam real IO_PERIOD  = 40.0;
  localparam real SPI_HALF   = 50.0;
  localparam real CORE_PHASE = 1.37;
  localparam real IO_PHASE   = 3.10;

  logic core_clk = 1'b0;
  logic io_clk   = 1'b0;
  bit   core_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    #(CORE_PHASE);
    forever begin
      if (core_run)
        core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(IO_PHASE);
    forever begin
      io_clk = 1'b1;
      #(IO_PERIOD / 2.0);
      io_clk = 1'b0;
      #(IO_PERIOD / 2.0);
    end
  end

  longint core_cycles = 0;
  longint io_edges    = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge io_clk)
    io_edges <= io_edges + 1;

  task automatic wait_until_time(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Time of the first rising edge of io_clk at or after t
  function automatic real io_edge_at_or_after(input real t);
    real k;
    k = $ceil((t - IO_PHASE) / IO_PERIOD);
    return IO_PHASE + k * IO_PERIOD;
  endfunction

  // PINS
  logic       rst_n;
  logic [7:0] smp_data;
  logic       smp_valid;
  logic       smp_first;
  logic [7:0] llr_in_data;
  logic       llr_in_valid;
  logic       llr_in_ready;
  logic [7:0] llr_out_data;
  logic       llr_out_valid;
  logic       llr_out_ready;
  logic       irq;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       test_mode;
  logic       scan_en;

  lofoten_tdfe dut (
    .core_clk      (core_clk),
    .io_clk        (io_clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_in_ready  (llr_in_ready),
    .llr_out_data  (llr_out_data),
    .llr_out_valid (llr_out_valid),
    .llr_out_ready (llr_out_ready),
    .irq           (irq),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f us [%s] %s", $realtime / 1000.0, test_name, message);
    if (errors >= 40)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.3f us [%s] %s", $realtime / 1000.0, test_name, message);
  endtask

  task automatic finish_run();
    if (rls_check_bound && rls_recursions > 0) begin
      note($sformatf("%0d RLS recursions measured", rls_recursions));
      $display("FIGURE rls_recursion_cycles %0d", rls_recursion_max);
    end else if (rls_check_bound && out_total > 0) begin
      errors++;
      $display("ERROR %0.3f us [%s] no RLS recursion measured in a run that sent %0d LLRs", $realtime / 1000.0,
               test_name, out_total);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // TEST VECTORS
  localparam int CASE_A  = 0;
  localparam int CASE_B  = 1;
  localparam int CASE_P1 = 2;
  localparam int CASES   = 3;

  logic [23:0] case_config   [CASES][5];
  logic [7:0]  case_samples  [CASES][FRAME_BYTES];
  logic        case_pilot    [CASES][SYMBOLS];
  logic        case_bits     [CASES][LLRS];
  logic [7:0]  case_apriori  [CASES][4][LLRS];
  logic [7:0]  case_ext      [CASES][4][LLRS];
  logic [31:0] case_snapshot [CASES][512];
  logic [31:0] case_energy   [CASES][512];
  logic [31:0] case_taps     [CASES][64];
  int          case_passes   [CASES];
  bit          case_loaded   [CASES] = '{default: 1'b0};

  function automatic string case_name(input int id);
    case (id)
      CASE_A:  return "block_a";
      CASE_B:  return "block_b";
      default: return "block_p1";
    endcase
  endfunction

  task automatic load_case(input int id);
    logic [23:0] config_words [5];
    logic [7:0]  bytes        [FRAME_BYTES];
    logic [3:0]  flags        [SYMBOLS];
    logic [3:0]  bits         [LLRS];
    logic [7:0]  llrs         [LLRS];
    logic [31:0] words        [512];
    logic [31:0] tap_words    [64];
    string       path;

    if (case_loaded[id])
      return;
    path = {cases_dir, "/", case_name(id), "/"};
    $readmemh({path, "config"}, config_words);
    $readmemh({path, "samples"}, bytes);
    $readmemh({path, "pilots"}, flags);
    $readmemh({path, "bits"}, bits);
    foreach (bits[i])
      case_bits[id][i] = bits[i][0];
    $readmemh({path, "snapshot"}, words);
    foreach (words[i])
      case_snapshot[id][i] = words[i];
    $readmemh({path, "energy"}, words);
    foreach (words[i])
      case_energy[id][i] = words[i];
    $readmemh({path, "taps"}, tap_words);
    foreach (tap_words[i])
      case_taps[id][i] = tap_words[i];
    foreach (config_words[i])
      case_config[id][i] = config_words[i];
    foreach (bytes[i])
      case_samples[id][i] = bytes[i];
    foreach (flags[i])
      case_pilot[id][i] = flags[i][0];

    case_passes[id] = 4;
    foreach (config_words[i])
      if (config_words[i][23:16] == 8'(REG_PASSES))
        case_passes[id] = int'(config_words[i][1:0]) + 1;

    for (int p = 0; p < case_passes[id]; p++) begin
      $readmemh($sformatf("%sapriori_p%0d", path, p + 1), llrs);
      foreach (llrs[i])
        case_apriori[id][p][i] = llrs[i];
      $readmemh($sformatf("%sext_p%0d", path, p + 1), llrs);
      foreach (llrs[i])
        case_ext[id][p][i] = llrs[i];
    end

    if ($isunknown(case_samples[id][FRAME_BYTES - 1]) || $isunknown(case_ext[id][case_passes[id] - 1][LLRS - 1])
        || $isunknown(case_taps[id][63]) || $isunknown(case_config[id][4]))
      fail($sformatf("test vectors of %s are incomplete in %s", case_name(id), cases_dir));
    case_loaded[id] = 1'b1;
  endtask

  // PORT EXPECTATIONS
  // expect_step follows the block sequence of the interface as the bench has driven it. The port
  // engine flags every handshake and every open port (llr_in_ready or llr_out_valid high) that
  // the current step does not allow.
  typedef enum int {
    STEP_CLOSED,   // no block: both ports must stay closed
    STEP_APRIORI,  // the chip takes 1,024 a-priori LLRs
    STEP_OUTPUT,   // the chip sends 1,024 extrinsic LLRs
    STEP_RESET     // a reset is closing the ports; transfers allowed until close_edge
  } step_t;

  step_t  expect_step = STEP_CLOSED;
  longint close_edge = 0;      // first io_clk edge number at which no transfer may happen
  bit     engine_on = 1'b0;    // port checks after the first reset

  // block in progress, as the bench acts as decoder
  int  block_case = 0;
  int  block_passes = 1;
  int  block_pass = 1;         // 1 to 4
  bit  block_compare = 1'b0;   // compare extrinsic LLRs with the case vectors
  int  block_compare_limit = 0; // compare only the first N LLRs of each pass
  int  in_taken = 0;
  int  out_count = 0;
  int  out_total = 0;          // extrinsic LLRs over the whole run
  int  blocks_seen = 0;        // blocks whose last LLR the bench has taken
  int  pass_mismatches = 0;
  int  mismatches = 0;
  logic [7:0] rx_llr [LLRS];

  // LLR SOURCE
  // SRC_FORCE offers random LLRs whenever no a-priori input is due, and after the 1,024th
  typedef enum int {SRC_STREAM, SRC_GAPS, SRC_FORCE} source_mode_t;
  source_mode_t source_mode = SRC_STREAM;
  logic [7:0] src_llr [LLRS];
  bit         src_enable = 1'b0;
  int         src_hold = 0;    // edges before the first offer
  int         src_gap = 0;

  // LLR SINK
  typedef enum int {SINK_READY, SINK_LIGHT, SINK_EVERY, SINK_HOLD, SINK_RANDOM} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int         stall_left = 0;
  int         stall_gap = 0;
  int         stall_next = 1;
  int         stall_count = 0;

  // FIGURES
  longint fig_start_cycles = 0;
  longint fig_done_cycles = 0;
  longint fig_wait_cycles = 0;
  longint fig_last_cycles = 0;
  bit     fig_waiting = 1'b0;
  bit     fig_on = 1'b0;

  // RESET TRACKING
  longint rst_fall_edge = 0;

  always @(negedge rst_n)
    rst_fall_edge = io_edges;

  function automatic bit rst_n_closing(input longint next_edge);
    // A two-flop synchronizer and the port flop close the ports by the fifth edge after rst_n falls
    return rst_n === 1'b0 && next_edge >= rst_fall_edge + 5;
  endfunction

  function automatic logic sink_decide();
    case (sink_mode)
      SINK_READY:  return 1'b1;
      SINK_HOLD:   return 1'b0;
      SINK_LIGHT:  return $urandom_range(7) != 0;
      SINK_RANDOM: return $urandom_range(1) != 0;
      default: begin
        // every stall length from one edge upwards while an LLR is waiting, then random lengths
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (stall_gap > 0) begin
          stall_gap--;
          return 1'b1;
        end
        if (llr_out_valid === 1'b1) begin
          stall_count++;
          if (stall_next <= 48)
            stall_left = stall_next++;
          else if (stall_count % 97 == 0)
            stall_left = 2500;
          else
            stall_left = $urandom_range(1, 200);
          stall_gap = $urandom_range(0, 3);
          stall_left--;
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  task automatic begin_apriori_step(input bit from_decoder);
    in_taken = 0;
    if (from_decoder) begin
      for (int i = 0; i < LLRS; i++)
        src_llr[i] = decoder_llr(case_pilot[block_case][i / 2], case_apriori[block_case][0][i], rx_llr[i]);
      if (block_compare && pass_mismatches == 0)
        for (int i = 0; i < LLRS; i++)
          if (src_llr[i] !== case_apriori[block_case][block_pass - 1][i]) begin
            fail($sformatf("decoder rule: pass %0d a-priori LLR %0d is %02h, the case file has %02h",
                           block_pass, i, src_llr[i], case_apriori[block_case][block_pass - 1][i]));
            break;
          end
    end else begin
      for (int i = 0; i < LLRS; i++)
        src_llr[i] = case_apriori[block_case][0][i];
    end
    src_hold = 1;
    src_enable = 1'b1;
    expect_step = STEP_APRIORI;
  endtask

  // TRAINING SYMBOLS
  // Without a phase reference pass 1 can lock to a rotated channel and send every LLR with the
  // wrong sign while matching a model written from the same rules. The signs of the pass-1 LLRs on
  // data symbols are therefore also held against the bits that were sent.
  task automatic check_training(input int id);
    int errors;
    int data_bits;
    errors = 0;
    data_bits = 0;
    for (int i = 0; i < LLRS; i++)
      if (!case_pilot[id][i / 2]) begin
        data_bits++;
        if (rx_llr[i][7] != case_bits[id][i])
          errors++;
      end
    if (errors * 10 > data_bits)
      fail($sformatf("%s pass 1: %0d of %0d data bits decided wrong", case_name(id), errors, data_bits));
    else
      note($sformatf("%s pass 1: %0d of %0d data bits decided wrong", case_name(id), errors, data_bits));
  endtask

  task automatic take_out_llr(input logic [7:0] data);
    logic [7:0] expected;
    out_total++;
    if (expect_step == STEP_RESET)
      return;
    if (expect_step != STEP_OUTPUT) begin
      fail($sformatf("LLR %02h sent in step %s (pass %0d, %0d taken, %0d sent)", data, expect_step.name(),
                     block_pass, in_taken, out_count));
      return;
    end
    if ($isunknown(data))
      fail($sformatf("pass %0d LLR %0d is unknown (%b)", block_pass, out_count, data));
    rx_llr[out_count] = data;
    expected = case_ext[block_case][block_pass - 1][out_count];
    if (block_compare && out_count < block_compare_limit && data !== expected) begin
      pass_mismatches++;
      mismatches++;
      if (pass_mismatches <= 8)
        fail($sformatf("%s pass %0d LLR %0d (symbol %0d %s): expected %0d, got %0d", case_name(block_case),
                       block_pass, out_count, out_count / 2, out_count % 2 ? "Q" : "I",
                       signed8(expected), signed8(data)));
    end
    out_count++;
    if (out_count == LLRS) begin
      if (block_pass == 1 && block_compare_limit == LLRS)
        check_training(block_case);
      if (pass_mismatches > 0)
        fail($sformatf("%s pass %0d: %0d of %0d compared LLRs differ", case_name(block_case), block_pass,
                       pass_mismatches, block_compare_limit));
      else if (block_compare)
        note($sformatf("%s pass %0d: %0d LLRs match", case_name(block_case), block_pass, block_compare_limit));
      if (block_pass < block_passes) begin
        block_pass++;
        begin_apriori_step(1'b1);
        pass_mismatches = 0;
        out_count = 0;
      end else begin
        expect_step = STEP_CLOSED;
        blocks_seen++;
        if (fig_on) begin
          fig_done_cycles = core_cycles;
          fig_on = 1'b0;
        end
      end
    end
  endtask

  task automatic take_in_llr();
    if (expect_step == STEP_RESET)
      return;
    if (expect_step != STEP_APRIORI) begin
      fail($sformatf("a-priori LLR taken in step %s (pass %0d, %0d taken, %0d sent)", expect_step.name(),
                     block_pass, in_taken, out_count));
      return;
    end
    in_taken++;
    if (in_taken == LLRS) begin
      expect_step = STEP_OUTPUT;
      out_count = 0;
      pass_mismatches = 0;
      if (block_pass == 1 && fig_on) begin
        fig_start_cycles = core_cycles;
        fig_wait_cycles = 0;
      end
    end
  endtask

  // PORT ENGINE
  // Inputs change at the falling edge of io_clk, so every handshake of the next rising edge is known
  // here: llr_out_valid and llr_in_ready come from flops and hold until that edge.
  always @(negedge io_clk) begin : port_engine
    logic   ready_next;
    logic   valid_next;
    logic [7:0] data_next;
    longint next_edge;

    next_edge = io_edges + 1;

    if (fig_waiting)
      fig_wait_cycles += core_cycles - fig_last_cycles;
    fig_last_cycles = core_cycles;
    fig_waiting = 1'b0;

    if (engine_on && expect_step == STEP_RESET && next_edge >= close_edge)
      expect_step = STEP_CLOSED;

    // sink
    ready_next = sink_decide();
    llr_out_ready = ready_next;
    if (engine_on) begin
      if ($isunknown(llr_out_valid) || $isunknown(llr_in_ready) || $isunknown(irq))
        fail($sformatf("port output unknown: llr_out_valid %b llr_in_ready %b irq %b", llr_out_valid,
                       llr_in_ready, irq));
      if (llr_out_valid === 1'b1 && rst_n_closing(next_edge))
        fail("llr_out_valid high while rst_n is low");
      if (llr_out_valid === 1'b1 && expect_step == STEP_CLOSED)
        fail($sformatf("llr_out_valid high with no block output due (%0d LLRs sent so far)", out_total));
      if (llr_out_valid === 1'b1 && expect_step == STEP_APRIORI)
        fail($sformatf("llr_out_valid high during the a-priori input of pass %0d (%0d taken)", block_pass,
                       in_taken));
      if (llr_out_valid === 1'b1 && ready_next)
        take_out_llr(llr_out_data);
    end

    // source
    valid_next = 1'b0;
    data_next = 8'($urandom);
    if (src_enable && expect_step == STEP_APRIORI) begin
      if (src_hold > 0) begin
        src_hold--;
      end else if (source_mode == SRC_GAPS && src_gap > 0) begin
        src_gap--;
      end else begin
        valid_next = 1'b1;
        data_next = src_llr[in_taken];
      end
    end else if (source_mode == SRC_FORCE) begin
      valid_next = 1'b1;
    end
    llr_in_valid = valid_next;
    llr_in_data = data_next;

    if (engine_on) begin
      if (llr_in_ready === 1'b1 && rst_n_closing(next_edge))
        fail("llr_in_ready high while rst_n is low");
      if (llr_in_ready === 1'b1 && expect_step == STEP_CLOSED)
        fail("llr_in_ready high with no a-priori input due");
      if (llr_in_ready === 1'b1 && expect_step == STEP_OUTPUT)
        fail($sformatf("llr_in_ready high before the decoder has collected pass %0d (%0d of 1024 sent)",
                       block_pass, out_count));
      if (valid_next && llr_in_ready === 1'b1) begin
        take_in_llr();
        if (source_mode == SRC_GAPS)
          src_gap = ($urandom_range(15) == 0) ? $urandom_range(1, 40) : $urandom_range(0, 2);
      end
      if (fig_on && block_pass > 1 && expect_step == STEP_APRIORI && llr_in_ready === 1'b1 && !valid_next)
        fig_waiting = 1'b1;
    end
  end

  // SAMPLE PORT
  task automatic sample_idle();
    smp_valid = 1'b0;
    smp_first = 1'($urandom);
    smp_data = 8'($urandom);
  endtask

  // Send bytes first_byte to first_byte + count - 1 of a case's frame; the first byte of the frame
  // carries smp_first. With start_ns set, the first byte is taken at the first io_clk edge at or
  // after that time.
  task automatic send_bytes(input int id, input int first_byte, input int count, input bit gaps = 1'b0,
                            input real start_ns = 0.0);
    @(negedge io_clk);
    if (start_ns > 0.0)
      while ($realtime + IO_PERIOD / 2.0 < start_ns - 0.001)
        @(negedge io_clk);
    for (int i = first_byte; i < first_byte + count; i++) begin
      if (i != first_byte) begin
        @(negedge io_clk);
        if (gaps)
          while ($urandom_range(5) == 0) begin
            sample_idle();
            @(negedge io_clk);
          end
      end
      smp_valid = 1'b1;
      smp_first = (i == 0);
      smp_data = case_samples[id][i];
    end
    @(negedge io_clk);
    sample_idle();
  endtask

  // A whole frame that the chip is expected to load; the a-priori step begins after its last byte
  task automatic send_frame(input int id, input bit gaps = 1'b0, input real start_ns = 0.0);
    send_bytes(id, 0, FRAME_BYTES, gaps, start_ns);
    begin_apriori_step(1'b0);
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz. The chip launches read data on rising edges, so the bench samples spi_miso
  // just before the next rising edge. With min_cs, spi_cs_n rises 45 ns after the last rising edge,
  // the earliest that the SPI input delay allows, and stays high for the minimum 100 ns.
  bit spi_busy = 1'b0;

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] wdata,
                           output logic [15:0] rdata, input int edges = 0, input bit min_cs = 1'b0,
                           input bit quiet = 1'b0);
    logic [31:0] bits;
    int          total;

    while (spi_busy)
      #(SPI_HALF);
    spi_busy = 1'b1;
    total = write ? 24 : 32;
    if (edges == 0)
      edges = total;
    bits = {write, address, write ? wdata : 16'h0000, 8'h00};
    rdata = 16'h0000;

    spi_cs_n = 1'b0;
    for (int k = 1; k <= edges; k++) begin
      spi_mosi = (k <= 24) ? bits[32 - k] : 1'($urandom);
      #(SPI_HALF);
      if (!write && k >= 17 && k <= 32)
        rdata[32 - k] = spi_miso;
      else if (engine_on && !quiet && k >= 2 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before edge %0d of a %s of %s", spi_miso, k, write ? "write" : "read",
                       register_name(address)));
      spi_sclk = 1'b1;
      if (k == edges && min_cs) begin
        #45.0;
        spi_cs_n = 1'b1;
        #(SPI_HALF - 45.0);
        spi_sclk = 1'b0;
      end else begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end
    spi_mosi = 1'($urandom);
    if (min_cs) begin
      #(100.0 - (SPI_HALF - 45.0));
    end else begin
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #100.0;
    end
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input bit min_cs = 1'b0);
    logic [15:0] unused;
    spi_frame(1'b1, address, data, unused, 0, min_cs);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data, input bit min_cs = 1'b0);
    spi_frame(1'b0, address, 16'h0000, data, 0, min_cs);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask = 16'hFFFF, input string what = "");
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %04h, expected %04h (mask %04h) %s", register_name(address), value, expected,
                     mask, what));
  endtask

  // Time of the 24th rising edge of the last write started with spi_write_timed
  real spi_last_edge_ns = 0.0;

  // A write whose 24th rising edge falls at edge_ns
  task automatic spi_write_at(input real edge_ns, input logic [6:0] address, input logic [15:0] data);
    real start;
    start = edge_ns - 24.0 * 2.0 * SPI_HALF + SPI_HALF;
    if (start > $realtime)
      wait_until_time(start);
    spi_last_edge_ns = $realtime + 24.0 * 2.0 * SPI_HALF - SPI_HALF;
    spi_write(address, data);
  endtask

  // MEMORY WINDOW
  task automatic memory_read(input int memory, input int address, output logic [31:0] word);
    logic [15:0] high;
    logic [15:0] low;
    spi_write(REG_MEM_ADDR, 16'((memory << 9) | address));
    spi_read(REG_MEM_DATA_HI, high);
    spi_read(REG_MEM_DATA_LO, low);
    word = {high, low};
  endtask

  task automatic check_memory(input int id, input int memory, input int address);
    logic [31:0] word;
    logic [31:0] expected;
    memory_read(memory, address, word);
    case (memory)
      0:       expected = case_snapshot[id][address];
      1:       expected = case_energy[id][address];
      default: expected = case_taps[id][address];
    endcase
    if (word !== expected)
      fail($sformatf("%s memory %0d word %03h: expected %08h, got %08h", case_name(id), memory, address,
                     expected, word));
  endtask

  // RESETS
  // Drive every input at random, as a board might before reset, so that the chip starts from
  // whatever state that leaves.
  task automatic random_inputs(input int io_cycles);
    fork
      begin
        repeat (io_cycles) begin
          @(negedge io_clk);
          smp_valid = 1'($urandom);
          smp_first = 1'($urandom);
          smp_data = 8'($urandom);
          test_mode = ($urandom_range(7) == 0);
          scan_en = 1'($urandom);
        end
      end
      begin
        repeat (io_cycles * 4 / 5) begin
          spi_sclk = 1'($urandom);
          spi_cs_n = 1'($urandom);
          spi_mosi = 1'($urandom);
          #(SPI_HALF);
        end
      end
    join
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    sample_idle();
  endtask

  // rst_n low for io_cycles periods of io_clk, starting now
  task automatic pulse_rst_n(input int io_cycles = RST_N_MIN_IO);
    expect_step = STEP_RESET;
    close_edge = io_edges + 1 + 1000000;
    src_enable = 1'b0;
    rst_n = 1'b0;
    #(io_cycles * IO_PERIOD);
    rst_n = 1'b1;
    close_edge = io_edges + 1;
  endtask

  // Earliest time at which the interface has every port open again after rst_n rose at rise_ns
  function automatic real open_after_rst_n(input real rise_ns);
    return io_edge_at_or_after(rise_ns + OPEN_AFTER_IO * IO_PERIOD);
  endfunction

  // A soft reset whose write completes at edge_ns (0: as soon as possible). Transfers are allowed
  // until the reset has had its full length, and every port must be closed from then on.
  task automatic soft_reset(input logic [15:0] ctrl_value, input real edge_ns = 0.0);
    if (edge_ns == 0.0)
      edge_ns = $realtime + 24.0 * 2.0 * SPI_HALF + 200.0;
    fork
      begin
        wait_until_time(edge_ns);
        expect_step = STEP_RESET;
        close_edge = io_edges + 1 + SOFT_RESET_IO;
        src_enable = 1'b0;
      end
      spi_write_at(edge_ns, REG_CTRL, ctrl_value);
    join
  endtask

  function automatic real soft_reset_end(input real edge_ns);
    return io_edge_at_or_after(edge_ns + SOFT_RESET_IO * IO_PERIOD);
  endfunction

  // First reset of every run: random inputs, then rst_n at its minimum length
  task automatic power_on();
    rst_n = 1'($urandom);
    llr_out_ready = 1'b0;
    llr_in_valid = 1'b0;
    llr_in_data = 8'h00;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    sample_idle();
    random_inputs(60);
    #7.3;
    pulse_rst_n();
    engine_on = 1'b1;
    #(OPEN_AFTER_IO * IO_PERIOD);
  endtask

  // BLOCK CONTROL
  task automatic configure_case(input int id, input int passes = 0);
    for (int i = 0; i < 5; i++) begin
      logic [6:0]  address;
      logic [15:0] value;
      address = case_config[id][i][22:16];
      value = case_config[id][i][15:0];
      if (address == REG_PASSES && passes != 0)
        value = 16'(passes - 1);
      spi_write(address, value);
    end
  endtask

  // Arm the bench for a block: the run then sends the frame
  task automatic arm_block(input int id, input int passes, input bit compare = 1'b1, input int limit = LLRS);
    block_case = id;
    block_passes = passes;
    block_pass = 1;
    block_compare = compare;
    block_compare_limit = limit;
    in_taken = 0;
    out_count = 0;
    pass_mismatches = 0;
  endtask

  task automatic wait_step(input string what, input real timeout_us, input step_t step);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (expect_step != step && $realtime < limit)
      @(negedge io_clk);
    if (expect_step != step)
      fail($sformatf("timed out after %0.1f us waiting for %s", timeout_us, what));
  endtask

  task automatic wait_out(input int count, input real timeout_us);
    real limit;
    int  pass;
    limit = $realtime + timeout_us * 1000.0;
    pass = block_pass;
    while (!(expect_step == STEP_OUTPUT && out_count >= count) && $realtime < limit)
      @(negedge io_clk);
    if (!(expect_step == STEP_OUTPUT && out_count >= count))
      fail($sformatf("timed out after %0.1f us waiting for LLR %0d of pass %0d (%0d sent, step %s)", timeout_us,
                     count, pass, out_count, expect_step.name()));
  endtask

  task automatic wait_block(input real timeout_us);
    real limit;
    int  target;
    limit = $realtime + timeout_us * 1000.0;
    target = blocks_seen + 1;
    while (blocks_seen < target && $realtime < limit)
      @(negedge io_clk);
    if (blocks_seen < target)
      fail($sformatf("timed out after %0.1f us waiting for the end of the block (pass %0d, %0d taken, %0d sent)",
                     timeout_us, block_pass, in_taken, out_count));
  endtask

  task automatic wait_irq(input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (irq !== 1'b1 && $realtime < limit)
      @(negedge io_clk);
    if (irq !== 1'b1)
      fail($sformatf("irq not raised within %0.1f us", timeout_us));
  endtask

  // DONE follows the last LLR within the end-of-pass work (energy profile)
  real done_timeout_us = 100.0;

  // Pass time: at 2,000 core_clk cycles a symbol, a pass is at most 9 ms
  function automatic real pass_timeout_us();
    return 2000.0 * SYMBOLS * core_period / 1000.0 + 200.0;
  endfunction

  `include "tdfe_tb_runs.svh"

  // WATCHDOG
  // Limits in simulated time, about twice what each run needs at 2,000 core_clk cycles a symbol
  initial begin
    string run;
    if (!$value$plusargs("test=%s", run))
      run = "workload";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      case (run)
        "workload":     watchdog_us = 90000.0;
        "stalls":       watchdog_us = 30000.0;
        "resets_sweep": watchdog_us = 20000.0;
        "sram_reset":   watchdog_us = 20000.0;
        default:        watchdog_us = 10000.0;
      endcase
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  `include "tdfe_tb_test_mode.svh"

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("core_clk %0.2f ns, seed %0d", core_period, seed));

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "spi":          run_spi();
      "resets":       run_resets();
      "resets_soft":  run_resets_soft();
      "resets_sweep": run_resets_sweep();
      "test_mode":    run_test_mode();
      "errors":       run_errors();
      "limits":       run_limits();
      "sram_reset":   run_sram_reset();
      "xcheck":       run_xcheck();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
