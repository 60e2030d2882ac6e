{
  "top": "bcl_lane",
  "files": [
    "rtl/common/bcl_clock_gate.sv",
    "rtl/common/bcl_sram_512x64.sv",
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
    "rtl/lane/bcl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bcl_lane_tb",
    "files": [
      "tb/bcl_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_*"
    ],
    "seconds": 1,
    "plusargs": [
      "+case=fit",
      "+case=pulse",
      "+case=config",
      "+case=cset",
      "+case=reset",
      "+case=backpressure +seed=1",
      "+case=backpressure +seed=2",
      "+case=scoreboard +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcl_lane.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bcl_lane/config.mk",
    "sdc": [
      "constraints/bcl_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
