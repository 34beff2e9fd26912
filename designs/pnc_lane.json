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
    "top": "mullano_pnc_tb",
    "files": [
      "rtl/sram_256x128.v",
      "rtl/sram_256x64.v",
      "rtl/clock_gate.v",
      "rtl/sync.v",
      "rtl/est_gather.v",
      "rtl/est_chmem.v",
      "rtl/est_corr.v",
      "rtl/est_solve.v",
      "rtl/est_bcast.v",
      "rtl/pnc_est.v",
      "rtl/top_ahb.v",
      "rtl/top_cdc.v",
      "rtl/top_chs.v",
      "rtl/top_chw.v",
      "rtl/top_gather.v",
      "rtl/top_bcast.v",
      "rtl/top_rsb.v",
      "rtl/top_rst.v",
      "rtl/mullano_pnc.v",
      "tb/tb_stream_source.sv",
      "tb/tb_stream_sink.sv",
      "tb/tb_stream_monitor.sv",
      "tb/mullano_pnc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=rst_main",
      "+test=rst_ahb",
      "+test=cfg_midslot",
      "+test=late_taps",
      "+test=rst_phase",
      "+test=disable",
      "+test=chs_collide",
      "+test=late_channel",
      "+test=framing",
      "+test=corners"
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
