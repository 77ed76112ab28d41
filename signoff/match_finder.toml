include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/match_finder.v"
def = "build/flow/final/match_finder.def"
gds = "build/flow/final/match_finder.gds"

# Faults that the bench must catch
[[fault]]
patch = "tests/faults/scrub_write_back_lost.patch"
fails = "bench:run/test=hash_errors,seed=6"
