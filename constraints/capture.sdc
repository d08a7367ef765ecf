# CLOCKS
# In the capture cycle the test clock muxes put every tree on the core_clk pad, so paths between
# the io_clk, spi_clk and core_clk trees are timed here, hold included.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode moves io_clk and spi_clk onto the core_clk pad and the scan ports onto the LLR pads.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low in the capture cycle, so the functional paths are timed on scan_clk.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The output pads drive the tester's 10 pF, above their Liberty limits of 2.1 pF and 1.2 ns but
# inside their delay tables; these limits take their place at the pad pins.
set_max_capacitance 12.0 [all_outputs]
set_max_transition 5.0 [all_outputs]

# TESTER PORTS
# The tester keeps the board's budgets against scan_clk at its pad: inputs valid 20 ns after the
# edge and held 2 ns, outputs sampled 12 ns after the launching edge.
set tester_inputs [get_ports {io_clk rst_n smp_data[*] smp_valid smp_first llr_in_data[*] llr_in_valid llr_out_ready
  spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 20.0 $tester_inputs
set_input_delay -clock scan_clk -min 2.0 $tester_inputs
set_output_delay -clock scan_clk -max 28.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
