{
  "top": "grf",
  "files": [
    "rtl/grf_clock_gate.sv",
    "rtl/grf_sync.sv",
    "rtl/grf_buffer.sv",
    "rtl/grf_and_or.sv",
    "rtl/grf_nor.sv",
    "rtl/grf_sram_256x64.sv",
    "rtl/grf_sram_64x21.sv",
    "rtl/grf_select.sv",
    "rtl/grf_bank.sv",
    "rtl/grf_issue.sv",
    "rtl/grf_router.sv",
    "rtl/grf_operand.sv",
    "rtl/grf_rse.sv",
    "rtl/grf_debug_ahb.sv",
    "rtl/grf_debug_core.sv",
    "rtl/grf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grf_tb",
    "files": [
      "tb/grf_ref_pkg.sv",
      "tb/grf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=bypass +seed=1",
      "+test=nullify +seed=2",
      "+test=router +seed=3",
      "+test=rse +seed=4",
      "+test=rse_link,rse_bsp_high +seed=5",
      "+test=debug,debug_rse_stream +seed=6",
      "+test=core_reset,debug_reset_answer +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=workload +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/grf_ref_pkg.sv",
  "macros": [
    "grf_bank",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
