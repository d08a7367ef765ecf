// Power-of-two scaling with round half up, clamped to the range that can still change a 16-bit result.
module tdfe_rls_scale (
  input  logic signed [32:0] value,
  input  logic [5:0]         distance,      // 21 - shift, clamped to 0..55
  input  logic               left,          // 21 - shift below 0
  output logic signed [21:0] result
);

  // Results beyond +-2^21 saturate every 16-bit sum they feed, so they are clamped.
  localparam logic signed [21:0] HIGH = 22'sh1FFFFF;
  localparam logic signed [21:0] LOW = -22'sh200000;

  // One right shift of value * 2^22 covers both directions: by 21 - shift it
  // gives value * 2^(shift+1) floored. Half of it, rounded up, is the result, and
  // the limits are decided before the rounding carry is added.
  logic signed [54:0] wide;
  logic               over;
  logic signed [22:0] half_floor;
  logic               half_round;

  assign wide = $signed({value, 22'd0}) >>> distance;
  assign over = (left && value != '0) || (wide[54:23] != {32{wide[54]}});
  assign half_floor = wide[23:1];
  assign half_round = wide[0];

  always_comb begin
    if (over) begin
      result = value[32] ? LOW : HIGH;
    end else if (half_floor >= 23'(HIGH)) begin
      result = HIGH;
    end else if (half_floor < 23'(LOW)) begin
      result = LOW;
    end else begin
      result = half_floor[21:0] + 22'(half_round);
    end
  end

endmodule
