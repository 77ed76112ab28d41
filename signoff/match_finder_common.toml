# Match finder: what the base and the ECO revisions share

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Feed points of the chip grid
# The chip grid feeds the block only where its TopMetal2 lines cross the block's TopMetal1 straps, taken as a
# 200 um grid for each rail over the die of 2929.25 x 1830.78 um. VDD is fed from (45.08, 100) um and VSS from
# (120.08, 200) um, half a pitch apart, each on straps of its own net (VDD at 45.08 + 50k um, VSS at 20.08 + 50k).
[power]
sources.VDD = [
    ["TopMetal1", 45.08, 100.0], ["TopMetal1", 245.08, 100.0], ["TopMetal1", 445.08, 100.0], ["TopMetal1", 645.08, 100.0], ["TopMetal1", 845.08, 100.0],
    ["TopMetal1", 1045.08, 100.0], ["TopMetal1", 1245.08, 100.0], ["TopMetal1", 1445.08, 100.0], ["TopMetal1", 1645.08, 100.0], ["TopMetal1", 1845.08, 100.0],
    ["TopMetal1", 2045.08, 100.0], ["TopMetal1", 2245.08, 100.0], ["TopMetal1", 2445.08, 100.0], ["TopMetal1", 2645.08, 100.0], ["TopMetal1", 2845.08, 100.0],
    ["TopMetal1", 45.08, 300.0], ["TopMetal1", 245.08, 300.0], ["TopMetal1", 445.08, 300.0], ["TopMetal1", 645.08, 300.0], ["TopMetal1", 845.08, 300.0],
    ["TopMetal1", 1045.08, 300.0], ["TopMetal1", 1245.08, 300.0], ["TopMetal1", 1445.08, 300.0], ["TopMetal1", 1645.08, 300.0], ["TopMetal1", 1845.08, 300.0],
    ["TopMetal1", 2045.08, 300.0], ["TopMetal1", 2245.08, 300.0], ["TopMetal1", 2445.08, 300.0], ["TopMetal1", 2645.08, 300.0], ["TopMetal1", 2845.08, 300.0],
    ["TopMetal1", 45.08, 500.0], ["TopMetal1", 245.08, 500.0], ["TopMetal1", 445.08, 500.0], ["TopMetal1", 645.08, 500.0], ["TopMetal1", 845.08, 500.0],
    ["TopMetal1", 1045.08, 500.0], ["TopMetal1", 1245.08, 500.0], ["TopMetal1", 1445.08, 500.0], ["TopMetal1", 1645.08, 500.0], ["TopMetal1", 1845.08, 500.0],
    ["TopMetal1", 2045.08, 500.0], ["TopMetal1", 2245.08, 500.0], ["TopMetal1", 2445.08, 500.0], ["TopMetal1", 2645.08, 500.0], ["TopMetal1", 2845.08, 500.0],
    ["TopMetal1", 45.08, 700.0], ["TopMetal1", 245.08, 700.0], ["TopMetal1", 445.08, 700.0], ["TopMetal1", 645.08, 700.0], ["TopMetal1", 845.08, 700.0],
    ["TopMetal1", 1045.08, 700.0], ["TopMetal1", 1245.08, 700.0], ["TopMetal1", 1445.08, 700.0], ["TopMetal1", 1645.08, 700.0], ["TopMetal1", 1845.08, 700.0],
    ["TopMetal1", 2045.08, 700.0], ["TopMetal1", 2245.08, 700.0], ["TopMetal1", 2445.08, 700.0], ["TopMetal1", 2645.08, 700.0], ["TopMetal1", 2845.08, 700.0],
    ["TopMetal1", 45.08, 900.0], ["TopMetal1", 245.08, 900.0], ["TopMetal1", 445.08, 900.0], ["TopMetal1", 645.08, 900.0], ["TopMetal1", 845.08, 900.0],
    ["TopMetal1", 1045.08, 900.0], ["TopMetal1", 1245.08, 900.0], ["TopMetal1", 1445.08, 900.0], ["TopMetal1", 1645.08, 900.0], ["TopMetal1", 1845.08, 900.0],
    ["TopMetal1", 2045.08, 900.0], ["TopMetal1", 2245.08, 900.0], ["TopMetal1", 2445.08, 900.0], ["TopMetal1", 2645.08, 900.0], ["TopMetal1", 2845.08, 900.0],
    ["TopMetal1", 45.08, 1100.0], ["TopMetal1", 245.08, 1100.0], ["TopMetal1", 445.08, 1100.0], ["TopMetal1", 645.08, 1100.0], ["TopMetal1", 845.08, 1100.0],
    ["TopMetal1", 1045.08, 1100.0], ["TopMetal1", 1245.08, 1100.0], ["TopMetal1", 1445.08, 1100.0], ["TopMetal1", 1645.08, 1100.0], ["TopMetal1", 1845.08, 1100.0],
    ["TopMetal1", 2045.08, 1100.0], ["TopMetal1", 2245.08, 1100.0], ["TopMetal1", 2445.08, 1100.0], ["TopMetal1", 2645.08, 1100.0], ["TopMetal1", 2845.08, 1100.0],
    ["TopMetal1", 45.08, 1300.0], ["TopMetal1", 245.08, 1300.0], ["TopMetal1", 445.08, 1300.0], ["TopMetal1", 645.08, 1300.0], ["TopMetal1", 845.08, 1300.0],
    ["TopMetal1", 1045.08, 1300.0], ["TopMetal1", 1245.08, 1300.0], ["TopMetal1", 1445.08, 1300.0], ["TopMetal1", 1645.08, 1300.0], ["TopMetal1", 1845.08, 1300.0],
    ["TopMetal1", 2045.08, 1300.0], ["TopMetal1", 2245.08, 1300.0], ["TopMetal1", 2445.08, 1300.0], ["TopMetal1", 2645.08, 1300.0], ["TopMetal1", 2845.08, 1300.0],
    ["TopMetal1", 45.08, 1500.0], ["TopMetal1", 245.08, 1500.0], ["TopMetal1", 445.08, 1500.0], ["TopMetal1", 645.08, 1500.0], ["TopMetal1", 845.08, 1500.0],
    ["TopMetal1", 1045.08, 1500.0], ["TopMetal1", 1245.08, 1500.0], ["TopMetal1", 1445.08, 1500.0], ["TopMetal1", 1645.08, 1500.0], ["TopMetal1", 1845.08, 1500.0],
    ["TopMetal1", 2045.08, 1500.0], ["TopMetal1", 2245.08, 1500.0], ["TopMetal1", 2445.08, 1500.0], ["TopMetal1", 2645.08, 1500.0], ["TopMetal1", 2845.08, 1500.0],
    ["TopMetal1", 45.08, 1700.0], ["TopMetal1", 245.08, 1700.0], ["TopMetal1", 445.08, 1700.0], ["TopMetal1", 645.08, 1700.0], ["TopMetal1", 845.08, 1700.0],
    ["TopMetal1", 1045.08, 1700.0], ["TopMetal1", 1245.08, 1700.0], ["TopMetal1", 1445.08, 1700.0], ["TopMetal1", 1645.08, 1700.0], ["TopMetal1", 1845.08, 1700.0],
    ["TopMetal1", 2045.08, 1700.0], ["TopMetal1", 2245.08, 1700.0], ["TopMetal1", 2445.08, 1700.0], ["TopMetal1", 2645.08, 1700.0], ["TopMetal1", 2845.08, 1700.0]
]
sources.VSS = [
    ["TopMetal1", 120.08, 200.0], ["TopMetal1", 320.08, 200.0], ["TopMetal1", 520.08, 200.0], ["TopMetal1", 720.08, 200.0], ["TopMetal1", 920.08, 200.0],
    ["TopMetal1", 1120.08, 200.0], ["TopMetal1", 1320.08, 200.0], ["TopMetal1", 1520.08, 200.0], ["TopMetal1", 1720.08, 200.0], ["TopMetal1", 1920.08, 200.0],
    ["TopMetal1", 2120.08, 200.0], ["TopMetal1", 2320.08, 200.0], ["TopMetal1", 2520.08, 200.0], ["TopMetal1", 2720.08, 200.0], ["TopMetal1", 120.08, 400.0],
    ["TopMetal1", 320.08, 400.0], ["TopMetal1", 520.08, 400.0], ["TopMetal1", 720.08, 400.0], ["TopMetal1", 920.08, 400.0], ["TopMetal1", 1120.08, 400.0],
    ["TopMetal1", 1320.08, 400.0], ["TopMetal1", 1520.08, 400.0], ["TopMetal1", 1720.08, 400.0], ["TopMetal1", 1920.08, 400.0], ["TopMetal1", 2120.08, 400.0],
    ["TopMetal1", 2320.08, 400.0], ["TopMetal1", 2520.08, 400.0], ["TopMetal1", 2720.08, 400.0], ["TopMetal1", 120.08, 600.0], ["TopMetal1", 320.08, 600.0],
    ["TopMetal1", 520.08, 600.0], ["TopMetal1", 720.08, 600.0], ["TopMetal1", 920.08, 600.0], ["TopMetal1", 1120.08, 600.0], ["TopMetal1", 1320.08, 600.0],
    ["TopMetal1", 1520.08, 600.0], ["TopMetal1", 1720.08, 600.0], ["TopMetal1", 1920.08, 600.0], ["TopMetal1", 2120.08, 600.0], ["TopMetal1", 2320.08, 600.0],
    ["TopMetal1", 2520.08, 600.0], ["TopMetal1", 2720.08, 600.0], ["TopMetal1", 120.08, 800.0], ["TopMetal1", 320.08, 800.0], ["TopMetal1", 520.08, 800.0],
    ["TopMetal1", 720.08, 800.0], ["TopMetal1", 920.08, 800.0], ["TopMetal1", 1120.08, 800.0], ["TopMetal1", 1320.08, 800.0], ["TopMetal1", 1520.08, 800.0],
    ["TopMetal1", 1720.08, 800.0], ["TopMetal1", 1920.08, 800.0], ["TopMetal1", 2120.08, 800.0], ["TopMetal1", 2320.08, 800.0], ["TopMetal1", 2520.08, 800.0],
    ["TopMetal1", 2720.08, 800.0], ["TopMetal1", 120.08, 1000.0], ["TopMetal1", 320.08, 1000.0], ["TopMetal1", 520.08, 1000.0], ["TopMetal1", 720.08, 1000.0],
    ["TopMetal1", 920.08, 1000.0], ["TopMetal1", 1120.08, 1000.0], ["TopMetal1", 1320.08, 1000.0], ["TopMetal1", 1520.08, 1000.0], ["TopMetal1", 1720.08, 1000.0],
    ["TopMetal1", 1920.08, 1000.0], ["TopMetal1", 2120.08, 1000.0], ["TopMetal1", 2320.08, 1000.0], ["TopMetal1", 2520.08, 1000.0], ["TopMetal1", 2720.08, 1000.0],
    ["TopMetal1", 120.08, 1200.0], ["TopMetal1", 320.08, 1200.0], ["TopMetal1", 520.08, 1200.0], ["TopMetal1", 720.08, 1200.0], ["TopMetal1", 920.08, 1200.0],
    ["TopMetal1", 1120.08, 1200.0], ["TopMetal1", 1320.08, 1200.0], ["TopMetal1", 1520.08, 1200.0], ["TopMetal1", 1720.08, 1200.0], ["TopMetal1", 1920.08, 1200.0],
    ["TopMetal1", 2120.08, 1200.0], ["TopMetal1", 2320.08, 1200.0], ["TopMetal1", 2520.08, 1200.0], ["TopMetal1", 2720.08, 1200.0], ["TopMetal1", 120.08, 1400.0],
    ["TopMetal1", 320.08, 1400.0], ["TopMetal1", 520.08, 1400.0], ["TopMetal1", 720.08, 1400.0], ["TopMetal1", 920.08, 1400.0], ["TopMetal1", 1120.08, 1400.0],
    ["TopMetal1", 1320.08, 1400.0], ["TopMetal1", 1520.08, 1400.0], ["TopMetal1", 1720.08, 1400.0], ["TopMetal1", 1920.08, 1400.0], ["TopMetal1", 2120.08, 1400.0],
    ["TopMetal1", 2320.08, 1400.0], ["TopMetal1", 2520.08, 1400.0], ["TopMetal1", 2720.08, 1400.0], ["TopMetal1", 120.08, 1600.0], ["TopMetal1", 320.08, 1600.0],
    ["TopMetal1", 520.08, 1600.0], ["TopMetal1", 720.08, 1600.0], ["TopMetal1", 920.08, 1600.0], ["TopMetal1", 1120.08, 1600.0], ["TopMetal1", 1320.08, 1600.0],
    ["TopMetal1", 1520.08, 1600.0], ["TopMetal1", 1720.08, 1600.0], ["TopMetal1", 1920.08, 1600.0], ["TopMetal1", 2120.08, 1600.0], ["TopMetal1", 2320.08, 1600.0],
    ["TopMetal1", 2520.08, 1600.0], ["TopMetal1", 2720.08, 1600.0], ["TopMetal1", 120.08, 1800.0], ["TopMetal1", 320.08, 1800.0], ["TopMetal1", 520.08, 1800.0],
    ["TopMetal1", 720.08, 1800.0], ["TopMetal1", 920.08, 1800.0], ["TopMetal1", 1120.08, 1800.0], ["TopMetal1", 1320.08, 1800.0], ["TopMetal1", 1520.08, 1800.0],
    ["TopMetal1", 1720.08, 1800.0], ["TopMetal1", 1920.08, 1800.0], ["TopMetal1", 2120.08, 1800.0], ["TopMetal1", 2320.08, 1800.0], ["TopMetal1", 2520.08, 1800.0],
    ["TopMetal1", 2720.08, 1800.0]
]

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

# The two synchronized resets reach the other domain only through the register file's link: the clk reset into
# pclk as data, through a synchronizer that preset_n alone resets, and that synchronizer's output as the reset of
# the clk halves, released through a synchronizer of clk. No other register of either domain takes the other
# domain's reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.stage2"]
to = ["u_regs.u_link_clear_pclk.stage1"]
reason = "the synchronized clk reset, taken as data by a two-flop synchronizer of pclk whose output clears the pclk halves of the crossings at a pclk edge"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_link_clear_pclk.stage2"]
to = ["u_regs.u_link_reset_clk.u_sync.stage1", "u_regs.u_link_reset_clk.u_sync.stage2"]
reason = "the link reset of the clk halves, asserted at once by preset_n or at a pclk edge after the pclk halves have cleared for a clk reset, released through a synchronizer in clk"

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
