include = ["signoff/lofoten_tdfe_125lp.toml"]
# Release 2.2's power in the idle window: from DONE to the last rise of spi_cs_n, the SPI read-out of 616 memory words with the core idle.
# The times come from the workload run at 8.00 ns (scripts/power_window_probe.sv, make power-windows)
# and hold for any build of release 2.2's function, which takes the same cycles. Run with
# --only power and an --out of its own.
name = "lofoten_tdfe_125lp-idle"

[power]
from_ns = 16895123.1
to_ns = 22609753.1
