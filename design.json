{
  "top": "match_finder",
  "files": [
    "rtl/mf_pkg.sv",
    "rtl/match_finder.sv",
    "rtl/mf_bank_arbiter.sv",
    "rtl/mf_clock_gate.sv",
    "rtl/mf_counters.sv",
    "rtl/mf_forced_slot_threshold.sv",
    "rtl/mf_handshake.sv",
    "rtl/mf_handshake_events.sv",
    "rtl/mf_hash_banks.sv",
    "rtl/mf_hash_path.sv",
    "rtl/mf_hash_return.sv",
    "rtl/mf_lane.sv",
    "rtl/mf_maintenance_arbiter.sv",
    "rtl/mf_min_length.sv",
    "rtl/mf_packer.sv",
    "rtl/mf_rebuild.sv",
    "rtl/mf_regs.sv",
    "rtl/mf_reset_sync.sv",
    "rtl/mf_scrubber.sv",
    "rtl/mf_search_priority.sv",
    "rtl/mf_selector.sv",
    "rtl/mf_sram_512x16.sv",
    "rtl/mf_sram_512x32.sv",
    "rtl/mf_stream_in.sv",
    "rtl/mf_sync.sv",
    "rtl/mf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_match_finder",
    "files": [
      "tb/mf_model.sv",
      "tb/mf_checker.sv",
      "tb/tb_sram.sv",
      "tb/tb_match_finder.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=frames +seed=2",
      "+test=long_matches +seed=3",
      "+test=stalls +seed=4",
      "+test=forced",
      "+test=collision +seed=5",
      "+test=hash_errors +seed=6",
      "+test=window_errors +seed=7",
      "+test=registers",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
