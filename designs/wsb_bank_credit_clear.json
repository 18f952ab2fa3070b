{
  "top": "wsb_bank",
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
    "rtl/wsb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tenby_wsb_tb",
    "files": [
      "rtl/wsb_skid.sv",
      "rtl/wsb_ingress.sv",
      "rtl/wsb_desc_queue.sv",
      "rtl/wsb_dispatch.sv",
      "rtl/wsb_spine.sv",
      "rtl/wsb_reset.sv",
      "build/eco_credit_clear/src/rtl/wsb_status.sv",
      "build/eco_credit_clear/src/rtl/wsb_regs.sv",
      "build/eco_credit_clear/src/rtl/tenby_wsb.sv",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/wsb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wsb_bank/config.mk",
    "sdc": [
      "constraints/wsb_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}