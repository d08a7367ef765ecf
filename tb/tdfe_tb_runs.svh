  // BACKGROUND TRAFFIC
  bit sample_traffic_on = 1'b0;
  bit spi_traffic_on = 1'b0;

  // Bytes of a case's frame from its first byte on, until stopped
  task automatic sample_traffic(input int id, input real start_ns = 0.0);
    int i;
    i = 0;
    @(negedge io_clk);
    if (start_ns > 0.0)
      while ($realtime + IO_PERIOD / 2.0 < start_ns - 0.001)
        @(negedge io_clk);
    while (sample_traffic_on && i < FRAME_BYTES) begin
      smp_valid = 1'b1;
      smp_first = (i == 0);
      smp_data = case_samples[id][i];
      i++;
      @(negedge io_clk);
    end
    sample_idle();
  endtask

  // Stop the traffic two edges before a frame whose first byte is taken at start_ns
  task automatic stop_sample_traffic(input real start_ns);
    wait_until_time(start_ns - 2.0 * IO_PERIOD - 1.0);
    sample_traffic_on = 1'b0;
  endtask

  // Reads only, so that no write can land after a reset that the run checks
  task automatic spi_traffic();
    logic [15:0] value;
    while (spi_traffic_on) begin
      spi_read(REG_SCRATCH, value, 1'b1);
      spi_read(REG_IRQ_STATUS, value, 1'b1);
    end
  endtask

  // Registers that every soft reset must keep
  logic [15:0] kept_value [16] = '{default: 16'h0000};

  task automatic write_kept_registers();
    kept_value[REG_IRQ_ENABLE] = IRQ_MEMERR;
    kept_value[REG_SCRATCH] = 16'($urandom);
    spi_write(REG_IRQ_ENABLE, kept_value[REG_IRQ_ENABLE]);
    spi_write(REG_SCRATCH, kept_value[REG_SCRATCH]);
  endtask

  task automatic check_kept_registers(input int id, input int passes, input string what);
    for (int i = 0; i < 4; i++) begin
      logic [6:0]  address;
      logic [15:0] value;
      address = case_config[id][i][22:16];
      value = case_config[id][i][15:0];
      if (address == REG_PASSES)
        value = 16'(passes - 1);
      expect_register(address, value, 16'hFFFF, what);
    end
    expect_register(REG_IRQ_ENABLE, kept_value[REG_IRQ_ENABLE], 16'hFFFF, what);
    expect_register(REG_SCRATCH, kept_value[REG_SCRATCH], 16'hFFFF, what);
    expect_register(REG_CTRL, CTRL_ENABLE, 16'hFFFF, what);
  endtask

  // Pass-1 LLRs of block_a after a reset: the frame's first byte at start_ns
  task automatic short_block_after(input string what, input real start_ns, input int check_llrs = 32);
    arm_block(CASE_A, 1, 1'b1, check_llrs);
    send_frame(CASE_A, 1'b0, start_ns);
    wait_out(check_llrs, pass_timeout_us() * check_llrs / LLRS + 400.0);
    note($sformatf("after %s: frame taken, %0d LLRs checked", what, check_llrs));
  endtask

  // WORKLOAD
  // symbol_cycles: core_clk cycles from the io_clk edge that takes the 1,024th pass-1 a-priori LLR to
  // the first io_clk edge that sees irq high for IRQ_STATUS.DONE, less every core_clk cycle of an
  // io_clk cycle in which llr_in_ready is high in a later pass and the bench holds llr_in_valid low,
  // divided by 2,048 (512 symbols in each of four passes). The bench offers its a-priori LLRs at once,
  // so that wait is zero unless the chip raises llr_in_ready early.
  task automatic run_workload();
    logic [15:0] status;
    longint      cycles;
    longint      last_llr;
    int          lanes;

    load_case(CASE_A);
    power_on();
    expect_register(REG_ID, CHIP_ID);
    configure_case(CASE_A);
    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
    arm_block(CASE_A, case_passes[CASE_A]);
    sink_mode = SINK_LIGHT;
    source_mode = SRC_STREAM;
    fig_on = 1'b1;
    send_frame(CASE_A);
    wait_block(case_passes[CASE_A] * pass_timeout_us());
    last_llr = fig_done_cycles;
    wait_irq(done_timeout_us);
    fig_done_cycles = core_cycles;
    note($sformatf("DONE %0d core_clk cycles after the last LLR left", fig_done_cycles - last_llr));

    cycles = fig_done_cycles - fig_start_cycles - fig_wait_cycles;
    spi_read(REG_STATUS, status);
    lanes = int'(status[9:8]) + 1;
    note($sformatf("block of %0d passes: %0d core_clk cycles, %0d waiting for a-priori input", block_passes,
                   fig_done_cycles - fig_start_cycles, fig_wait_cycles));
    $display("FIGURE symbol_cycles %0d", (cycles + SYMBOLS * block_passes / 2) / (SYMBOLS * block_passes));
    $display("FIGURE lanes %0d", lanes);

    if (status[2:0] != 3'(STATE_IDLE))
      fail($sformatf("STATUS.STATE is %0d after the block, expected idle", status[2:0]));
    expect_register(REG_BLOCKS_DONE, 16'd1);
    expect_register(REG_FRAMES_DROPPED, 16'd0);
    expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_PASS);

    // memory window after the last pass
    for (int address = 0; address < 64; address++)
      check_memory(CASE_A, 2, address);
    for (int address = 0; address < 512; address++)
      check_memory(CASE_A, 0, address);
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 64; d += 13) begin
        check_memory(CASE_A, 1, (c << 6) | d);
        check_memory(CASE_A, 1, 256 | (c << 6) | d);
      end
    expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_PASS);
  endtask

  // STALLS AND CONSECUTIVE BLOCKS
  // block_a is cut short by RST_IO in pass 1, which keeps the tracker's channel and tap state. block_p1
  // then runs with output stalls of every length and gaps in the a-priori input, and every LLR is
  // compared. block_b follows as soon as irq shows DONE, with configuration for it written while
  // block_p1 still runs, and its first pass-1 LLRs are compared.
  task automatic run_stalls();
    real edge_at;
    int  check_b;

    if (!$value$plusargs("check_b=%d", check_b))
      check_b = 128;
    load_case(CASE_A);
    load_case(CASE_P1);
    load_case(CASE_B);
    power_on();
    configure_case(CASE_A, 1);
    arm_block(CASE_A, 1, 1'b1, 64);
    sink_mode = SINK_LIGHT;
    send_frame(CASE_A);
    wait_out(64, pass_timeout_us());
    edge_at = $realtime + 2600.0;
    soft_reset(CTRL_RST_IO | CTRL_ENABLE, edge_at);
    configure_case(CASE_P1);
    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
    spi_write(REG_IRQ_STATUS, IRQ_ALL);

    arm_block(CASE_P1, case_passes[CASE_P1]);
    sink_mode = SINK_EVERY;
    source_mode = SRC_GAPS;
    send_frame(CASE_P1, 1'b1);
    expect_register(REG_STATUS, 16'(STATE_APRIORI), 16'h001F, "during a-priori input");

    // configuration written during a block acts from the next block
    wait_out(64, pass_timeout_us());
    expect_register(REG_STATUS, 16'(STATE_RUNNING), 16'h001F, "while pass 1 runs");
    spi_write(REG_TAPS, 16'h2A05);
    spi_write(REG_RLS, 16'hF303);
    spi_write(REG_LLR_SCALE, 16'h7F02);
    spi_write(REG_PASSES, 16'h0002);
    wait_out(512, 2.0 * pass_timeout_us());
    configure_case(CASE_B, 1);
    if (irq !== 1'b0)
      fail("irq high before block_p1 is done");

    // the front end holds the next frame until DONE
    wait_block(2.0 * pass_timeout_us());
    note($sformatf("%0d stalls, lengths 1 to %0d each once", stall_count, stall_next - 1));
    if (stall_next <= 48)
      fail($sformatf("only stall lengths up to %0d were applied", stall_next - 1));
    if (out_total != 64 + LLRS)
      fail($sformatf("%0d LLRs sent in block_p1, expected 1024", out_total - 64));
    wait_irq(done_timeout_us);
    sink_mode = SINK_LIGHT;
    source_mode = SRC_FORCE;
    arm_block(CASE_B, 1, 1'b1, check_b);
    fork
      send_frame(CASE_B);
      begin
        spi_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_PASS);
        repeat (4)
          @(negedge io_clk);
        if (irq !== 1'b0)
          fail("irq still high after DONE was cleared");
        expect_register(REG_STATUS, 16'(STATE_LOADING), 16'h001F, "while block_b loads");
      end
    join
    wait_out(check_b, pass_timeout_us() * check_b / LLRS + 400.0);
    expect_register(REG_BLOCKS_DONE, 16'd1);
    expect_register(REG_FRAMES_DROPPED, 16'd0);

    // a soft reset keeps the counters and IRQ_STATUS
    soft_reset(CTRL_RST_CORE | CTRL_ENABLE);
    wait_until_time(soft_reset_end(spi_last_edge_ns));
    expect_register(REG_BLOCKS_DONE, 16'd1, 16'hFFFF, "after RST_CORE");
    expect_register(REG_IRQ_STATUS, IRQ_ABORT, 16'hFFFF, "after RST_CORE");
    source_mode = SRC_FORCE;
    repeat (40)
      @(negedge io_clk);
  endtask

  // SPI
  task automatic check_all_registers(input logic [15:0] shadow [16], input string what);
    for (int address = 0; address < 16; address++) begin
      logic [15:0] value;
      logic [15:0] mask;
      if (address == REG_MEM_DATA_HI || address == REG_MEM_DATA_LO)
        continue;
      mask = (address == REG_STATUS) ? 16'hFCFF : 16'hFFFF;
      spi_read(7'(address), value, 1'b1);
      if ((value & mask) !== (shadow[address] & mask))
        fail($sformatf("%s reads %04h, expected %04h %s", register_name(7'(address)), value, shadow[address],
                       what));
    end
  endtask

  task automatic run_spi();
    logic [15:0] shadow [16];
    logic [15:0] value;
    logic [6:0]  writable [8];
    int          cuts [7] = '{3, 5, 8, 9, 16, 20, 23};

    load_case(CASE_B);
    power_on();

    // reset values of every register in full, and addresses not listed
    for (int address = 0; address < 16; address++) begin
      shadow[address] = reset_value(7'(address));
      expect_register(7'(address), shadow[address], 16'hFFFF, "after rst_n");
    end
    expect_register(7'h10, 16'h0000);
    expect_register(7'h7F, 16'h0000);

    // back-to-back writes, each followed by a read of every register
    writable = '{REG_CTRL, REG_IRQ_ENABLE, REG_PASSES, REG_TAPS, REG_RLS, REG_LLR_SCALE, REG_MEM_ADDR, REG_SCRATCH};
    for (int round = 0; round < 3; round++)
      foreach (writable[i]) begin
        logic [15:0] data;
        data = 16'($urandom);
        if (writable[i] == REG_CTRL)
          data = data & ~(CTRL_RST_CORE | CTRL_RST_IO);
        if (round == 1)
          data = (i % 2) ? 16'hFFFF : 16'h0000;
        if (writable[i] == REG_CTRL)
          data = data & ~(CTRL_RST_CORE | CTRL_RST_IO);
        spi_write(writable[i], data, 1'b1);
        shadow[writable[i]] = (writable[i] == REG_CTRL) ? (data & 16'h0001) : (data & plain_mask(writable[i]));
        if (round == 0)
          check_all_registers(shadow, $sformatf("after a write of %04h to %s", data, register_name(writable[i])));
        else begin
          spi_read(writable[i], value, 1'b1);
          if (value !== shadow[writable[i]])
            fail($sformatf("read after write: %s reads %04h, expected %04h", register_name(writable[i]), value,
                           shadow[writable[i]]));
        end
      end

    // read-only registers and addresses not listed ignore writes
    spi_write(REG_CTRL, 16'h0000, 1'b1);
    shadow[REG_CTRL] = 16'h0000;
    foreach (shadow[address])
      if (address == REG_ID || address == REG_STATUS || address == REG_FRAMES_DROPPED
          || address == REG_BLOCKS_DONE || address == REG_MEM_DATA_HI || address == REG_MEM_DATA_LO
          || address == 7'h0F)
        spi_write(7'(address), 16'hFFFF, 1'b1);
    spi_write(7'h7F, 16'hFFFF, 1'b1);
    spi_write(REG_IRQ_STATUS, 16'hFFFF, 1'b1);
    check_all_registers(shadow, "after writes to read-only addresses");
    expect_register(7'h0F, 16'h0000);
    expect_register(7'h7F, 16'h0000);

    // frames cut short: mid-address, after the command, mid-data, one edge short
    spi_write(REG_SCRATCH, 16'hA5C3, 1'b1);
    shadow[REG_SCRATCH] = 16'hA5C3;
    foreach (cuts[i]) begin
      int edges;
      edges = cuts[i];
      spi_frame(1'b1, REG_SCRATCH, 16'h3C5A, value, edges, 1'b1);
      spi_frame(1'b1, REG_TAPS, 16'h1111, value, edges, 1'b1);
      spi_frame(1'b0, REG_IRQ_STATUS, 16'h0000, value, edges, 1'b1);
      expect_register(REG_SCRATCH, 16'hA5C3, 16'hFFFF, $sformatf("after a write cut at edge %0d", edges));
    end
    check_all_registers(shadow, "after frames cut short");

    // edges after the 24th of a write are ignored, and spi_miso stays 0 after the data bits
    spi_frame(1'b1, REG_SCRATCH, 16'h0F1E, value, 32, 1'b1);
    shadow[REG_SCRATCH] = 16'h0F1E;
    check_all_registers(shadow, "after a write of 32 edges");
    spi_frame(1'b1, REG_SCRATCH, 16'hE1D2, value, 80, 1'b1);
    shadow[REG_SCRATCH] = 16'hE1D2;
    spi_frame(1'b0, REG_SCRATCH, 16'h0000, value, 80, 1'b1);
    if (value !== 16'hE1D2)
      fail($sformatf("SCRATCH reads %04h in a read of 80 edges after a write of 80 edges, expected E1D2", value));
    check_all_registers(shadow, "after frames of 80 edges");

    // W1C: a frame refused with ENABLE clear sets DROPPED
    spi_write(REG_IRQ_ENABLE, 16'h0000, 1'b1);
    shadow[REG_IRQ_ENABLE] = 16'h0000;
    send_bytes(CASE_B, 0, FRAME_BYTES);
    repeat (8)
      @(negedge io_clk);
    shadow[REG_FRAMES_DROPPED] = 16'd1;
    shadow[REG_IRQ_STATUS] = IRQ_DROPPED;
    check_all_registers(shadow, "after a frame with ENABLE clear");
    spi_write(REG_IRQ_STATUS, 16'h0000, 1'b1);
    spi_write(REG_IRQ_STATUS, ~IRQ_DROPPED, 1'b1);
    expect_register(REG_IRQ_STATUS, IRQ_DROPPED, 16'hFFFF, "after W1C of other bits");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    spi_write(REG_IRQ_ENABLE, IRQ_DROPPED, 1'b1);
    shadow[REG_IRQ_ENABLE] = IRQ_DROPPED;
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b1)
      fail("irq low with DROPPED set and enabled");
    spi_write(REG_IRQ_STATUS, IRQ_DROPPED, 1'b1);
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b0)
      fail("irq high after DROPPED was cleared");
    shadow[REG_IRQ_STATUS] = 16'h0000;
    check_all_registers(shadow, "after W1C of DROPPED");

    // memory window address while idle
    spi_write(REG_MEM_ADDR, 16'hFFFF, 1'b1);
    shadow[REG_MEM_ADDR] = 16'h07FF;
    check_all_registers(shadow, "after a MEM_ADDR write");
  endtask

  // RESETS: rst_n
  task automatic run_resets();
    real rise;
    real open;

    load_case(CASE_A);
    load_case(CASE_B);
    power_on();

    // rst_n alone, with an SPI write that starts as rst_n rises
    fork
      pulse_rst_n();
      begin
        #(RST_N_MIN_IO * IO_PERIOD);
        spi_write(REG_SCRATCH, 16'hBEEF);
      end
    join
    expect_register(REG_SCRATCH, 16'hBEEF, 16'hFFFF, "written by the first SPI frame after rst_n");

    configure_case(CASE_A, 1);
    write_kept_registers();
    arm_block(CASE_A, 1, 1'b1, 64);
    sink_mode = SINK_RANDOM;
    send_frame(CASE_A);
    wait_out(40, pass_timeout_us());

    // rst_n with traffic on every port
    source_mode = SRC_FORCE;
    sample_traffic_on = 1'b1;
    spi_traffic_on = 1'b1;
    fork
      sample_traffic(CASE_B);
      spi_traffic();
    join_none
    #(3000.0 + 7.1);
    pulse_rst_n();
    rise = $realtime;
    spi_traffic_on = 1'b0;
    open = open_after_rst_n(rise);
    stop_sample_traffic(open);

    // an access on each port in the first cycle after the ports must have opened
    fork
      send_bytes(CASE_B, 0, FRAME_BYTES, 1'b0, open);
      begin
        spi_read(REG_ID, kept_value[REG_ID], 1'b1);
        if (kept_value[REG_ID] !== CHIP_ID)
          fail($sformatf("ID reads %04h in the first frame after rst_n", kept_value[REG_ID]));
        expect_register(REG_CTRL, 16'h0000, 16'hFFFF, "after rst_n");
        expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, "after rst_n");
        expect_register(REG_TAPS, 16'h0808, 16'hFFFF, "after rst_n");
        expect_register(REG_BLOCKS_DONE, 16'h0000, 16'hFFFF, "after rst_n");
      end
    join
    source_mode = SRC_STREAM;
    repeat (8)
      @(negedge io_clk);
    expect_register(REG_FRAMES_DROPPED, 16'd1, 16'hFFFF, "after a frame in the first cycle with ENABLE clear");
    expect_register(REG_IRQ_STATUS, IRQ_DROPPED, 16'hFFFF, "after a frame in the first cycle with ENABLE clear");

    // block after rst_n
    configure_case(CASE_A, 1);
    short_block_after("rst_n in mid-traffic", 0.0, 64);

    // a soft reset that completes while rst_n is low is lost
    begin
      real edge_at;
      edge_at = $realtime + 4000.0;
      fork
        spi_write_at(edge_at, REG_CTRL, CTRL_RST_CORE | CTRL_ENABLE);
        begin
          wait_until_time(edge_at - 300.0);
          pulse_rst_n();
          rise = $realtime;
        end
      join
      wait_until_time(open_after_rst_n(rise));
      expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "after a soft reset during rst_n");
      expect_register(REG_CTRL, 16'h0000, 16'hFFFF, "after a soft reset during rst_n");
    end

    // rst_n during a soft reset, with the block in pass 1
    configure_case(CASE_A, 1);
    arm_block(CASE_A, 1, 1'b1, 16);
    send_frame(CASE_A);
    wait_out(8, pass_timeout_us());
    begin
      real edge_at;
      edge_at = $realtime + 3000.0;
      fork
        soft_reset(CTRL_RST_IO | CTRL_ENABLE, edge_at);
        begin
          wait_until_time(edge_at + 3.0 * IO_PERIOD + 11.3);
          pulse_rst_n();
          rise = $realtime;
        end
      join
      open = open_after_rst_n(rise);
      expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "after rst_n during a soft reset");
      expect_register(REG_CTRL, 16'h0000, 16'hFFFF, "after rst_n during a soft reset");
      expect_register(REG_BLOCKS_DONE, 16'h0000, 16'hFFFF, "after rst_n during a soft reset");
    end
    configure_case(CASE_A, 1);
    short_block_after("rst_n during a soft reset", 0.0, 32);
  endtask

  // RESETS: soft resets and spi_cs_n
  task automatic run_resets_soft();
    real edge_at;
    logic [15:0] value;

    load_case(CASE_A);
    load_case(CASE_B);
    power_on();
    configure_case(CASE_A, 1);
    write_kept_registers();

    // RST_CORE in pass 1, with traffic on every port
    arm_block(CASE_A, 1, 1'b1, 64);
    sink_mode = SINK_RANDOM;
    send_frame(CASE_A);
    wait_out(24, pass_timeout_us());
    source_mode = SRC_FORCE;
    sample_traffic_on = 1'b1;
    fork
      sample_traffic(CASE_B);
    join_none
    spi_read(REG_SCRATCH, value, 1'b1);
    edge_at = $realtime + 2600.0 + 3.3;
    soft_reset(CTRL_RST_CORE | CTRL_ENABLE, edge_at);
    stop_sample_traffic(soft_reset_end(edge_at));
    arm_block(CASE_A, 1, 1'b1, 48);
    fork
      send_frame(CASE_A, 1'b0, soft_reset_end(edge_at));
      begin
        wait_until_time(soft_reset_end(edge_at));
        spi_read(REG_IRQ_STATUS, value, 1'b1);
        if (value !== (IRQ_ABORT | IRQ_DROPPED))
          fail($sformatf("IRQ_STATUS reads %04h after RST_CORE in pass 1 during a dropped frame, expected %04h",
                         value, IRQ_ABORT | IRQ_DROPPED));
        check_kept_registers(CASE_A, 1, "after RST_CORE");
        expect_register(REG_FRAMES_DROPPED, 16'd1, 16'hFFFF, "after RST_CORE");
        spi_write(REG_IRQ_STATUS, IRQ_ALL);
      end
    join

    // RST_IO during the a-priori input of the block that follows
    source_mode = SRC_STREAM;
    wait_until_taken(300);
    source_mode = SRC_FORCE;
    edge_at = $realtime + 2600.0 + 17.9;
    soft_reset(CTRL_RST_IO | CTRL_ENABLE, edge_at);
    arm_block(CASE_A, 1, 1'b1, 48);
    fork
      send_frame(CASE_A, 1'b0, soft_reset_end(edge_at));
      begin
        wait_until_time(soft_reset_end(edge_at));
        expect_register(REG_IRQ_STATUS, IRQ_ABORT, 16'hFFFF, "after RST_IO in a-priori input");
        check_kept_registers(CASE_A, 1, "after RST_IO");
        spi_write(REG_IRQ_STATUS, IRQ_ALL);
      end
    join
    source_mode = SRC_STREAM;
    wait_out(48, pass_timeout_us());
    note("after RST_IO in a-priori input: frame taken, 48 LLRs checked");

    // both bits together in pass 1
    wait_out(100, pass_timeout_us());
    edge_at = $realtime + 2600.0 + 29.5;
    soft_reset(CTRL_RST_IO | CTRL_RST_CORE | CTRL_ENABLE, edge_at);
    sink_mode = SINK_LIGHT;
    arm_block(CASE_A, 1, 1'b1, 32);
    fork
      send_frame(CASE_A, 1'b0, soft_reset_end(edge_at));
      begin
        wait_until_time(soft_reset_end(edge_at));
        expect_register(REG_IRQ_STATUS, IRQ_ABORT, 16'hFFFF, "after both soft resets");
        check_kept_registers(CASE_A, 1, "after both soft resets");
        spi_write(REG_IRQ_STATUS, IRQ_ALL);
      end
    join
    wait_out(32, pass_timeout_us());
    note("after both soft resets: frame taken, 32 LLRs checked");

    // RST_IO in mid-load, then RST_CORE while idle: no ABORT from the idle one
    source_mode = SRC_FORCE;
    soft_reset(CTRL_RST_IO | CTRL_ENABLE);
    wait_until_time(soft_reset_end(spi_last_edge_ns));
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    sample_traffic_on = 1'b1;
    fork
      sample_traffic(CASE_B);
    join_none
    #(20000.0);
    soft_reset(CTRL_RST_IO | CTRL_ENABLE);
    sample_traffic_on = 1'b0;
    wait_until_time(soft_reset_end(spi_last_edge_ns));
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    soft_reset(CTRL_RST_CORE | CTRL_ENABLE);
    wait_until_time(soft_reset_end(spi_last_edge_ns));
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "after RST_CORE while idle");
    expect_register(REG_FRAMES_DROPPED, 16'd1, 16'hFFFF, "after RST_CORE while idle");
    expect_register(REG_STATUS, 16'(STATE_IDLE), 16'h001F, "after RST_CORE while idle");
    check_kept_registers(CASE_A, 1, "after RST_CORE while idle");

    // spi_cs_n high in mid-frame resets the SPI front end only
    spi_frame(1'b1, REG_SCRATCH, 16'h1234, value, 12, 1'b1);
    spi_write(REG_SCRATCH, 16'h5678, 1'b1);
    expect_register(REG_SCRATCH, 16'h5678, 16'hFFFF, "after a write cut at edge 12");
    spi_frame(1'b1, REG_CTRL, CTRL_RST_CORE | CTRL_ENABLE, value, 20, 1'b1);
    spi_frame(1'b0, REG_FRAMES_DROPPED, 16'h0000, value, 24, 1'b1);
    spi_read(REG_FRAMES_DROPPED, value, 1'b1);
    if (value !== 16'd1)
      fail($sformatf("FRAMES_DROPPED reads %04h after frames cut short", value));
    expect_register(REG_CTRL, CTRL_ENABLE, 16'hFFFF, "after a CTRL write cut at edge 20");

    // a frame still loads
    source_mode = SRC_STREAM;
    short_block_after("the cut frames", 0.0, 16);
  endtask

  task automatic wait_until_taken(input int count);
    real limit;
    limit = $realtime + 400000.0;
    while (!(expect_step == STEP_APRIORI && in_taken >= count) && $realtime < limit)
      @(negedge io_clk);
    if (!(expect_step == STEP_APRIORI && in_taken >= count))
      fail($sformatf("timed out waiting for a-priori LLR %0d", count));
  endtask

  // RESETS: sweep over the cycles of transfers between the clocks
  // Each reset starts at a slightly later offset from a transfer. The steps of 5.3 ns are shorter
  // than a core_clk cycle, so consecutive resets fall in consecutive core_clk and io_clk cycles of
  // the crossing.
  task automatic run_resets_sweep();
    int  sweep;
    real edge_at;
    real rise;

    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 6;
    load_case(CASE_A);
    load_case(CASE_B);
    power_on();
    configure_case(CASE_A, 1);
    write_kept_registers();

    // sample port: rst_n, then soft resets, around byte 40 of a frame
    for (int i = 0; i < 32; i++) begin
      real first;
      real byte_40;
      spi_write(REG_CTRL, CTRL_ENABLE);
      first = io_edge_at_or_after($realtime + 3000.0);
      byte_40 = first + 40.0 * IO_PERIOD;
      sample_traffic_on = 1'b1;
      fork
        sample_traffic(CASE_B, first);
      join_none
      if (i < 16) begin
        wait_until_time(byte_40 - 20.0 + 5.3 * i);
        pulse_rst_n();
        rise = $realtime;
        sample_traffic_on = 1'b0;
        wait_until_time(open_after_rst_n(rise));
        configure_case(CASE_A, 1);
      end else begin
        edge_at = byte_40 - 20.0 + 5.3 * (i - 16);
        soft_reset((i % 2 == 1) ? (CTRL_RST_IO | CTRL_ENABLE) : (CTRL_RST_CORE | CTRL_ENABLE), edge_at);
        sample_traffic_on = 1'b0;
        wait_until_time(soft_reset_end(edge_at));
      end
    end
    expect_register(REG_FRAMES_DROPPED, 16'd0, 16'hFFFF, "after resets during loads");
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    spi_write(REG_CTRL, CTRL_ENABLE);

    // LLR input: resets while a-priori LLRs stream in
    for (int i = 0; i < sweep; i++) begin
      arm_block(CASE_A, 1, 1'b1, 8);
      source_mode = SRC_STREAM;
      send_frame(CASE_A);
      wait_until_taken(200);
      @(negedge io_clk);
      if (i % 3 == 0) begin
        #(6.7 * i + 1.1);
        pulse_rst_n();
        rise = $realtime;
        wait_until_time(open_after_rst_n(rise));
        configure_case(CASE_A, 1);
      end else begin
        edge_at = $realtime + 2600.0 + 6.7 * i;
        source_mode = SRC_FORCE;
        soft_reset((i % 3 == 1) ? (CTRL_RST_IO | CTRL_ENABLE) : (CTRL_RST_CORE | CTRL_ENABLE), edge_at);
        wait_until_time(soft_reset_end(edge_at));
        expect_register(REG_IRQ_STATUS, IRQ_ABORT, IRQ_ABORT, "after a soft reset in a-priori input");
        spi_write(REG_IRQ_STATUS, IRQ_ALL);
      end
    end

    // LLR output: resets while a full output FIFO drains
    for (int i = 0; i < sweep; i++) begin
      real drain;
      arm_block(CASE_A, 1, 1'b1, 32);
      source_mode = SRC_STREAM;
      sink_mode = SINK_HOLD;
      send_frame(CASE_A);
      wait_step("pass 1 output", 2000.0, STEP_OUTPUT);

      // 17 LLRs fill the output FIFO and register within ten symbols at one lane
      #(10.0 * 2000.0 * core_period);
      drain = io_edge_at_or_after($realtime + 2600.0);
      edge_at = drain + IO_PERIOD + 6.7 * i + 1.1;
      fork
        begin
          wait_until_time(drain - IO_PERIOD / 2.0 - 1.0);
          sink_mode = SINK_READY;
        end
        if (i % 3 == 0) begin
          wait_until_time(edge_at);
          pulse_rst_n();
          rise = $realtime;
          wait_until_time(open_after_rst_n(rise));
          configure_case(CASE_A, 1);
        end else begin
          soft_reset((i % 3 == 1) ? (CTRL_RST_IO | CTRL_ENABLE) : (CTRL_RST_CORE | CTRL_ENABLE), edge_at);
          wait_until_time(soft_reset_end(edge_at));
          expect_register(REG_IRQ_STATUS, IRQ_ABORT, IRQ_ABORT, "after a soft reset in pass 1 output");
          spi_write(REG_IRQ_STATUS, IRQ_ALL);
        end
      join
    end

    // a block after the sweep
    sink_mode = SINK_LIGHT;
    short_block_after("the reset sweep", 0.0, 64);
  endtask

  // ERRORS
  task automatic run_errors();
    logic [15:0] value;
    logic [15:0] high;
    logic [15:0] low;
    int          taken;

    load_case(CASE_A);
    load_case(CASE_B);
    power_on();
    configure_case(CASE_A, 1);
    spi_write(REG_IRQ_ENABLE, IRQ_OVERRUN | IRQ_SHORT);

    // bytes without a frame start are discarded and not counted
    source_mode = SRC_FORCE;
    send_bytes(CASE_B, 1, 300);
    repeat (8)
      @(negedge io_clk);
    expect_register(REG_STATUS, 16'(STATE_IDLE), 16'h001F, "after bytes without smp_first");
    expect_register(REG_FRAMES_DROPPED, 16'd0, 16'hFFFF, "after bytes without smp_first");

    // overrun: core_clk stops in mid-frame
    fork
      send_bytes(CASE_B, 0, 600);
      begin
        #(200.0 * IO_PERIOD);
        core_run = 1'b0;
        spi_read(REG_ID, value, 1'b1);
        if (value !== 16'h0000)
          fail($sformatf("ID reads %04h with core_clk stopped, expected 0", value));
        core_run = 1'b1;
      end
    join
    send_bytes(CASE_B, 600, 1000);
    repeat (8)
      @(negedge io_clk);
    expect_register(REG_IRQ_STATUS, IRQ_OVERRUN, 16'hFFFF, "after an overrun");
    expect_register(REG_STATUS, 16'(STATE_IDLE), 16'h001F, "after an overrun");
    if (irq !== 1'b1)
      fail("irq low with OVERRUN set and enabled");
    spi_write(REG_IRQ_STATUS, IRQ_OVERRUN);
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b0)
      fail("irq high after OVERRUN was cleared");

    // short frame: a new smp_first in mid-load
    send_bytes(CASE_B, 0, 3001);
    arm_block(CASE_A, 1, 1'b1, 128);
    source_mode = SRC_FORCE;
    send_frame(CASE_A);
    expect_register(REG_IRQ_STATUS, IRQ_SHORT, 16'hFFFF, "after a frame cut short");
    if (irq !== 1'b1)
      fail("irq low with SHORT set and enabled");
    spi_write(REG_IRQ_ENABLE, IRQ_MEMERR);
    spi_write(REG_IRQ_STATUS, IRQ_SHORT);

    // core_clk stopped in the a-priori input: the input FIFO fills and llr_in_ready drops
    wait_until_taken(400);
    core_run = 1'b0;
    #(2.0 * core_period);
    @(negedge io_clk);
    taken = in_taken;
    repeat (40)
      @(negedge io_clk);
    if (llr_in_ready !== 1'b0)
      fail("llr_in_ready high with core_clk stopped for 40 io_clk cycles");
    if (in_taken - taken > 8)
      fail($sformatf("%0d LLRs taken with core_clk stopped, more than the input FIFO holds", in_taken - taken));
    note($sformatf("core_clk stopped at a-priori LLR %0d: %0d more taken", taken, in_taken - taken));
    core_run = 1'b1;

    // during pass 1: a frame while busy, a memory window read, LLRs offered at the wrong time
    wait_out(4, pass_timeout_us());
    spi_read(REG_MEM_DATA_HI, high);
    spi_read(REG_MEM_DATA_LO, low);
    if (irq !== 1'b0)
      fail("irq high with MEMERR enabled but not set");
    spi_write(REG_MEM_ADDR, 16'h0403);
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b1)
      fail("irq low with MEMERR set and enabled");
    expect_register(REG_MEM_DATA_HI, high, 16'hFFFF, "after a memory read while busy");
    expect_register(REG_MEM_DATA_LO, low, 16'hFFFF, "after a memory read while busy");
    expect_register(REG_IRQ_STATUS, IRQ_MEMERR, 16'hFFFF, "after a memory read while busy");
    send_bytes(CASE_B, 0, FRAME_BYTES, 1'b1);
    repeat (8)
      @(negedge io_clk);
    expect_register(REG_FRAMES_DROPPED, 16'd1, 16'hFFFF, "after a frame while busy");
    expect_register(REG_IRQ_STATUS, IRQ_MEMERR | IRQ_DROPPED, 16'hFFFF, "after a frame while busy");
    spi_write(REG_IRQ_ENABLE, IRQ_DROPPED);
    spi_write(REG_IRQ_STATUS, IRQ_MEMERR);
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b1)
      fail("irq low with DROPPED set and enabled");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    repeat (6)
      @(negedge io_clk);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    wait_out(128, pass_timeout_us());
    expect_register(REG_STATUS, 16'(STATE_RUNNING), 16'h001F, "in pass 1");
  endtask

  // CONFIGURATION LIMITS
  // Values outside their range act as the nearest one in range. Each pair of blocks differs only in
  // such a value and the value that it must act as, so their first LLRs must be equal. Each block
  // is cut short by RST_IO once its LLRs are in.
  localparam int LIMIT_LLRS = 48;

  typedef logic [7:0] limit_llrs_t [LIMIT_LLRS];

  task automatic limits_block(input logic [15:0] taps, input logic [15:0] rls, output limit_llrs_t llrs);
    spi_write(REG_TAPS, taps);
    spi_write(REG_RLS, rls);
    expect_register(REG_TAPS, taps, plain_mask(REG_TAPS), "as written");
    expect_register(REG_RLS, rls, plain_mask(REG_RLS), "as written");
    arm_block(CASE_A, 1, 1'b0, 0);
    source_mode = SRC_STREAM;
    send_frame(CASE_A);
    wait_out(LIMIT_LLRS, pass_timeout_us() * LIMIT_LLRS / LLRS + 400.0);
    for (int i = 0; i < LIMIT_LLRS; i++)
      llrs[i] = rx_llr[i];
    source_mode = SRC_FORCE;
    soft_reset(CTRL_RST_IO | CTRL_ENABLE);
    wait_until_time(soft_reset_end(spi_last_edge_ns));
    expect_register(REG_IRQ_STATUS, IRQ_ABORT, IRQ_ABORT, "after RST_IO in pass 1");
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic run_limits();
    logic [15:0] written [3][2];
    logic [15:0] acting  [3][2];
    limit_llrs_t first;
    limit_llrs_t second;
    int          zeros;

    // TAPS {WINDOW, CURSOR} and RLS {PINIT, FORGET}, as written and as they must act
    written = '{'{16'h0228, 16'hFC0F}, '{16'h1E0A, 16'h7F00}, '{16'h3F3C, 16'hFC0B}};
    acting  = '{'{16'h1928, 16'hFC0A}, '{16'h0A0A, 16'h0F02}, '{16'h303C, 16'hFC0A}};

    load_case(CASE_A);
    power_on();
    configure_case(CASE_A, 1);
    sink_mode = SINK_LIGHT;
    foreach (written[pair]) begin
      limits_block(written[pair][0], written[pair][1], first);
      limits_block(acting[pair][0], acting[pair][1], second);
      zeros = 0;
      for (int i = 0; i < LIMIT_LLRS; i++) begin
        zeros += (first[i] == 8'h00);
        if (first[i] !== second[i]) begin
          fail($sformatf("TAPS %04h RLS %04h: LLR %0d is %0d, with TAPS %04h RLS %04h it is %0d", written[pair][0],
                         written[pair][1], i, signed8(first[i]), acting[pair][0], acting[pair][1],
                         signed8(second[i])));
          break;
        end
      end
      note($sformatf("TAPS %04h RLS %04h act as TAPS %04h RLS %04h: %0d LLRs compared, %0d of them 0",
                     written[pair][0], written[pair][1], acting[pair][0], acting[pair][1], LIMIT_LLRS, zeros));
    end
  endtask

  // SRAMS AFTER A RESET IN MID-PASS
  // Only the snapshot and energy memories can be read at the pins, through the memory window. The
  // sample, soft and P memories have no read path, and the next frame or a-priori input rewrites
  // them before a pass reads them, so no run at the pins can show their words after a reset.
  //
  // block_p1 first runs to its end, which leaves every word of both memories known from its case
  // files. Pass 1 of block_a is then cut near symbol 58, and the run reads these words:
  // - snapshot 0 (after symbol 63), every channel, taps 0 and 15. It is the pass's next snapshot
  //   write, a few symbols after the reset. Tap 0 of channel 0 in snapshots 1 and 7.
  // - correlator sums of every channel at delays 0 and 63, which the pass rewrites in every symbol.
  //   Their value after a pass cut short is not defined, so they are only held constant.
  // - energy profile of every channel at delays 0 and 63, written at the end of a pass only.
  // Address 0 of each memory is read too, as the likeliest target of a write enable left on in
  // reset.
  localparam int SRAM_WORDS = 26;
  localparam int SRAM_CUT_LLRS = 116;

  typedef logic [10:0] sram_words_t [SRAM_WORDS];
  typedef logic [31:0] sram_values_t [SRAM_WORDS];

  function automatic sram_words_t sram_reset_words();
    sram_words_t words;
    int          i;
    i = 0;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 16; j += 15)
        words[i++] = 11'((c << 4) | j);
    for (int k = 1; k < 8; k += 6)
      words[i++] = 11'(k << 6);
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 64; d += 63)
        words[i++] = 11'((1 << 9) | (c << 6) | d);
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 64; d += 63)
        words[i++] = 11'((1 << 9) | 256 | (c << 6) | d);
    return words;
  endfunction

  function automatic bit pass_written(input logic [10:0] word);
    return word[10:9] == 2'd1 && !word[8];
  endfunction

  function automatic string sram_word_name(input logic [10:0] word);
    if (word[10:9] == 2'd0)
      return $sformatf("snapshot %0d channel %0d tap %0d", word[8:6], word[5:4], word[3:0]);
    if (word[8])
      return $sformatf("energy profile channel %0d delay %0d", word[7:6], word[5:0]);
    return $sformatf("correlator sum channel %0d delay %0d", word[7:6], word[5:0]);
  endfunction

  task automatic read_sram_words(input sram_words_t words, output sram_values_t values);
    foreach (words[i])
      memory_read(int'(words[i][10:9]), int'(words[i][8:0]), values[i]);
  endtask

  task automatic compare_sram_words(input sram_words_t words, input sram_values_t expected,
                                    input sram_values_t values, input bit all_words, input string what);
    foreach (words[i])
      if ((all_words || !pass_written(words[i])) && values[i] !== expected[i])
        fail($sformatf("%s reads %08h %s, expected %08h", sram_word_name(words[i]), values[i], what, expected[i]));
  endtask

  task automatic sram_reset(input int kind, input string what);
    case (kind)
      0: begin
        pulse_rst_n();
        wait_until_time(open_after_rst_n($realtime));
      end
      1: begin
        soft_reset(CTRL_RST_CORE | CTRL_ENABLE);
        wait_until_time(soft_reset_end(spi_last_edge_ns));
      end
      default: begin
        soft_reset(CTRL_RST_IO | CTRL_ENABLE);
        wait_until_time(soft_reset_end(spi_last_edge_ns));
      end
    endcase
    expect_register(REG_STATUS, 16'(STATE_IDLE), 16'h001F, what);
  endtask

  task automatic run_sram_reset();
    string        kinds [3] = '{"rst_n", "RST_CORE", "RST_IO"};
    sram_words_t  words;
    sram_values_t known;
    sram_values_t first;
    sram_values_t second;
    real          cut_at;
    int           changed;

    load_case(CASE_P1);
    load_case(CASE_A);
    words = sram_reset_words();
    foreach (words[i])
      known[i] = (words[i][10:9] == 2'd0) ? case_snapshot[CASE_P1][words[i][8:0]] : case_energy[CASE_P1][words[i][8:0]];
    power_on();

    // block_p1 to DONE, then rst_n while idle
    configure_case(CASE_P1);
    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
    arm_block(CASE_P1, case_passes[CASE_P1]);
    sink_mode = SINK_READY;
    source_mode = SRC_STREAM;
    send_frame(CASE_P1);
    wait_block(case_passes[CASE_P1] * pass_timeout_us());
    wait_irq(done_timeout_us);
    source_mode = SRC_FORCE;
    sram_reset(0, "after rst_n while idle");
    read_sram_words(words, first);
    compare_sram_words(words, known, first, 1'b1, "after block_p1 and rst_n while idle");

    // Each reset cuts pass 1, and a reset of the next kind follows while idle
    for (int kind = 0; kind < 3; kind++) begin
      string cut;
      string idle;
      cut = $sformatf("after %s in pass 1", kinds[kind]);
      idle = $sformatf("after %s while idle", kinds[(kind + 1) % 3]);
      configure_case(CASE_A, 1);
      spi_write(REG_IRQ_STATUS, IRQ_ALL);
      arm_block(CASE_A, 1, 1'b1, SRAM_CUT_LLRS);
      source_mode = SRC_STREAM;
      send_frame(CASE_A);
      wait_out(SRAM_CUT_LLRS, pass_timeout_us());
      source_mode = SRC_FORCE;
      cut_at = $realtime;
      sram_reset(kind, cut);
      read_sram_words(words, first);
      compare_sram_words(words, known, first, 1'b0, cut);
      changed = 0;
      foreach (words[i])
        changed += pass_written(words[i]) && first[i] !== known[i];
      if (changed == 0)
        fail($sformatf("no correlator sum read was written by pass 1 %s", cut));
      expect_register(REG_IRQ_STATUS, (kind == 0) ? 16'h0000 : IRQ_ABORT, 16'hFFFF, cut);

      // A pass that went on would have written snapshot 0 and every correlator sum by now
      wait_until_time(cut_at + 16.0 * 2000.0 * core_period);
      sram_reset((kind + 1) % 3, idle);
      read_sram_words(words, second);
      compare_sram_words(words, first, second, 1'b1, $sformatf("%s %s", idle, cut));
      expect_register(REG_IRQ_STATUS, (kind == 1) ? IRQ_ABORT : 16'h0000, 16'hFFFF, idle);
      note($sformatf("%s at LLR %0d: %0d words read twice, %0d correlator sums written by the pass", kinds[kind],
                     SRAM_CUT_LLRS, SRAM_WORDS, changed));
    end
  endtask

  // FOUR-STATE RESET CHECK
  // Meant for the simulator in four states, where every flop starts unknown. rst_n is low from the
  // start for exactly its minimum length, and from its rising edge on every change of a control
  // output is checked, with traffic on every port.
  bit     xcheck_on = 1'b0;
  longint xcheck_changes = 0;
  real    xcheck_start_ns = 0.0;

  always @(xcheck_on, llr_in_ready, llr_out_valid, llr_out_data, irq, spi_miso)
    if (xcheck_on) begin
      xcheck_changes++;
      if ($isunknown({llr_in_ready, llr_out_valid, irq, spi_miso}))
        fail($sformatf("output unknown after reset: llr_in_ready %b llr_out_valid %b irq %b spi_miso %b",
                       llr_in_ready, llr_out_valid, irq, spi_miso));
      else if (llr_out_valid === 1'b1 && $isunknown(llr_out_data))
        fail($sformatf("llr_out_data is %b while llr_out_valid is high", llr_out_data));
    end

  task automatic run_xcheck();
    logic [15:0] value;
    longint      first_edge;

    rst_n = 1'b0;
    llr_out_ready = 1'b0;
    llr_in_valid = 1'b0;
    llr_in_data = 8'h00;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    sample_idle();
    pulse_rst_n(RST_N_MIN_IO);
    xcheck_on = 1'b1;
    xcheck_start_ns = $realtime;
    first_edge = io_edges;
    engine_on = 1'b1;

    // traffic on every port while the ports open
    sink_mode = SINK_RANDOM;
    source_mode = SRC_FORCE;
    fork
      repeat (OPEN_AFTER_IO + 8) begin
        @(negedge io_clk);
        smp_valid = 1'($urandom);
        smp_first = 1'b0;
        smp_data = 8'($urandom);
      end
      begin
        spi_read(REG_ID, value, 1'b1);
        if (value !== CHIP_ID)
          fail($sformatf("ID reads %04h in the first frame after rst_n", value));
      end
    join
    sample_idle();

    // a frame cut short raises irq
    spi_write(REG_IRQ_ENABLE, IRQ_ALL, 1'b1);
    spi_write(REG_CTRL, CTRL_ENABLE, 1'b1);
    for (int frame = 0; frame < 2; frame++)
      for (int i = 0; i < 200; i++) begin
        @(negedge io_clk);
        smp_valid = 1'b1;
        smp_first = (i == 0);
        smp_data = 8'($urandom);
      end
    @(negedge io_clk);
    sample_idle();
    repeat (8)
      @(negedge io_clk);
    if (irq !== 1'b1)
      fail("irq low with SHORT set and enabled");
    expect_register(REG_IRQ_STATUS, IRQ_SHORT, 16'hFFFF, "after a frame cut short");
    spi_write(REG_IRQ_STATUS, IRQ_ALL, 1'b1);
    repeat (8)
      @(negedge io_clk);
    if (irq !== 1'b0)
      fail("irq high after SHORT was cleared");
    note($sformatf("xcheck: outputs known from rst_n rising at %0.1f ns to %0.1f ns, %0d io_clk edges, %0d changes",
                   xcheck_start_ns, $realtime, io_edges - first_edge, xcheck_changes));
  endtask
