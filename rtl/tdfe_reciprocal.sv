// Reciprocal of the gamma mantissa: seed table and one Newton step on the gain unit's multiplier.
module tdfe_reciprocal (
  input  logic        clk,
  input  logic [15:0] mant,         // in [2^15, 2^16)
  input  logic        seed_load,    // mant * s0 is issued this cycle
  input  logic [30:0] product,      // shared multiplier output
  output logic [14:0] seed,         // s0 = floor(2^22 / (129 + 2 idx))
  output logic [14:0] seed_held,
  output logic [16:0] two_minus,    // 2^16 - t, with t = (mant * s0) >> 15
  output logic [15:0] recip         // r = (s0 * (2^16 - t)) >> 15
);

  // SEED TABLE
  function automatic logic [64*15-1:0] seed_table();
    logic [64*15-1:0] table_bits;
    for (int entry = 0; entry < 64; entry++) begin
      table_bits[entry*15 +: 15] = 15'((1 << 22) / (129 + 2 * entry));
    end
    return table_bits;
  endfunction

  localparam logic [64*15-1:0] SEEDS = seed_table();

  assign seed = SEEDS[mant[14:9]*15 +: 15];

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed_held <= seed;
    end
  end

  // NEWTON STEP
  assign two_minus = 17'h10000 - 17'(product[30:15]);
  assign recip = product[30:15];

endmodule
