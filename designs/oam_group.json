{
  "top": "oam_group",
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
    "rtl/oam_group.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oam_group_tb",
    "files": [
      "tb/oam_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/oam_group"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=lanes",
      "+test=tags",
      "+test=reports",
      "+test=defects",
      "+test=limits,looam",
      "+test=diag",
      "+test=registers",
      "+test=reset",
      "+test=meets",
      "+test=aps_alarm"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oam_group_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oam_group/config.mk",
    "sdc": [
      "constraints/oam_group.sdc"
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
