include = ["signoff/lofoten_tdfe_125lp.toml"]
# Release 2.2's power in the block window: from the io_clk edge that takes the frame's first byte to the first one that sees irq high for DONE.
# The times come from the workload run at 8.00 ns (scripts/power_window_probe.sv, make power-windows)
# and hold for any build of release 2.2's function, which takes the same cycles. Run with
# --only power and an --out of its own.
name = "lofoten_tdfe_125lp-block"

[power]
from_ns = 22203.1
to_ns = 16895123.1
