include = ["signoff/lofoten_tdfe_125.limits.toml", "signoff/chip.toml"]
# Release 2.0, the 125 MHz speed grade: release 1.1's function, laid out anew with core_clk at
# 8.00 ns. Its design description is release 1.1's with the grade's period and constraints,
# generated into build/ (make g125-design).
design = "build/g125/design.json"
patience = 4

# The 8.00 ns synthesis of the patched copy, the routed layout of the grade's flow variant, and the
# chip GDS with seal ring and fill.
[files]
synth = "build/g125/synth/lofoten_tdfe.v"
def = "build/g125/flow/results/ihp-sg13g2/lofoten_tdfe/grade125/6_final.def"
gds = "build/g125/flow/lofoten_tdfe.gds"

# MODES
# The functional mode at 8.00 ns; shift and capture as in releases 1.0 and 1.1.

[[mode]]
name = "func"
sdc = ["constraints/func_125.sdc", "constraints/scan_inputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/functional_inputs.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/scan_inputs.sdc"]
