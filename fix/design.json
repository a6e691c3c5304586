{
  "top": "colobus_spg",
  "files": [
    "build/fix/src/rtl/spg_sync.sv",
    "build/fix/src/rtl/spg_reset_sync.sv",
    "build/fix/src/rtl/spg_clock_gate.sv",
    "build/fix/src/rtl/spg_sram_512x64.sv",
    "build/fix/src/rtl/spg_sram_256x64.sv",
    "build/fix/src/rtl/spg_sram_512x32.sv",
    "build/fix/src/rtl/spg_ring.sv",
    "build/fix/src/rtl/spg_loader.sv",
    "build/fix/src/rtl/spg_raw_store.sv",
    "build/fix/src/rtl/spg_transform.sv",
    "build/fix/src/rtl/spg_bin_buffer.sv",
    "build/fix/src/rtl/spg_lane.sv",
    "build/fix/src/rtl/spg_lane_array.sv",
    "build/fix/src/rtl/spg_output.sv",
    "build/fix/src/rtl/spg_control.sv",
    "build/fix/src/rtl/colobus_spg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colobus_spg_tb",
    "files": [
      "build/fix/src/tb/colobus_spg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/src/tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=workload +cases=build/fix/src/tests/cases/",
      "+test=small +cases=build/fix/src/tests/cases/",
      "+test=updates +cases=build/fix/src/tests/cases/",
      "+test=ring_reset +cases=build/fix/src/tests/cases/",
      "+test=ring_race +cases=build/fix/src/tests/cases/",
      "+test=reset +cases=build/fix/src/tests/cases/",
      "+test=back_to_back +cases=build/fix/src/tests/cases/",
      "+test=stalls +cases=build/fix/src/tests/cases/",
      "+test=discards +cases=build/fix/src/tests/cases/",
      "+test=a1k16 +seed=3 +cases=build/fix/src/tests/cases/",
      "+test=random +seed=1 +cases=build/fix/src/tests/cases/",
      "+test=random +seed=2 +cases=build/fix/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/src/model/spg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/colobus_spg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
