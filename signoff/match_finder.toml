include = "signoff/match_finder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/match_finder.v"
def = "build/flow/final/match_finder.def"
gds = "build/flow/final/match_finder.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# scan ports exist in the RTL with outputs tied low; the flow stitches the chains
[[inserted]]
ports = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
reason = "mux-D scan chains are stitched after global placement; in function the test inputs are held low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through two-stage synchronizers in their own domain"
