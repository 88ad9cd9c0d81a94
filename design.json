{
  "top": "beamish_tph",
  "files": [
    "rtl/tph_sync.v",
    "rtl/tph_reset_sync.v",
    "rtl/tph_clock_gate.v",
    "rtl/tph_sram_256x32.v",
    "rtl/tph_rf_128x64.v",
    "rtl/tph_in_buffer.v",
    "rtl/tph_hdr_decode.v",
    "rtl/tph_realign.v",
    "rtl/tph_steer_table.v",
    "rtl/tph_apb_regs.v",
    "rtl/tph_core_regs.v",
    "rtl/tph_tracker.v",
    "rtl/tph_hazard.v",
    "rtl/tph_issue_queue.v",
    "rtl/tph_req_issue.v",
    "rtl/tph_rsp.v",
    "rtl/tph_dat_send.v",
    "rtl/tph_retire.v",
    "rtl/tph_back_end.v",
    "rtl/beamish_tph.v"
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
    "files": ["macros/fakeram7_256x32.v", "macros/fakeregfile_128x64.v", "tb/tph_ref_model.sv", "tb/tb_beamish_tph.sv"],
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
  "model": "tb/tph_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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