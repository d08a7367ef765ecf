create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_false_path -hold -to [get_pins {u_core.u_no_such_sync.sync_q1*/D}]
