{
  "top": "saca_recursion",
  "files": [
    "rtl/common/saca_pkg.sv",
    "rtl/common/saca_clock_gate.sv",
    "rtl/recursion/saca_engine_pkg.sv",
    "rtl/common/saca_sram_128x64.sv",
    "rtl/common/saca_sram_256x32.sv",
    "rtl/common/saca_regfile_128x64.sv",
    "rtl/recursion/saca_engine_queue.sv",
    "rtl/recursion/saca_engine_receive.sv",
    "rtl/recursion/saca_engine_pack.sv",
    "rtl/recursion/saca_engine_table.sv",
    "rtl/recursion/saca_engine_seed.sv",
    "rtl/recursion/saca_engine_induce.sv",
    "rtl/recursion/saca_engine_bucket.sv",
    "rtl/recursion/saca_engine_name.sv",
    "rtl/recursion/saca_engine_build.sv",
    "rtl/recursion/saca_engine_output.sv",
    "rtl/recursion/saca_engine_control.sv",
    "rtl/recursion/saca_engine.sv",
    "rtl/recursion/saca_recursion_slice.sv",
    "rtl/recursion/saca_recursion_arbiter.sv",
    "rtl/recursion/saca_recursion.sv"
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
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contention",
      "+test=blocks",
      "+test=budget",
      "+test=reset",
      "+test=names",
      "+test=counts"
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
    "config": "flow/settings/saca_recursion.tcl",
    "sdc": [
      "constraints/saca_recursion.func.sdc",
      "constraints/saca_recursion.drivers.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hinze, An algebra of scans"
    ]
  }
}
