{
  "top": "crb",
  "files": [
    "build/crb1k-metal1/source/rtl/crb_sync.sv",
    "build/crb1k-metal1/source/rtl/crb_reset_sync.sv",
    "build/crb1k-metal1/source/rtl/crb_clock_gate.sv",
    "build/crb1k-metal1/source/rtl/crb_clock_mux.sv",
    "build/crb1k-metal1/source/rtl/crb_sram_256x256.sv",
    "build/crb1k-metal1/source/rtl/crb_sram_256x32.sv",
    "build/crb1k-metal1/source/rtl/crb_regs.sv",
    "build/crb1k-metal1/source/rtl/crb_req_alloc.sv",
    "build/crb1k-metal1/source/rtl/crb_cpl_parse.sv",
    "build/crb1k-metal1/source/rtl/crb_tag_ctx.sv",
    "build/crb1k-metal1/source/rtl/crb_dw_align.sv",
    "build/crb1k-metal1/source/rtl/crb_flag_bank.sv",
    "build/crb1k-metal1/source/rtl/crb_data_bank.sv",
    "build/crb1k-metal1/source/rtl/crb_data_buf.sv",
    "build/crb1k-metal1/source/rtl/crb_release.sv",
    "build/crb1k-metal1/source/rtl/crb_out_align.sv",
    "build/crb1k-metal1/source/rtl/crb.sv"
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
      "build/crb1k-metal1/source/tb/crb_ref.sv",
      "build/crb1k-metal1/source/tb/crb_link.sv",
      "build/crb1k-metal1/source/tb/crb_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CRB_TAG_WINDOW": "1024"
    },
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=workload",
      "+test=idle",
      "+test=errors,poisoned,drain",
      "+test=backpressure",
      "+test=conflicts,error_groups",
      "+test=latency,short_read,short_unaligned,held_release",
      "+test=split,failed_spread,tail_first",
      "+test=settings",
      "+test=registers,bus_errors",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/crb1k-metal1/source/tb/crb_ref.sv",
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
