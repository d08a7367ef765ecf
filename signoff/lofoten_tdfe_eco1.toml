include = ["signoff/lofoten_tdfe_eco1.limits.toml", "signoff/chip.toml", "signoff/modes.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.0's routed database after the ECO stage, the patched RTL's own synthesis, and the
# chip GDS with seal ring and fill.
[files]
synth = "build/eco/synth/lofoten_tdfe.v"
def = "build/flow/results/ihp-sg13g2/lofoten_tdfe/eco1/6_final.def"
gds = "build/flow/lofoten_tdfe_eco1.gds"

# FROZEN LAYOUT
# The check compares the cells of the netlist, which fillers are not, so the eight fillers that the
# four new gates replace are neither counted as removed nor can they be listed under except. The
# record on the ECO names them.
[frozen]
start = "build/flow/results/ihp-sg13g2/lofoten_tdfe/route/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO: four gates added in place of fillers, every cell of release 1.0 kept in place"

# ECO TARGETS
# Four gates (nor4, nor2, and3, or2) make bit 0 of the clamped LLR, and no cell is taken out. The
# eight clamped bits gain a load or lose two, and the gates add four nets, so twelve nets are
# routed anew. Two Metal2 wires of release 1.0 (net19845 and llr_i[3]) cross the sites of the
# or2 and nor2 gates, and the router moves them aside to reach those gates' pins: fourteen nets in
# all. No cell of release 1.0 is resized or moved.
[[goal]]
figure = "cells_added"
min = 4
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 12
max = 14
