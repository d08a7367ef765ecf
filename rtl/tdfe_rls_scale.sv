// Power-of-two scaling with round half up, clamped to the range that can still change a 16-bit result.
module tdfe_rls_scale (
  input  logic signed [32:0] value,
  input  logic signed [7:0]  shift,
  output logic signed [21:0] result
);

  // Results beyond +-2^21 saturate every 16-bit sum they feed, so they are clamped.
  localparam logic signed [21:0] HIGH = 22'sh1FFFFF;
  localparam logic signed [21:0] LOW = -22'sh200000;

  // One right shift of value * 2^22 covers both directions: by 21 - shift it
  // gives value * 2^(shift+1) floored, whose half rounded down is the result.
  logic signed [8:0]  amount;
  logic [5:0]         distance;
  logic signed [54:0] wide;
  logic signed [23:0] twice;
  logic               over;
  logic signed [22:0] half;

  assign amount = 9'sd21 - 9'(shift);

  always_comb begin
    if (amount < 9'sd0) begin
      distance = 6'd0;
    end else if (amount > 9'sd55) begin
      distance = 6'd55;
    end else begin
      distance = amount[5:0];
    end
  end

  assign wide = $signed({value, 22'd0}) >>> distance;
  assign over = (amount < 9'sd0 && value != '0) || (wide[54:23] != {32{wide[54]}});
  assign twice = wide[23:0];
  assign half = 23'((25'(twice) + 25'sd1) >>> 1);

  always_comb begin
    if (over) begin
      result = value[32] ? LOW : HIGH;
    end else if (half > 23'(HIGH)) begin
      result = HIGH;
    end else if (half < 23'(LOW)) begin
      result = LOW;
    end else begin
      result = half[21:0];
    end
  end

endmodule
