{
  "top": "saca_lane",
  "files": [
    "rtl/common/saca_pkg.sv",
    "rtl/common/saca_clock_gate.sv",
    "rtl/common/saca_sram_256x32.sv",
    "rtl/common/saca_sram_256x64.sv",
    "rtl/lane/saca_lane_pkg.sv",
    "rtl/lane/saca_lane_bucket_file.sv",
    "rtl/lane/saca_lane_induce.sv",
    "rtl/lane/saca_lane_sa_port.sv",
    "rtl/lane/saca_lane_write_queue.sv"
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
    "top": "saca_lane_tb",
    "files": [
      "tb/lane/saca_lane_tb.sv"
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
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/saca_lane.func.sdc",
      "constraints/saca_lane.drivers.sdc"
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
