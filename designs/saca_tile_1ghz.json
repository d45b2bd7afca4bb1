{
  "top": "saca_tile",
  "files": [
    "rtl/common/saca_pkg.sv",
    "rtl/lane/saca_lane_pkg.sv",
    "rtl/recursion/saca_engine_pkg.sv",
    "rtl/common/saca_clock_gate.sv",
    "rtl/common/saca_regfile_128x64.sv",
    "rtl/common/saca_reset_sync.sv",
    "rtl/common/saca_sram_128x64.sv",
    "rtl/common/saca_sram_256x32.sv",
    "rtl/common/saca_sram_256x64.sv",
    "rtl/common/saca_sync.sv",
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
    "rtl/lane/saca_lane.sv",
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
    "rtl/recursion/saca_recursion.sv",
    "rtl/top/saca_core_reset.sv",
    "rtl/top/saca_dispatch.sv",
    "rtl/top/saca_dispatch_channel.sv",
    "rtl/top/saca_drain_channel.sv",
    "rtl/top/saca_egress.sv",
    "rtl/top/saca_order_queue.sv",
    "rtl/top/saca_register_core.sv",
    "rtl/top/saca_register_front.sv",
    "rtl/top/saca_skid_buffer.sv",
    "rtl/top/saca_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saca_tile_tb",
    "files": [
      "tb/saca_tile_tb_pkg.sv",
      "tb/saca_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=archive",
      "+test=edge",
      "+test=keep",
      "+test=backpressure",
      "+test=repetitive",
      "+test=registers",
      "+test=reset_alone",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/saca_model.py",
  "macros": [
    "saca_lane",
    "saca_recursion",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/saca_tile.tcl",
    "sdc": [
      "constraints/saca_tile.func.sdc",
      "constraints/saca_tile.drivers.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hinze, An algebra of scans"
    ]
  }
}
