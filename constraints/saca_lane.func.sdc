# the core clock's period of the speed grade (ps), which the flow and each
# sign-off mode set: 1111 for 900 MHz, 1000 for 1 GHz
set saca_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $saca_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only, so their cell delays are derated by 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# scan shift is timed in its own mode, so the enable is held low here and the clock gates' test pins stay off
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# the outside's share of the cycle at each group of ports (ps), by grade:
# 700 everywhere at 900 MHz; at 1 GHz each group's share of the tile's flat
# paths and half of their slack, as the budget chapter derives them
set outside [dict get {
  1111 {load_in 700 load_out 700 drain_in 700 drain_out 700 reduce_in 700 reduce_out 700
        order_in 700 order_out 700 status_out 700 reset_in 700}
  1000 {load_in 570 load_out 750 drain_in 660 drain_out 690 reduce_in 500 reduce_out 580
        order_in 550 order_out 570 status_out 430 reset_in 550}
} $saca_period]

# load port
set load_inputs [get_ports {load_valid load_data* load_keep* load_last}]
set_input_delay {*}$core -max [dict get $outside load_in] $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max [dict get $outside load_out] [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# drain port
set drain_outputs [get_ports {drain_valid drain_data* drain_last}]
set_input_delay {*}$core -max [dict get $outside drain_in] [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]
set_output_delay {*}$core -max [dict get $outside drain_out] $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# reduce port
set reduce_outputs [get_ports {reduce_valid reduce_data* reduce_last}]
set_input_delay {*}$core -max [dict get $outside reduce_in] [get_ports reduce_ready]
set_input_delay {*}$core -min 0 [get_ports reduce_ready]
set_output_delay {*}$core -max [dict get $outside reduce_out] $reduce_outputs
set_output_delay {*}$core -min 0 $reduce_outputs

# order port
set order_inputs [get_ports {order_valid order_data* order_last}]
set_input_delay {*}$core -max [dict get $outside order_in] $order_inputs
set_input_delay {*}$core -min 0 $order_inputs
set_output_delay {*}$core -max [dict get $outside order_out] [get_ports order_ready]
set_output_delay {*}$core -min 0 [get_ports order_ready]

# status, reset and scan ports
set_output_delay {*}$core -max [dict get $outside status_out] [get_ports {status_busy status_error scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {status_busy status_error scan_out*}]
set_input_delay {*}$core -max [dict get $outside reset_in] [get_ports {rst scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst scan_in*}]
