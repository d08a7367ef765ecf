  // TEST MODE PINS
  // With test_mode high the LLR output pads carry scan_out and the LLR input pads feed scan_in.
  // The RTL ties scan_out low, while the netlists have chains of 1,323 to 1,330 flops, so the run
  // only looks at the outputs where both must agree: after a flush with zeros longer than any
  // chain, and for fewer shift edges than the shortest chain. After a longer shift the outputs
  // must all show the bit shifted in or all stay tied.
  localparam int SCAN_FLUSH    = 1400;
  localparam int SCAN_SHORTEST = 1323;
  localparam int SCAN_LONGEST  = 1330;

  int         scan_errors = 0;
  logic [7:0] scan_in_value;

  task automatic scan_expect(input logic [7:0] expected, input string what);
    if (llr_out_data !== expected) begin
      scan_errors++;
      if (scan_errors <= 8)
        fail($sformatf("test mode, %s: llr_out_data is %b, expected %b", what, llr_out_data, expected));
    end
  endtask

  // Shift edges on core_clk with scan_in held at value; checks after each falling edge
  task automatic scan_shift(input logic [7:0] value, input int edges, input bit check_short,
                            output logic [7:0] tail);
    int tail_errors;
    scan_in_value = value;
    force llr_in_data = scan_in_value;
    tail = 8'h00;
    tail_errors = 0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge core_clk);
      if (check_short && edge_number < SCAN_SHORTEST - 20)
        scan_expect(8'h00, $sformatf("edge %0d of a shift of %02h after a flush with zeros", edge_number, value));
      if (check_short && edge_number == SCAN_LONGEST + 10)
        tail = llr_out_data;
      if (check_short && edge_number >= SCAN_LONGEST + 10
          && ((llr_out_data !== 8'h00 && llr_out_data !== value) || llr_out_data !== tail)) begin
        tail_errors++;
        if (tail_errors <= 4)
          fail($sformatf("test mode, edge %0d of a shift of %02h: llr_out_data is %b, neither tied low nor %b",
                         edge_number, value, llr_out_data, value));
      end
    end
  endtask

  task automatic run_test_mode();
    logic [7:0] tail;
    logic [7:0] func_data;

    load_case(CASE_A);
    power_on();

    // functional block, its output held with a word waiting on the pads
    configure_case(CASE_A, 1);
    short_block_after("rst_n", 0.0, 32);
    sink_mode = SINK_HOLD;
    repeat (1000)
      if (llr_out_valid !== 1'b1)
        @(negedge io_clk);
    func_data = llr_out_data;
    if (llr_out_valid !== 1'b1)
      fail("llr_out_valid low for 1,000 io_clk cycles with the sink held in pass 1");

    // shift: flush, then fewer edges than the shortest chain
    engine_on = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_shift(8'h00, SCAN_FLUSH, 1'b0, tail);
    scan_expect(8'h00, $sformatf("after a flush of %0d edges with LLR %02h waiting", SCAN_FLUSH, func_data));

    // capture selected, clocks stopped: the pads still carry scan_out
    core_run = 1'b0;
    #(2.0 * IO_PERIOD);
    scan_en = 1'b0;
    for (int i = 0; i < 4; i++) begin
      #(IO_PERIOD);
      scan_expect(8'h00, "scan_en low with core_clk stopped");
    end
    scan_en = 1'b1;
    #(IO_PERIOD);
    core_run = 1'b1;

    // ones through every chain
    scan_shift(8'hFF, SCAN_FLUSH, 1'b1, tail);
    if (tail === 8'hFF)
      note($sformatf("test mode: llr_out_data %02h after %0d edges of ones, from the chains", tail, SCAN_FLUSH));
    else if (tail === 8'h00)
      note($sformatf("test mode: llr_out_data %02h after %0d edges of ones, tied", tail, SCAN_FLUSH));

    // functional again after rst_n
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    release llr_in_data;
    sink_mode = SINK_READY;
    pulse_rst_n();
    engine_on = 1'b1;
    #(OPEN_AFTER_IO * IO_PERIOD);
    expect_register(REG_ID, CHIP_ID, 16'hFFFF, "after test mode");
    expect_register(REG_CTRL, 16'h0000, 16'hFFFF, "after test mode");
    expect_register(REG_TAPS, reset_value(REG_TAPS), 16'hFFFF, "after test mode");
    configure_case(CASE_A, 1);
    short_block_after("test mode and rst_n", 0.0, 32);
  endtask
