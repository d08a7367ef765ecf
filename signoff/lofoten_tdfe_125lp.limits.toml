kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.240]

[[timing.clock]]
name = ["io_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift: every flop on the core_clk pad at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

# SPI mode 0, 45 ns input and output delay against the SPI clock pin
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_ns = [45.0, 45.0]
output_ns = [0.0, 45.0]
against = "pin"

# Board ports on io_clk: inputs valid 20 ns after the clock with 2 ns hold, outputs 12 ns clock-to-out
[[timing.port]]
name = ["smp_*", "llr_*", "irq"]
modes = ["func"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 28.0]
against = "pin"

# Tester in scan shift, same board budgets against the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# GOALS

# Core clock cycles per symbol of all four channels, per pass, at two lanes: about 1,000, so
# four passes of a block take about 16.5 ms at 125 MHz, well inside a 100 ms packet.
[[goal]]
figure = "bench_symbol_cycles"
max = 1060

# Die outline fixed at RTL freeze from 52% starting utilization: 2,487 um square with its pad ring.
[[goal]]
figure = "die_area_um2"
max = 6190000

# Workload power of the low-power build at 8.00 ns: 10% below the 43.88 mW of release 2.0,
# in the sign-off's power check with the workload run's activity.
[[goal]]
figure = "power_mw"
max = 39.5
