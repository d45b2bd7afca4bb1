
set input $::env(ENABLE_INPUT)
set output $::env(ENABLE_OUTPUT)

yosys read_json $input
yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 1

# inserted gates get plain names so that the probes print them readably
yosys rename -enumerate -pattern enable_gate_% t:ICGx1_ASAP7_75t_L {n:$auto$*} %i
yosys stat
yosys write_json $output.json

# the simulator takes no wide multiplexer cells
yosys bwmuxmap
yosys bmuxmap
yosys demuxmap
yosys write_verilog -noattr $output.v
