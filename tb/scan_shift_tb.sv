`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 40.0;

  // SETTINGS
  int length [CHAINS];
  int extra;
  int seed;

  // PINS
  logic       core_clk = 1'b0;
  logic       io_clk = 1'b0;
  logic       rst_n;
  logic [7:0] smp_data;
  logic       smp_valid;
  logic       smp_first;
  logic [7:0] llr_in_data;
  logic       llr_in_valid;
  wire        llr_in_ready;
  wire  [7:0] llr_out_data;
  wire        llr_out_valid;
  logic       llr_out_ready;
  wire        irq;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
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

  // SHIFT
  // scan_in changes and scan_out is strobed at the falling edge of the scan clock. The bit taken at
  // rising edge m has passed a chain of length L when it is seen after rising edge m + L - 1.
  logic   scan_bits [CHAINS][$];
  int     compared [CHAINS];
  int     mismatches [CHAINS];
  int     errors = 0;

  initial begin
    int cycles;
    int longest;

    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("BENCH FAIL no +length%0d", chain);
        $finish;
      end
    if (!$value$plusargs("extra=%d", extra))
      extra = 200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + extra;

    // shift mode, functional clocks and inputs at rest
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    smp_data = 8'h00;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    llr_in_valid = 1'b0;
    llr_out_ready = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    llr_in_data = 8'h00;

    #(SCAN_PERIOD / 2.0);
    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
      logic [7:0] scan_in;
      scan_in = 8'($urandom);
      llr_in_data = scan_in;
      foreach (length[chain])
        scan_bits[chain].push_back(scan_in[chain]);
      #(SCAN_PERIOD / 2.0);
      core_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      core_clk = 1'b0;
      foreach (length[chain])
        if (edge_number >= length[chain]) begin
          logic expected;
          expected = scan_bits[chain][edge_number - length[chain]];
          compared[chain]++;
          if (llr_out_data[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("ERROR chain %0d after edge %0d: scan_out %b, expected %b (bit taken at edge %0d)", chain,
                       edge_number, llr_out_data[chain], expected, edge_number - length[chain] + 1);
          end
        end
    end

    foreach (length[chain]) begin
      $display("SCAN chain %0d length %0d: %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      errors += mismatches[chain];
      if (compared[chain] < extra)
        errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0 * SCAN_PERIOD);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
