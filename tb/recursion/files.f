rtl/common/saca_pkg.sv
rtl/recursion/saca_engine_pkg.sv
rtl/common/saca_sram_128x64.sv
rtl/common/saca_sram_256x32.sv
rtl/common/saca_regfile_128x64.sv
tb/macros/fakeram7_128x64.v
tb/macros/fakeram7_256x32.v
tb/macros/fakeregfile_128x64.v
rtl/recursion/saca_engine_queue.sv
rtl/recursion/saca_engine_receive.sv
rtl/recursion/saca_engine_pack.sv
rtl/recursion/saca_engine_table.sv
rtl/recursion/saca_engine_seed.sv
rtl/recursion/saca_engine_induce.sv
rtl/recursion/saca_engine_bucket.sv
rtl/recursion/saca_engine_name.sv
rtl/recursion/saca_engine_build.sv
rtl/recursion/saca_engine_output.sv
rtl/recursion/saca_engine_control.sv
rtl/recursion/saca_engine.sv
rtl/recursion/saca_recursion_slice.sv
rtl/recursion/saca_recursion_arbiter.sv
rtl/recursion/saca_recursion.sv
