{
  "top": "saca_lane",
  "files": [
    "rtl/common/saca_pkg.sv",
    "rtl/lane/saca_lane_pkg.sv",
    "rtl/common/saca_clock_gate.sv",
    "rtl/common/saca_sram_256x64.sv",
    "rtl/common/saca_sram_256x32.sv",
    "rtl/lane/saca_lane_bucket_file.sv",
    "rtl/lane/saca_lane_write_queue.sv",
    "rtl/lane/saca_lane_sa_port.sv",
    "rtl/lane/saca_lane_induce.sv",
    "rtl/lane/saca_lane_loader.sv",
    "rtl/lane/saca_lane_prefix.sv",
    "rtl/lane/saca_lane_typing.sv",
    "rtl/lane/saca_lane_namer.sv",
    "rtl/lane/saca_lane_sender.sv",
    "rtl/lane/saca_lane_regions.sv",
    "rtl/lane/saca_lane_seeder.sv",
    "rtl/lane/saca_lane_drain.sv",
    "rtl/lane/saca_lane_control.sv",
    "rtl/lane/saca_lane.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "saca_lane_tb",
    "files": [
      "tb/lane/saca_lane_ref_pkg.sv",
      "tb/lane/saca_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=random",
      "+test=edge",
      "+test=reset",
      "+test=backpressure",
      "+test=error",
      "+test=genomic",
      "+test=runheavy",
      "+test=homopolymer",
      "+test=repeats"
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
    "config": "flow/settings/saca_lane.tcl",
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
