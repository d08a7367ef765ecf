`timescale 1ns/1ps
// Times of the workload run's two power windows, printed as FIGURE lines by a module that is bound
// into the bench (the bench itself stays as it is):
//   block_from_ns  the io_clk edge that takes the frame's first byte (smp_valid and smp_first high)
//                  after the last reset
//   block_to_ns    the first io_clk edge that sees irq high after that byte (IRQ_STATUS.DONE)
//   idle_to_ns     the last rise of spi_cs_n before the run ends, which closes the SPI read-out
// The block window is [block_from_ns, block_to_ns] and the idle window [block_to_ns, idle_to_ns].
module power_window_probe (
  input logic io_clk,
  input logic rst_n,
  input logic smp_valid,
  input logic smp_first,
  input logic irq,
  input logic spi_cs_n
);
  real block_from = -1.0;
  real block_to = -1.0;
  real idle_to = -1.0;

  always @(negedge rst_n) begin
    block_from = -1.0;
    block_to = -1.0;
  end

  always @(posedge io_clk) begin
    if (block_from < 0.0 && smp_valid === 1'b1 && smp_first === 1'b1 && rst_n === 1'b1)
      block_from = $realtime;
    else if (block_from >= 0.0 && block_to < 0.0 && irq === 1'b1)
      block_to = $realtime;
  end

  always @(posedge spi_cs_n)
    if (block_to >= 0.0)
      idle_to = $realtime;

  final begin
    $display("FIGURE block_from_ns %0.3f", block_from);
    $display("FIGURE block_to_ns %0.3f", block_to);
    $display("FIGURE idle_to_ns %0.3f", idle_to);
  end
endmodule

bind lofoten_tdfe_tb power_window_probe u_power_window_probe (
  .io_clk    (io_clk),
  .rst_n     (rst_n),
  .smp_valid (smp_valid),
  .smp_first (smp_first),
  .irq       (irq),
  .spi_cs_n  (spi_cs_n)
);
