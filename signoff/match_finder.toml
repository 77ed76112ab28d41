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

# Each reset is asserted at once and released through a two-stage synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1", "u_reset_sync.u_sync.stage2"]
reason = "rst_n is asynchronous to clk; its release is synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_preset_sync.u_sync.stage1", "u_preset_sync.u_sync.stage2"]
reason = "preset_n is asynchronous to pclk; its release is synchronized in the pclk domain"

# Either synchronized reset clears both halves of every handshake in the other domain too.
[[crossing]]
scheme = "reset"
from = ["u_preset_sync.u_sync.stage2", "u_reset_sync.u_sync.stage2"]
reason = "the two synchronized resets are joined and released again through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_access_handshake.acknowledge_toggle", "u_regs.u_access_handshake.request_toggle", "u_regs.u_event_handshake.request_seen", "u_regs.u_event_handshake.request_toggle"]
reason = "request and acknowledge toggles of the handshakes between clk and pclk, each into a two-flop synchronizer"

# The words of a handshake are held stable from the request until the acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_access_handshake.request_hold"]
to = ["u_regs.u_access_handshake.request_data"]
reason = "held by the pclk side until acknowledged; taken in clk when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_access_handshake.reply_hold"]
to = ["u_regs.u_access_handshake.reply_data"]
reason = "held by the clk side until the next request; taken in pclk when the synchronized acknowledge toggle changes"
