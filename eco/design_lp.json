{
  "top": "beamish_tph",
  "files": [
    "build/lp/src/rtl/tph_sync.v",
    "build/lp/src/rtl/tph_reset_sync.v",
    "build/lp/src/rtl/tph_clock_gate.v",
    "build/lp/src/rtl/tph_sram_256x32.v",
    "build/lp/src/rtl/tph_rf_128x64.v",
    "build/lp/src/rtl/tph_in_buffer.v",
    "build/lp/src/rtl/tph_hdr_decode.v",
    "build/lp/src/rtl/tph_realign.v",
    "build/lp/src/rtl/tph_steer_table.v",
    "build/lp/src/rtl/tph_apb_regs.v",
    "build/lp/src/rtl/tph_core_regs.v",
    "build/lp/src/rtl/tph_tracker.v",
    "build/lp/src/rtl/tph_hazard.v",
    "build/lp/src/rtl/tph_issue_queue.v",
    "build/lp/src/rtl/tph_req_issue.v",
    "build/lp/src/rtl/tph_rsp.v",
    "build/lp/src/rtl/tph_dat_send.v",
    "build/lp/src/rtl/tph_retire.v",
    "build/lp/src/rtl/tph_back_end.v",
    "build/lp/src/rtl/beamish_tph.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_beamish_tph",
    "files": [
      "macros/fakeram7_256x32.v",
      "macros/fakeregfile_128x64.v",
      "build/lp/src/tb/tph_ref_model.sv",
      "build/lp/src/tb/tb_beamish_tph.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=shapes",
      "+test=random_addr",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=apb_traffic",
      "+test=stale",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/tb/tph_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
