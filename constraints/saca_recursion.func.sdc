create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only, so their cell delays are derated by 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]

# scan shift is timed in its own mode, so the enable is held low here and the clock gates' test pins stay off
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reduce ports
set reduce_inputs [get_ports {reduce_valid* reduce_data* reduce_last*}]
set_input_delay {*}$core -max 700 $reduce_inputs
set_input_delay {*}$core -min 0 $reduce_inputs
set_output_delay {*}$core -max 700 [get_ports reduce_ready*]
set_output_delay {*}$core -min 0 [get_ports reduce_ready*]

# order ports
set order_outputs [get_ports {order_valid* order_data* order_last*}]
set_input_delay {*}$core -max 700 [get_ports order_ready*]
set_input_delay {*}$core -min 0 [get_ports order_ready*]
set_output_delay {*}$core -max 700 $order_outputs
set_output_delay {*}$core -min 0 $order_outputs

# reset and scan ports
set_input_delay {*}$core -max 700 [get_ports {rst scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst scan_in*}]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
