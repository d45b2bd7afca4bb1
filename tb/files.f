tb/macros/fakeram_256x64.v
tb/macros/fakeram7_256x32.v
tb/macros/fakeram7_128x64.v
tb/macros/fakeregfile_128x64.v
tb/macros/ICGx1_ASAP7_75t_L.v
tb/saca_tile_tb_pkg.sv
tb/saca_tile_tb.sv
