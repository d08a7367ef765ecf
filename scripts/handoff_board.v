// The chip on a board, for linking its abstract and timing models as a user would.
module lofoten_tdfe_board (
  input core_clk,
  input io_clk,
  input rst_n,
  input test_mode,
  input scan_en,
  input [7:0] smp_data,
  input smp_valid,
  input smp_first,
  input [7:0] llr_in_data,
  input llr_in_valid,
  output llr_in_ready,
  output [7:0] llr_out_data,
  output llr_out_valid,
  input llr_out_ready,
  output irq,
  input spi_sclk,
  input spi_cs_n,
  input spi_mosi,
  output spi_miso
);
  lofoten_tdfe u_chip (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .llr_in_data(llr_in_data),
    .llr_in_valid(llr_in_valid),
    .llr_in_ready(llr_in_ready),
    .llr_out_data(llr_out_data),
    .llr_out_valid(llr_out_valid),
    .llr_out_ready(llr_out_ready),
    .irq(irq),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );
endmodule
