include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/match_finder.v"
def = "build/flow/final/match_finder.def"
gds = "build/flow/final/match_finder.gds"
