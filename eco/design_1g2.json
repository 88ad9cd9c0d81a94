{
  "top": "beamish_tph",
  "files": [
    "build/rev1_2/rtl/tph_sync.v",
    "build/rev1_2/rtl/tph_reset_sync.v",
    "build/rev1_2/rtl/tph_clock_gate.v",
    "build/rev1_2/rtl/tph_sram_256x32.v",
    "build/rev1_2/rtl/tph_rf_128x64.v",
    "build/rev1_2/rtl/tph_in_buffer.v",
    "build/rev1_2/rtl/tph_hdr_decode.v",
    "build/rev1_2/rtl/tph_realign.v",
    "build/rev1_2/rtl/tph_steer_table.v",
    "build/rev1_2/rtl/tph_apb_regs.v",
    "build/rev1_2/rtl/tph_core_regs.v",
    "build/rev1_2/rtl/tph_tracker.v",
    "build/rev1_2/rtl/tph_hazard.v",
    "build/rev1_2/rtl/tph_issue_queue.v",
    "build/rev1_2/rtl/tph_req_issue.v",
    "build/rev1_2/rtl/tph_rsp.v",
    "build/rev1_2/rtl/tph_dat_send.v",
    "build/rev1_2/rtl/tph_retire.v",
    "build/rev1_2/rtl/tph_back_end.v",
    "build/rev1_2/rtl/beamish_tph.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/rev1_2/tb/tph_ref_model.sv",
      "build/rev1_2/tb/tb_beamish_tph.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 9,
    "plusargs": [
      "+test=workload +period_ns=0.834 +apb_ns=10.008",
      "+test=random +seed=1 +period_ns=0.834 +apb_ns=10.008",
      "+test=random +seed=2 +period_ns=0.834 +apb_ns=10.008",
      "+test=hazards +period_ns=0.834 +apb_ns=10.008",
      "+test=shapes +period_ns=0.834 +apb_ns=10.008",
      "+test=random_addr +period_ns=0.834 +apb_ns=10.008",
      "+test=core_reset +period_ns=0.834 +apb_ns=10.008",
      "+test=apb_reset +period_ns=0.834 +apb_ns=10.008",
      "+test=both_reset +period_ns=0.834 +apb_ns=10.008",
      "+test=apb_traffic +period_ns=0.834 +apb_ns=10.008",
      "+test=stale +period_ns=0.834 +apb_ns=10.008",
      "+test=counters +period_ns=0.834 +apb_ns=10.008"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev1_2/tb/tph_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g2.mk",
    "sdc": [
      "constraints/1g2/func.sdc"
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
