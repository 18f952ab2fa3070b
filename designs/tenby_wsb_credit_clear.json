{
  "top": "tenby_wsb",
  "files": [
    "rtl/wsb_pkg.sv",
    "rtl/wsb_sync.sv",
    "rtl/wsb_clock_gate.sv",
    "rtl/wsb_sram_256x64.sv",
    "rtl/bank_alloc.sv",
    "rtl/bank_store.sv",
    "rtl/bank_intake.sv",
    "rtl/bank_rle_position.sv",
    "build/eco_credit_clear/src/rtl/bank_child.sv",
    "rtl/wsb_bank.sv",
    "rtl/wsb_skid.sv",
    "rtl/wsb_ingress.sv",
    "rtl/wsb_desc_queue.sv",
    "rtl/wsb_dispatch.sv",
    "rtl/wsb_spine.sv",
    "rtl/wsb_reset.sv",
    "build/eco_credit_clear/src/rtl/wsb_status.sv",
    "build/eco_credit_clear/src/rtl/wsb_regs.sv",
    "build/eco_credit_clear/src/rtl/tenby_wsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tenby_wsb_tb",
    "files": [
      "build/eco_credit_clear/src/tb/pe_row_model.sv",
      "build/eco_credit_clear/src/tb/tenby_wsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=rle",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=credits",
      "+test=dense",
      "+test=random",
      "+test=idle_irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wsb_model.py",
  "macros": [
    "fakeram_256x64",
    "wsb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tenby_wsb/config.mk",
    "sdc": [
      "constraints/tenby_wsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "row_rate_per_child",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}