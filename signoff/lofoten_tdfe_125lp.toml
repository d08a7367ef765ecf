include = ["signoff/lofoten_tdfe_125lp.limits.toml", "signoff/chip.toml"]
# Release 2.2, the low-power build of the 125 MHz grade with the interface repairs: the shared RTL
# with ECO 1's and the low-power patches, the 125 MHz constraints, the gating choice and the clock
# tree of its own. Its design description is generated into build/ (make lp-design).
design = "build/g125lp/design.json"
patience = 4

# The 8.00 ns synthesis of the low-power copy, the routed layout of its flow variant, and the chip
# GDS with seal ring and fill.
[files]
synth = "build/g125lp/synth/lofoten_tdfe.v"
def = "build/g125lp/flow/results/ihp-sg13g2/lofoten_tdfe/lowpower/6_final.def"
gds = "build/g125lp/flow/lofoten_tdfe.gds"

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
