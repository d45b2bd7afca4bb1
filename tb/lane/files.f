rtl/common/saca_pkg.sv
rtl/lane/saca_lane_pkg.sv
tb/macros/ICGx1_ASAP7_75t_L.v
tb/macros/fakeram_256x64.v
tb/macros/fakeram7_256x32.v
rtl/common/saca_clock_gate.sv
rtl/common/saca_sram_256x64.sv
rtl/common/saca_sram_256x32.sv
rtl/lane/saca_lane_bucket_file.sv
rtl/lane/saca_lane_write_queue.sv
rtl/lane/saca_lane_sa_port.sv
rtl/lane/saca_lane_induce.sv
rtl/lane/saca_lane_loader.sv
rtl/lane/saca_lane_prefix.sv
rtl/lane/saca_lane_typing.sv
rtl/lane/saca_lane_namer.sv
rtl/lane/saca_lane_sender.sv
rtl/lane/saca_lane_regions.sv
rtl/lane/saca_lane_seeder.sv
rtl/lane/saca_lane_drain.sv
rtl/lane/saca_lane_control.sv
rtl/lane/saca_lane.sv
tb/lane/saca_lane_ref_pkg.sv
tb/lane/saca_lane_step_check.sv
tb/lane/saca_lane_tb.sv
