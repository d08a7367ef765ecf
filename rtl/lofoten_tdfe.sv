// Chip top with the pad ring, test clock multiplexers and scan pad sharing.
module lofoten_tdfe #(
  parameter int LANES = 2
) (
  input  wire       core_clk,
  input  wire       io_clk,
  input  wire       rst_n,
  input  wire [7:0] smp_data,
  input  wire       smp_valid,
  input  wire       smp_first,
  input  wire [7:0] llr_in_data,
  input  wire       llr_in_valid,
  output wire       llr_in_ready,
  output wire [7:0] llr_out_data,
  output wire       llr_out_valid,
  input  wire       llr_out_ready,
  output wire       irq,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       test_mode,
  input  wire       scan_en
);

  // PAD-SIDE NETS
  wire       core_clk_core;
  wire       io_clk_core;
  wire       rst_n_core;
  wire [7:0] smp_data_core;
  wire       smp_valid_core;
  wire       smp_first_core;
  wire [7:0] llr_in_data_core;
  wire       llr_in_valid_core;
  wire       llr_in_ready_core;
  wire [7:0] llr_out_data_core;
  wire       llr_out_valid_core;
  wire       llr_out_ready_core;
  wire       irq_core;
  wire       spi_sclk_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       test_mode_core;
  wire       scan_en_core;

  // WEST PADS
  sg13g2_IOPadIn u_pad_smp_valid (
    .pad (smp_valid),
    .p2c (smp_valid_core)
  );

  sg13g2_IOPadIn u_pad_smp_first (
    .pad (smp_first),
    .p2c (smp_first_core)
  );

  sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad (smp_data[7]),
    .p2c (smp_data_core[7])
  );

  sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad (smp_data[6]),
    .p2c (smp_data_core[6])
  );

  sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad (smp_data[5]),
    .p2c (smp_data_core[5])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad (smp_data[4]),
    .p2c (smp_data_core[4])
  );

  sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad (smp_data[3]),
    .p2c (smp_data_core[3])
  );

  sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad (smp_data[2]),
    .p2c (smp_data_core[2])
  );

  sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad (smp_data[1]),
    .p2c (smp_data_core[1])
  );

  sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad (smp_data[0]),
    .p2c (smp_data_core[0])
  );

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_io_clk (
    .pad (io_clk),
    .p2c (io_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // EAST PADS
  sg13g2_IOPadOut16mA u_pad_llr_out_data_0 (
    .pad (llr_out_data[0]),
    .c2p (llr_out_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_1 (
    .pad (llr_out_data[1]),
    .c2p (llr_out_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_2 (
    .pad (llr_out_data[2]),
    .c2p (llr_out_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_3 (
    .pad (llr_out_data[3]),
    .c2p (llr_out_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_4 (
    .pad (llr_out_data[4]),
    .c2p (llr_out_data_core[4])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();

  sg13g2_IOPadOut16mA u_pad_llr_out_data_5 (
    .pad (llr_out_data[5]),
    .c2p (llr_out_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_6 (
    .pad (llr_out_data[6]),
    .c2p (llr_out_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_data_7 (
    .pad (llr_out_data[7]),
    .c2p (llr_out_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_llr_out_valid (
    .pad (llr_out_valid),
    .c2p (llr_out_valid_core)
  );

  sg13g2_IOPadIn u_pad_llr_out_ready (
    .pad (llr_out_ready),
    .p2c (llr_out_ready_core)
  );

  // NORTH PADS
  sg13g2_IOPadOut16mA u_pad_llr_in_ready (
    .pad (llr_in_ready),
    .c2p (llr_in_ready_core)
  );

  sg13g2_IOPadIn u_pad_llr_in_valid (
    .pad (llr_in_valid),
    .p2c (llr_in_valid_core)
  );

  sg13g2_IOPadIn u_pad_llr_in_data_7 (
    .pad (llr_in_data[7]),
    .p2c (llr_in_data_core[7])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_6 (
    .pad (llr_in_data[6]),
    .p2c (llr_in_data_core[6])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_5 (
    .pad (llr_in_data[5]),
    .p2c (llr_in_data_core[5])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  sg13g2_IOPadIn u_pad_llr_in_data_4 (
    .pad (llr_in_data[4]),
    .p2c (llr_in_data_core[4])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_3 (
    .pad (llr_in_data[3]),
    .p2c (llr_in_data_core[3])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_2 (
    .pad (llr_in_data[2]),
    .p2c (llr_in_data_core[2])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_1 (
    .pad (llr_in_data[1]),
    .p2c (llr_in_data_core[1])
  );

  sg13g2_IOPadIn u_pad_llr_in_data_0 (
    .pad (llr_in_data[0]),
    .p2c (llr_in_data_core[0])
  );
  // TEST CLOCK MULTIPLEXERS
  wire io_clk_mux;
  wire spi_clk_mux;

  tdfe_clock_mux u_io_clk_mux (
    .clk_func  (io_clk_core),
    .clk_test  (core_clk_core),
    .test_mode (test_mode_core),
    .clk_out   (io_clk_mux)
  );

  tdfe_clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk_core),
    .clk_test  (core_clk_core),
    .test_mode (test_mode_core),
    .clk_out   (spi_clk_mux)
  );

  // SCAN OUTPUT SHARING
  // llr_in_data doubles as scan_in and needs no logic here. The scan_out nets are held low by
  // kept tie cells until the chains are stitched onto them after placement.
  wire [7:0] llr_out_data_func;
  (* keep *) wire scan_out_0;
  (* keep *) wire scan_out_1;
  (* keep *) wire scan_out_2;
  (* keep *) wire scan_out_3;
  (* keep *) wire scan_out_4;
  (* keep *) wire scan_out_5;
  (* keep *) wire scan_out_6;
  (* keep *) wire scan_out_7;

  (* keep *)
  tdfe_scan_tie u_scan_out_tie0 (
    .tie_lo (scan_out_0)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie1 (
    .tie_lo (scan_out_1)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie2 (
    .tie_lo (scan_out_2)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie3 (
    .tie_lo (scan_out_3)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie4 (
    .tie_lo (scan_out_4)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie5 (
    .tie_lo (scan_out_5)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie6 (
    .tie_lo (scan_out_6)
  );

  (* keep *)
  tdfe_scan_tie u_scan_out_tie7 (
    .tie_lo (scan_out_7)
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux0 (
    .func_in   (llr_out_data_func[0]),
    .scan_in   (scan_out_0),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[0])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux1 (
    .func_in   (llr_out_data_func[1]),
    .scan_in   (scan_out_1),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[1])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux2 (
    .func_in   (llr_out_data_func[2]),
    .scan_in   (scan_out_2),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[2])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux3 (
    .func_in   (llr_out_data_func[3]),
    .scan_in   (scan_out_3),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[3])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux4 (
    .func_in   (llr_out_data_func[4]),
    .scan_in   (scan_out_4),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[4])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux5 (
    .func_in   (llr_out_data_func[5]),
    .scan_in   (scan_out_5),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[5])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux6 (
    .func_in   (llr_out_data_func[6]),
    .scan_in   (scan_out_6),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[6])
  );

  (* keep *)
  tdfe_scan_mux u_scan_out_mux7 (
    .func_in   (llr_out_data_func[7]),
    .scan_in   (scan_out_7),
    .test_mode (test_mode_core),
    .out       (llr_out_data_core[7])
  );

  // CORE
  tdfe_core #(.LANES(LANES)) u_core (
    .core_clk      (core_clk_core),
    .io_clk        (io_clk_mux),
    .spi_clk       (spi_clk_mux),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .smp_data      (smp_data_core),
    .smp_valid     (smp_valid_core),
    .smp_first     (smp_first_core),
    .llr_in_data   (llr_in_data_core),
    .llr_in_valid  (llr_in_valid_core),
    .llr_in_ready  (llr_in_ready_core),
    .llr_out_data  (llr_out_data_func),
    .llr_out_valid (llr_out_valid_core),
    .llr_out_ready (llr_out_ready_core),
    .irq           (irq_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core)
  );

endmodule
