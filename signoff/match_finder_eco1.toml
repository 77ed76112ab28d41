include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/match_finder.v"
def = "build/eco1/final/match_finder.def"
gds = "build/eco1/final/match_finder.gds"

# Cells, placement, pins, power grid and clock tree stay as in the base
# The change wires spare cells that the base holds, so it must share the base's front-end masks.
[frozen]
start = "build/flow/final/match_finder.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a late change after the front-end masks are made, in metal and via layers alone, on the routed base"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 500
