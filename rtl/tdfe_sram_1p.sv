// Single-port 512x32 SRAM with its read data registered beside the macro.
module tdfe_sram_1p (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic [31:0] rdata_q;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rdata_q      <= 32'd0;
    end else begin
      read_pending <= en & ~we;
      if (read_pending) begin
        rdata_q <= macro_dout;
      end
    end
  end

  assign rdata = rdata_q;

endmodule
