{
  "top": "grf_bank",
  "files": [
    "rtl/grf_clock_gate.sv",
    "rtl/grf_select.sv",
    "rtl/grf_sram_256x64.sv",
    "rtl/grf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": null,
  "bench": {
    "top": "grf_tb",
    "files": [
      "rtl/grf_sync.sv",
      "rtl/grf_buffer.sv",
      "rtl/grf_and_or.sv",
      "rtl/grf_nor.sv",
      "rtl/grf_sram_64x21.sv",
      "rtl/grf_issue.sv",
      "rtl/grf_router.sv",
      "rtl/grf_operand.sv",
      "rtl/grf_rse.sv",
      "rtl/grf_debug_ahb.sv",
      "rtl/grf_debug_core.sv",
      "rtl/grf.sv",
      "tb/grf_ref_pkg.sv",
      "tb/grf_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grf_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
