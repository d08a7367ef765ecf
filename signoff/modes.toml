# The modes of releases 1.0 and 1.1, whose functional mode runs core_clk at 8.70 ns. Release 2.0's
# configuration lists its own.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_inputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/functional_inputs.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/scan_inputs.sdc"]
