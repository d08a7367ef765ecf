include = ["signoff/lofoten_tdfe.limits.toml", "signoff/chip.toml", "signoff/modes.toml"]
design = "design.json"
# The routed netlist runs about eight times slower than the synthesized one in the gate-level
# simulation, so its workload takes about an hour.
patience = 4

# The routed layout of the routing flow variant, and the chip GDS with seal ring and fill.
[files]
synth = "build/synth/lofoten_tdfe.v"
def = "build/flow/results/ihp-sg13g2/lofoten_tdfe/route/6_final.def"
gds = "build/flow/lofoten_tdfe.gds"
