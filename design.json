{
  "top": "colobus_spg",
  "files": [
    "rtl/spg_sync.sv",
    "rtl/spg_reset_sync.sv",
    "rtl/spg_clock_gate.sv",
    "rtl/spg_sram_512x64.sv",
    "rtl/spg_sram_256x64.sv",
    "rtl/spg_sram_512x32.sv",
    "rtl/spg_ring.sv",
    "rtl/spg_loader.sv",
    "rtl/spg_raw_store.sv",
    "rtl/spg_transform.sv",
    "rtl/spg_bin_buffer.sv",
    "rtl/spg_lane.sv",
    "rtl/spg_lane_array.sv",
    "rtl/spg_output.sv",
    "rtl/spg_control.sv",
    "rtl/colobus_spg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "colobus_spg_tb",
    "files": ["tb/colobus_spg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=updates",
      "+test=ring_reset",
      "+test=ring_race",
      "+test=reset",
      "+test=back_to_back",
      "+test=stalls",
      "+test=malformed",
      "+test=a1k16 +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },

  "spec": "doc/interface.rst",
  "model": "model/spg_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/colobus_spg.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
