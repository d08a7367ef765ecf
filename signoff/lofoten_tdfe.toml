include = "signoff/lofoten_tdfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lofoten_tdfe.v"
def = "build/flow/final/lofoten_tdfe.def"
gds = "build/flow/final/lofoten_tdfe.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
