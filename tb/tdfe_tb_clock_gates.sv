`timescale 1ns/1ps

// CLOCK GATE RULE
// A gate passes a rising edge only if the GATE value latched while CLK was low was high, or the
// chip's scan_en pin is high. The check is bound to the kit's gate cell and arms once the bench's
// first reset has acted. It looks inside the chip, which the sign-off's bench runs may not do, so
// only the runs of tb/Makefile load it.
module tdfe_tb_clock_gate_check (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  bit   armed = 1'b0;
  logic gate_seen;
  logic scan_seen;

  always @(posedge lofoten_tdfe_tb.engine_on)
    armed = 1'b1;

  always_latch
    if (!CLK) begin
      gate_seen = GATE;
      scan_seen = lofoten_tdfe_tb.scan_en;
    end

  always @(posedge GCLK)
    if (armed && gate_seen !== 1'b1 && scan_seen !== 1'b1)
      lofoten_tdfe_tb.fail($sformatf("clock gate %m passed an edge with GATE %b and scan_en %b", gate_seen,
                                     scan_seen));

endmodule

bind sg13g2_slgcp_1 tdfe_tb_clock_gate_check u_gate_check (
  .CLK  (CLK),
  .GATE (GATE),
  .GCLK (GCLK)
);
