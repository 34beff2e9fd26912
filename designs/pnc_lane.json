{
  "top": "pnc_lane",
  "files": [
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/clock_gate.v",
    "rtl/lane_rx.v",
    "rtl/lane_ptrs.v",
    "rtl/lane_symbuf.v",
    "rtl/lane_pnc.v",
    "rtl/lane_chmem.v",
    "rtl/lane_mmse_w.v",
    "rtl/lane_mmse_apply.v",
    "rtl/lane_tx.v",
    "rtl/lane_rsb.v",
    "rtl/pnc_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pnc_lane_tb",
    "files": [
      "rtl/sram_256x128.v",
      "rtl/sram_256x64.v",
      "rtl/clock_gate.v",
      "rtl/lane_rx.v",
      "rtl/lane_ptrs.v",
      "rtl/lane_symbuf.v",
      "rtl/lane_pnc.v",
      "rtl/lane_chmem.v",
      "rtl/lane_mmse_w.v",
      "rtl/lane_mmse_apply.v",
      "rtl/lane_tx.v",
      "rtl/lane_rsb.v",
      "rtl/pnc_lane.v",
      "tb/pnc_lane_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/lane_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=rst_mid",
      "+test=cfg_midslot",
      "+test=late_taps",
      "+test=disable",
      "+test=channel",
      "+test=framing",
      "+test=passthrough",
      "+test=enable_count"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pnc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_cycles_per_fold",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
