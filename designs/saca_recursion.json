{
  "top": "saca_recursion",
  "files": [
    "rtl/common/saca_pkg.sv",
    "rtl/common/saca_clock_gate.sv",
    "rtl/common/saca_regfile_128x64.sv",
    "rtl/common/saca_sram_128x64.sv",
    "rtl/common/saca_sram_256x32.sv",
    "rtl/recursion/saca_engine_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "saca_recursion_tb",
    "files": [
      "tb/recursion/saca_recursion_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/saca_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/saca_recursion.func.sdc",
      "constraints/saca_recursion.drivers.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hinze, An algebra of scans"
    ]
  }
}
