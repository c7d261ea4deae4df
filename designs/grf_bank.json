{
  "top": "grf_bank",
  "files": [
    "rtl/grf_clock_gate.sv",
    "rtl/grf_sram_256x64.sv",
    "rtl/grf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": null,
  "bench": {
    "top": "grf_tb",
    "files": [
      "rtl/grf_sync.sv",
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
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/grf_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/grf_bank_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
