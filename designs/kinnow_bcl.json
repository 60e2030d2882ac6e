{
  "top": "kinnow_bcl",
  "files": [
    "rtl/common/bcl_clock_gate.sv",
    "rtl/common/bcl_sync.sv",
    "rtl/common/bcl_reset_sync.sv",
    "rtl/common/bcl_sram_512x64.sv",
    "rtl/common/bcl_sram_256x32.sv",
    "rtl/common/bcl_sram_256x64.sv",
    "rtl/common/bcl_fifo_ram_512x32.sv",
    "rtl/lane/bcl_lane_pkg.sv",
    "rtl/lane/bcl_lane_add.sv",
    "rtl/lane/bcl_lane_bank_bus.sv",
    "rtl/lane/bcl_lane_calls.sv",
    "rtl/lane/bcl_lane_centroids.sv",
    "rtl/lane/bcl_lane_classify.sv",
    "rtl/lane/bcl_lane_config.sv",
    "rtl/lane/bcl_lane_csa.sv",
    "rtl/lane/bcl_lane_divide.sv",
    "rtl/lane/bcl_lane_input.sv",
    "rtl/lane/bcl_lane_ktab.sv",
    "rtl/lane/bcl_lane_lifetime.sv",
    "rtl/lane/bcl_lane_ltab.sv",
    "rtl/lane/bcl_lane_mult.sv",
    "rtl/lane/bcl_lane_prepare.sv",
    "rtl/lane/bcl_lane_pulse.sv",
    "rtl/lane/bcl_lane_ring.sv",
    "rtl/lane/bcl_lane_square_sum.sv",
    "rtl/lane/bcl_lane_sweep.sv",
    "rtl/lane/bcl_lane.sv",
    "rtl/top/bcl_top_adapt.sv",
    "rtl/top/bcl_top_axi.sv",
    "rtl/top/bcl_top_call_read.sv",
    "rtl/top/bcl_top_call_write.sv",
    "rtl/top/bcl_top_centroid_store.sv",
    "rtl/top/bcl_top_counters.sv",
    "rtl/top/bcl_top_host_bridge.sv",
    "rtl/top/bcl_top_ingest.sv",
    "rtl/top/bcl_top_lane_port.sv",
    "rtl/top/bcl_top_loader.sv",
    "rtl/top/bcl_top_multiplier.sv",
    "rtl/top/bcl_top_queue.sv",
    "rtl/top/bcl_top_reciprocal_table.sv",
    "rtl/top/bcl_top_sums_store.sv",
    "rtl/top/bcl_top_update.sv",
    "rtl/top/kinnow_bcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "axi_clk",
      "period_ns": 17,
      "target_ns": 17
    },
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kinnow_bcl_tb",
    "files": [
      "tb/kinnow_bcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_*"
    ],
    "seconds": 9,
    "plusargs": [
      "+case=reset",
      "+case=config",
      "+case=pulses +link_ps=4000",
      "+case=adapt",
      "+case=short",
      "+case=stale",
      "+case=axi",
      "+case=backpressure +link_ps=25000 +seed=4",
      "+case=drain",
      "+case=carry",
      "+case=workload",
      "+case=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcl_top.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "bcl_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kinnow_bcl/config.mk",
    "sdc": [
      "constraints/kinnow_bcl.func.sdc"
    ]
  },
  "goal": {
    "figure": "frames_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
