{
  "top": "crb",
  "files": [
    "rtl/crb_sync.sv",
    "rtl/crb_reset_sync.sv",
    "rtl/crb_clock_gate.sv",
    "rtl/crb_clock_mux.sv",
    "rtl/crb_sram_256x256.sv",
    "rtl/crb_sram_256x32.sv",
    "rtl/crb_regs.sv",
    "rtl/crb_req_alloc.sv",
    "rtl/crb_cpl_parse.sv",
    "rtl/crb_tag_ctx.sv",
    "rtl/crb_dw_align.sv",
    "rtl/crb_flag_bank.sv",
    "rtl/crb_data_bank.sv",
    "rtl/crb_data_buf.sv",
    "rtl/crb_release.sv",
    "rtl/crb_out_align.sv",
    "rtl/crb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_scan",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crb_tb",
    "files": [
      "tb/crb_ref.sv",
      "tb/crb_link.sv",
      "tb/crb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=backpressure",
      "+test=conflicts",
      "+test=latency,held_release",
      "+test=split",
      "+test=settings",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/crb_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/crb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
