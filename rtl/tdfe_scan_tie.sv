// Tie-low cell that holds a scan output net until the chains are stitched.
module tdfe_scan_tie (
  output logic tie_lo
);

  (* keep, dont_touch *)
  sg13g2_tielo u_cell (
    .L_LO (tie_lo)
  );

endmodule
