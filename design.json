{
  "top": "oam_egress",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/oam_classify.sv",
    "rtl/oam_bip.sv",
    "rtl/oam_sink.sv",
    "rtl/oam_source.sv",
    "rtl/oam_insert.sv",
    "rtl/oam_status.sv",
    "rtl/oam_report.sv",
    "rtl/oam_regs.sv",
    "rtl/oam_group.sv",
    "rtl/sync_2ff.sv",
    "rtl/edge_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_spine.sv",
    "rtl/alarm_aggregator.sv",
    "rtl/pm_tick.sv",
    "rtl/report_port.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/oam_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oam_egress_tb",
    "files": [
      "tb/oam_egress_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/oam_egress"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=regs,split_write",
      "+test=rst_core",
      "+test=rst_axi",
      "+test=rst_both",
      "+test=xfer_core,accept_core",
      "+test=xfer_axi,accept_axi",
      "+test=reports",
      "+test=irq",
      "+test=pm",
      "+test=overlap",
      "+test=aps_alarm,looam"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oam_egress_model.py",
  "macros": [
    "fakeregfile_128x64",
    "oam_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oam_egress/config.mk",
    "sdc": [
      "constraints/oam_egress.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.8312, Interfaces for metro transport networks",
      "ITU-T G.8321, Characteristics of metro transport network equipment functional blocks"
    ]
  }
}
