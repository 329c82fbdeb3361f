{
  "top": "idp_top",
  "files": [
    "rtl/common/idp_pkg.sv",
    "rtl/common/idp_clock_gate.sv",
    "rtl/common/idp_clock_mux.sv",
    "rtl/common/idp_reset_sync.sv",
    "rtl/common/idp_scan_out_gate.sv",
    "rtl/common/idp_sync.sv",
    "rtl/part/idp_dest_engine.sv",
    "rtl/part/idp_dest_queue.sv",
    "rtl/part/idp_hash_inverse.sv",
    "rtl/part/idp_lane_capture.sv",
    "rtl/part/idp_part.sv",
    "rtl/part/idp_part_bist.sv",
    "rtl/part/idp_rf_send.sv",
    "rtl/part/idp_send_drain.sv",
    "rtl/part/idp_sram_dedup.sv",
    "rtl/part/idp_verdict_return.sv",
    "rtl/top/idp_apb_slave.sv",
    "rtl/top/idp_bist.sv",
    "rtl/top/idp_collect.sv",
    "rtl/top/idp_ingest.sv",
    "rtl/top/idp_inverse_stream.sv",
    "rtl/top/idp_logic_reset.sv",
    "rtl/top/idp_offsets.sv",
    "rtl/top/idp_regs.sv",
    "rtl/top/idp_rf_inverse.sv",
    "rtl/top/idp_scatter.sv",
    "rtl/top/idp_sram_staging.sv",
    "rtl/top/idp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idp_tb",
    "files": [
      "model/idp_model_pkg.sv",
      "tb/idp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_owner",
      "+test=dedup",
      "+test=backpressure",
      "+test=reconfig",
      "+test=core_reset+bist_after_reset",
      "+test=apb_reset+apb_reset_start+apb_reset_ready",
      "+test=bist",
      "+test=bist_fault +macro_fault=staging1,bank2,part1.engine3.table,part2.engine0.send,all,part1.+part3.+staging1+bank1+bank3,part2.+part3.+bank2+bank3,engine1+engine3,engine2+engine3,send,bank,part",
      "+test=latency",
      "+test=handover",
      "+test=random +seed=1 +rounds=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idp_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "idp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/idp_top/top.mk",
    "sdc": [
      "constraints/idp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
