# the core clock's period of the speed grade (ps), which the flow and each
# sign-off mode set, bounds the crossings and reset inputs below
set saca_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# loads
set_load 4 [get_ports {in_ready reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {out_valid out_data* out_last}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# scan enable
# it reaches the scan flip-flops and clock gates of both domains, so it is timed against both clocks
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# scan ports
# the register port front end is stitched alone into the last chain, so that chain is timed against reg_clk
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 4000 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register -max 4000 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]

# functional ports
set core_inputs [get_ports {in_valid in_data* in_keep* in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data* out_last}]
set request [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set answer [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 4000 $request
set_input_delay {*}$register -min 0 $request
set_output_delay {*}$register -max 4000 $answer
set_output_delay {*}$register -min 0 $answer

# resets
# rst_n and reg_rst_n are asynchronous and reach only the first stages of their reset synchronizers,
# so their delay is bounded to one core period and their hold, which no clock edge defines, is not checked
set_max_delay $saca_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# the functional crossings stay in the netlist while scan_en is free, and the two shift clocks come from
# separate pins with no defined phase, so they keep the functional mode's bound and unchecked hold
set_max_delay $saca_period -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_max_delay $saca_period -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
