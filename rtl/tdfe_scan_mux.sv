// Scan output multiplexer in front of a shared output pad.
module tdfe_scan_mux (
  input  logic func_in,
  input  logic scan_in,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (func_in),
    .A1 (scan_in),
    .S  (test_mode),
    .X  (out)
  );

endmodule
