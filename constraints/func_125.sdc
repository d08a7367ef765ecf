# Functional mode of release 2.0, the 125 MHz speed grade of the same function (the
# specification's section on the speed grade gives each figure). Every line is that of release
# 1.0's functional mode but the core clock's period, its setup uncertainty and the bounds of the
# crossings, which are one core_clk period; shift and capture keep their own files.
# CLOCKS
create_clock -name core_clk -period 8.00 [get_ports core_clk]
create_clock -name io_clk -period 40.0 [get_ports io_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# Setup uncertainty is 3% of each period.
set_clock_uncertainty -setup 0.240 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks io_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk io_clk spi_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In functional operation the test clock muxes pass io_clk and spi_sclk.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The output pads drive the board's 10 pF, above their Liberty limits of 2.1 pF and 1.2 ns but
# inside their delay tables; these limits take their place at the pad pins.
set_max_capacitance 12.0 [all_outputs]
set_max_transition 5.0 [all_outputs]

# IO_CLK PORTS
# Board budgets count from io_clk at its pad: inputs valid 20 ns after the edge and held 2 ns,
# outputs sampled 12 ns after the launching edge.
set io_inputs [get_ports {smp_data[*] smp_valid smp_first llr_in_data[*] llr_in_valid llr_out_ready}]
set io_outputs [get_ports {llr_in_ready llr_out_data[*] llr_out_valid irq}]
set_input_delay -clock io_clk -max 20.0 $io_inputs
set_input_delay -clock io_clk -min 2.0 $io_inputs
set_output_delay -clock io_clk -max 28.0 $io_outputs
set_output_delay -clock io_clk -min 0.0 $io_outputs

# SPI PORTS
set_input_delay -clock spi_clk -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -min 45.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_clk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n is asynchronous and feeds only the first stage of the two reset synchronizers.
set reset_first [get_pins {u_core.u_rst_core_sync.sync_q1*/D u_core.u_rst_io_sync.sync_q1*/D}]
# The timer leaves a path from a port without a delay unconstrained, bound or not, so rst_n gets a
# zero delay on core_clk, which the bound below replaces.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
# The wire from rst_n is bounded to one core_clk period, clock latency aside.
set_max_delay 8.00 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first
# An asynchronous input has no hold check, the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n] -to $reset_first

# CROSSINGS
# The three clocks are asynchronous. Every path between them ends at a synchronizer's first stage,
# or starts at a word that a synchronized Gray pointer or request toggle qualifies. Each is bounded
# to one core_clk period, clock latency aside, so that a word settles before the signal that
# qualifies it is seen on the other side, and none has a hold check.
set sync_first [get_pins {u_core.*.sync_q1*/D}]

# Levels and Gray pointers from io_clk into core_clk synchronizers.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks io_clk] -to $sync_first
# Levels, toggles and Gray pointers from core_clk into io_clk and spi_clk synchronizers.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
# The SPI request toggle into its core_clk synchronizer.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks spi_clk] -to $sync_first
# A synchronizer's first stage has no hold check, an early edge only moves the sample by a cycle.
set_false_path -hold -from [get_clocks io_clk] -to $sync_first
# Synchronizer first stages on io_clk and spi_clk, as above.
set_false_path -hold -from [get_clocks core_clk] -to $sync_first
# The SPI request toggle's first stage, as above.
set_false_path -hold -from [get_clocks spi_clk] -to $sync_first

# Sample FIFO words are read on core_clk only after their write pointer has crossed.
set_max_delay 8.00 -ignore_clock_latency -from [get_cells {u_core.u_sample_fifo.storage*}] -to [get_clocks core_clk]
# LLR input FIFO words, as above.
set_max_delay 8.00 -ignore_clock_latency -from [get_cells {u_core.u_llr_in_fifo.storage*}] -to [get_clocks core_clk]
# LLR output FIFO words are read on io_clk only after their write pointer has crossed.
set_max_delay 8.00 -ignore_clock_latency -from [get_cells {u_core.u_llr_out_fifo.storage*}] -to [get_clocks io_clk]
# A FIFO word is stable for two reading edges at least before it is read, so it has no hold check.
set_false_path -hold -from [get_cells {u_core.u_sample_fifo.storage* u_core.u_llr_in_fifo.storage*}] -to [get_clocks core_clk]
# LLR output FIFO words, as above.
set_false_path -hold -from [get_cells {u_core.u_llr_out_fifo.storage*}] -to [get_clocks io_clk]

# The register file reads the SPI holding register only after its request toggle has crossed.
set_max_delay 8.00 -ignore_clock_latency -from [get_cells {u_core.u_spi.hold_*}] -to [get_clocks core_clk]
# The SPI front end takes the read data only after the acknowledge toggle has crossed.
set_max_delay 8.00 -ignore_clock_latency -from [get_cells {u_core.u_regs.spi_ack_data*}] -to [get_clocks spi_clk]
# The holding register is stable for two core_clk edges before it is read, so it has no hold check.
set_false_path -hold -from [get_cells {u_core.u_spi.hold_*}] -to [get_clocks core_clk]
# The read data are stable for two spi_clk edges before they are taken, so they have no hold check.
set_false_path -hold -from [get_cells {u_core.u_regs.spi_ack_data*}] -to [get_clocks spi_clk]
