module lofoten_tdfe (core_clk,
    irq);
 input core_clk;
 output irq;

 wire clknet_0_core_clk;
 wire gated_clk;
 wire enable;
 wire scan_enable;
 wire _000001_;
 wire \u_core.u_regs.status_q[0] ;
 wire \u_core.u_regs.status_q[1] ;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_slgcp_1 \clockgate$_1  (.CLK(clknet_0_core_clk),
    .GATE(enable),
    .SCE(scan_enable),
    .GCLK(gated_clk));
 sg13g2_tielo \clockgate$_1_1  (.L_LO(scan_enable));
 sg13g2_sdfrbpq_1 \u_core.u_regs.status_q[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(_000001_),
    .Q(\u_core.u_regs.status_q[0] ),
    .RESET_B(enable),
    .SCD(scan_enable),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_core.u_regs.status_q[1]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\u_core.u_regs.status_q[0] ),
    .Q(\u_core.u_regs.status_q[1] ),
    .RESET_B(enable),
    .SCD(scan_enable),
    .SCE(scan_enable));
 sg13g2_tiehi _000002_ (.L_HI(enable));
 sg13g2_inv_1 _000003_ (.A(\u_core.u_regs.status_q[1] ),
    .Y(_000001_));
 sg13g2_buf_1 _000004_ (.A(\u_core.u_regs.status_q[1] ),
    .X(irq));
endmodule
