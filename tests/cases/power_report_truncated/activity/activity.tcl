set "::so::activity(core_clk)" {2.5e+08 0.5}
set "::so::activity(irq)" {1459.56 0.252783}
set "::so::activity(clockgate\$_1.CLK)" {2.5e+08 0.5}
set "::so::activity(clockgate\$_1.GATE)" {1061.5 0.25}
set "::so::activity(clockgate\$_1.GCLK)" {6.25e+07 0.125}
set "::so::activity(clockgate\$_1.SCE)" {0 0}
set "::so::activity(u_core.u_regs.status_q\[0\]\$_DFFE_PP_.CLK)" {6.25e+07 0.125}
set "::so::activity(u_core.u_regs.status_q\[1\]\$_DFF_P_.CLK)" {2.5e+08 0.5}
