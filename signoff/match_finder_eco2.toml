include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/match_finder.v"
def = "build/eco2/final/match_finder.def"
gds = "build/eco2/final/match_finder.gds"

# Macros, pins, power grid and clock tree stay as in ECO 1
[frozen]
start = "build/eco1/final/match_finder.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a late change after netlist freeze, made on the routed layout of ECO 1"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 500
