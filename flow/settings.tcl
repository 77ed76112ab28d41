# Match finder layout settings

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib_dir $platform/lib
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set corner slow_1p08V_125C
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set capacitance_scales {slow 1.12 fast 0.88}
set site CoreSite
set min_signal_layer Metal2
set max_signal_layer Metal5

# Floorplan
set utilization 0.55
set max_placed_utilization 0.70
set aspect_ratio 1.6
set core_margin 10.08
set frozen_die {2929.25 1830.78}
set frozen_pins pins_release_1_0.tcl
set max_die_area 7.0e6
set channel_shares {37 40 37}
set min_channel 250.0
set macro_gap 20.0
set macro_halo 10.0
set hash_pattern {g_bank\[([0-7])\].*hash_ram}
set window_pattern {u_window.*g_bank\[([01])\].*u_(data_lo|check|data_hi)}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set west_pins {s_tdata[*] s_tkeep[*] s_tlast s_tvalid s_tready clk}
set east_pins {m_tdata[*] m_tkeep[*] m_tlast m_tvalid m_tready}
set south_pins {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq
                scan_en test_mode scan_in[*] scan_out[*] rst_n pclk preset_n}

# Scan swap
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
               sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.0
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# Repair in every stage
# Slew and load keep a fifth of their limits in hand for the difference between estimated and routed wires.
set slew_margin 20
set cap_margin 20
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global placement
set place_density 0.65
set capture_rows 5
set capture_reach 40.0

# Spare cells
# Each island holds a gate mix for a logic fix of about ECO 1's size and one scan flip-flop. 32 islands of 21
# cells come to about one percent of the placed cells. Seven islands go to the known change sites, and 25 are
# shared out by standard-cell density in bins of 250 um. Two more islands stand at the register file, one for
# each clock, with the flip-flops that a change of the interrupt registers needs (ECO 3's crossing, status and
# enable bits) twice over, and three gate mixes on the pclk side, where most of such a change's logic lies.
set spare_island {
    sg13g2_sdfrbpq_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand4_1 1 sg13g2_nor4_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1
}
set spare_density_islands 25
set spare_bin 250.0
set spare_tie_fanout 8
set spare_macro_clearance 20.0
# Each known site: how it is found, what it matches, the clock of its flip-flops, how many flip-flops and how many
# gate mixes it holds. A clock of "gated" puts the flip-flops on the clock gate that clocks most registers around
# the island, so that they stop with that group in idle. "clk" (ungated) serves only sites whose own logic runs
# on the free clock: the scrubber and maintenance arbiter, and the clk side of the register file. pclk spares
# stand at the register file alone.
set spare_spots {
    maintenance_arbiter {register u_scrubber.* clk 1 1}
    forced_slot {register u_scrubber.forced_slot* clk 1 1}
    match_length {register u_selector.token_length* gated 1 1}
    hash_bank_2 {macro u_hash.u_banks.g_bank?2?.u_hash_ram.u_macro gated 1 1}
    hash_bank_3 {macro u_hash.u_banks.g_bank?3?.u_hash_ram.u_macro gated 1 1}
    hash_bank_6 {macro u_hash.u_banks.g_bank?6?.u_hash_ram.u_macro gated 1 1}
    hash_bank_7 {macro u_hash.u_banks.g_bank?7?.u_hash_ram.u_macro gated 1 1}
    register_file_clk {register u_regs.u_event_handshake.pending* clk 8 1}
    register_file_pclk {register u_regs.irq_* pclk 10 3}
}
# A gated spare joins the gate of the most registers within this reach of its island, so that it falls into one
# of that gate's leaf clusters. Gates that open in idle for the scrubber are passed over.
set spare_gate_reach 60.0
set spare_idle_gates {u_gate_scrub_data.* u_gate_maintenance.* u_gate_capture.* u_window.u_gate_scrub_park.*}

# Scan stitching
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} pclk {15}}
set sync_first_stage {*.stage1*}

# Placed timing
set report_paths 20

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# Leaf clusters span up to 200 um and are driven by buf_4. Each gated branch holds only a share of the registers
# nearby, and at 60 um with buf_2 leaves, which the tree builder aims at an 84 ps edge, a leaf served 4.6 sinks.
# With leaves at a 150 ps edge, 200 um gave fewer tree buffers than 150, 180 or 220 um.
set cts_cluster_diameter 200
set cts_leaf_buffer sg13g2_buf_4
# A buf_2 of the tree that drives more wire than this takes the next size. Below it, the longest buf_2 nets of the
# clk tree span about 320 um.
set cts_weak_reach 400
# Routed trees are evened out to 0.33 ns of skew as sign-off reads it at the slow corner, under the 0.35 ns target.
# The repair reads nominal wires, so its bound is this over the slow corner's capacitance scale.
set cts_max_skew 0.33

# Tree builder options of the layout tool
# These are set by its own hooks and left empty here.
set cts_tool_args {}

# Routing
set routing_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
# The SRAMs ask up to 0.95 ns of hold at the slow corner, and routing moves those ends by up to 0.1 ns, so
# hold keeps 0.15 ns in hand on the global routes.
set hold_margin 0.15
set setup_margin 0.1
# The last setup repair, on the extracted wires, keeps 0.3 ns in hand for the late changes on spare cells.
set routed_setup_margin 0.3
# Registers at the known change sites keep 0.5 ns more in hand through every setup repair, because a change wired
# into spare cells adds several weak gates and long wires ahead of them. A pin's uncertainty replaces the clock's
# 0.25 ns, so the sites take 0.75 ns. The PLACE registers are among them, because the minimum-length change gates
# the match flag on its way from TOKEN to them (ECO 2 read +0.007 ns at place_count without them).
set eco_site_uncertainty 0.75
# The cells of the modules that ECO 1 changes are held from synthesis on, so that its edits find them by name.
set eco_site_cells {u_window.u_priority.* u_scrubber.u_threshold.*}
set eco_site_registers {u_scrubber.read_refusals* u_scrubber.write_refusals* u_scrubber.forced_slot* u_selector.token_*
    u_selector.place_* u_regs.irq_* u_regs.prdata_q*}

# Fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
