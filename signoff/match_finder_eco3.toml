include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/match_finder.v"
def = "build/eco3/final/match_finder.def"
gds = "build/eco3/final/match_finder.gds"

# Cells, placement, pins, power grid and clock tree stay as in the base
# ECO 3 is made on the revision with ECO 1 and ECO 2, and all three together are compared with the base, so that
# the revision is shown to share the base's front-end masks.
[frozen]
start = "build/flow/final/match_finder.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "late changes after the front-end masks are made, in metal and via layers alone, on the routed base"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 500
