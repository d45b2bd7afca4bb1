name,figure,value
saca_lane,bench_cycles,6005
saca_lane,bench_lane_cycles_one_symbol_total,6901
saca_lane,bench_lane_cycles_run_heavy_genomic_total,7031
saca_lane,bench_lane_cycles_typical_genomic_total,6398
saca_lane,cell_area_um2,4912.42
saca_lane,core_area_um2,15136.4
saca_lane,die_area_um2,15136.4
saca_lane,excepted_endpoints,0
saca_lane,exceptions,1
saca_lane,hold_slack_ns,0.005887
saca_lane,period_ns,1.111
saca_lane,power_mw,29.3887
saca_lane,setup_slack_ns,0.039597
saca_lane,synth_cells,25582
saca_lane,timed_endpoints,37669
saca_lane,wire_length_um,172466
saca_lane_1ghz,bench_cycles,6005
saca_lane_1ghz,bench_lane_cycles_one_symbol_total,6901
saca_lane_1ghz,bench_lane_cycles_run_heavy_genomic_total,7031
saca_lane_1ghz,bench_lane_cycles_typical_genomic_total,6398
saca_lane_1ghz,cell_area_um2,4984.16
saca_lane_1ghz,core_area_um2,15136.4
saca_lane_1ghz,die_area_um2,15136.4
saca_lane_1ghz,excepted_endpoints,0
saca_lane_1ghz,exceptions,1
saca_lane_1ghz,hold_slack_ns,0.012899
saca_lane_1ghz,period_ns,1
saca_lane_1ghz,power_mw,32.6319
saca_lane_1ghz,setup_slack_ns,0.033252
saca_lane_1ghz,synth_cells,25224
saca_lane_1ghz,timed_endpoints,37669
saca_lane_1ghz,wire_length_um,173940
saca_recursion,bench_engine_cycles,3938
saca_recursion,cell_area_um2,4869.24
saca_recursion,core_area_um2,15040.1
saca_recursion,die_area_um2,15040.1
saca_recursion,excepted_endpoints,0
saca_recursion,exceptions,1
saca_recursion,hold_slack_ns,0.01063
saca_recursion,period_ns,1.111
saca_recursion,power_mw,50.3963
saca_recursion,setup_slack_ns,0.049825
saca_recursion,synth_cells,28626
saca_recursion,timed_endpoints,33291
saca_recursion,wire_length_um,211074
saca_recursion_1ghz,bench_engine_cycles,3938
saca_recursion_1ghz,cell_area_um2,4899.84
saca_recursion_1ghz,core_area_um2,15040.1
saca_recursion_1ghz,die_area_um2,15040.1
saca_recursion_1ghz,excepted_endpoints,0
saca_recursion_1ghz,exceptions,1
saca_recursion_1ghz,hold_slack_ns,0.010644
saca_recursion_1ghz,period_ns,1
saca_recursion_1ghz,power_mw,55.9297
saca_recursion_1ghz,setup_slack_ns,0.047894
saca_recursion_1ghz,synth_cells,29670
saca_recursion_1ghz,timed_endpoints,33291
saca_recursion_1ghz,wire_length_um,213195
saca_tile,bench_homopolymer_cycles,6951
saca_tile,bench_repetitive_symbols_per_kilocycle,451
saca_tile,bench_repetitive_window_cycles,43064
saca_tile,bench_symbols_per_kilocycle,544
saca_tile,bench_typical_block_cycles,7992
saca_tile,bench_workload_window_cycles,35747
saca_tile,cell_area_um2,900.913
saca_tile,core_area_um2,91136.1
saca_tile,die_area_um2,95320.8
saca_tile,excepted_endpoints,1060
saca_tile,exceptions,13
saca_tile,hold_slack_ns,0.020654
saca_tile,max_delays_ns,1.111
saca_tile,period_ns,1.111
saca_tile,power_mw,169.84
saca_tile,setup_slack_ns,0.121823
saca_tile,synth_cells,3900
saca_tile,timed_endpoints,6291
saca_tile,wire_length_um,130721
saca_tile_1ghz,bench_homopolymer_cycles,6951
saca_tile_1ghz,bench_repetitive_symbols_per_kilocycle,451
saca_tile_1ghz,bench_repetitive_window_cycles,43064
saca_tile_1ghz,bench_symbols_per_kilocycle,544
saca_tile_1ghz,bench_typical_block_cycles,7992
saca_tile_1ghz,bench_workload_window_cycles,35747
saca_tile_1ghz,cell_area_um2,892.413
saca_tile_1ghz,core_area_um2,91136.1
saca_tile_1ghz,die_area_um2,95320.8
saca_tile_1ghz,excepted_endpoints,1060
saca_tile_1ghz,exceptions,13
saca_tile_1ghz,hold_slack_ns,0.020622
saca_tile_1ghz,max_delays_ns,1
saca_tile_1ghz,period_ns,1
saca_tile_1ghz,power_mw,188.555
saca_tile_1ghz,setup_slack_ns,0.033088
saca_tile_1ghz,synth_cells,3862
saca_tile_1ghz,timed_endpoints,6291
saca_tile_1ghz,wire_length_um,127182
saca_tile_ceded,bench_homopolymer_cycles,6951
saca_tile_ceded,bench_repetitive_symbols_per_kilocycle,451
saca_tile_ceded,bench_repetitive_window_cycles,43064
saca_tile_ceded,bench_symbols_per_kilocycle,544
saca_tile_ceded,bench_typical_block_cycles,7992
saca_tile_ceded,bench_workload_window_cycles,35747
saca_tile_ceded,cell_area_um2,900.913
saca_tile_ceded,core_area_um2,88570.2
saca_tile_ceded,die_area_um2,88648.2
saca_tile_ceded,excepted_endpoints,1060
saca_tile_ceded,exceptions,13
saca_tile_ceded,hold_slack_ns,0.017186
saca_tile_ceded,max_delays_ns,1.111
saca_tile_ceded,period_ns,1.111
saca_tile_ceded,power_mw,169.845
saca_tile_ceded,setup_slack_ns,0.130859
saca_tile_ceded,synth_cells,3900
saca_tile_ceded,timed_endpoints,6291
saca_tile_ceded,wire_length_um,144926
saca_tile_ceded_1ghz,bench_homopolymer_cycles,6951
saca_tile_ceded_1ghz,bench_repetitive_symbols_per_kilocycle,451
saca_tile_ceded_1ghz,bench_repetitive_window_cycles,43064
saca_tile_ceded_1ghz,bench_symbols_per_kilocycle,544
saca_tile_ceded_1ghz,bench_typical_block_cycles,7992
saca_tile_ceded_1ghz,bench_workload_window_cycles,35747
saca_tile_ceded_1ghz,cell_area_um2,892.413
saca_tile_ceded_1ghz,core_area_um2,88570.2
saca_tile_ceded_1ghz,die_area_um2,88648.2
saca_tile_ceded_1ghz,excepted_endpoints,1060
saca_tile_ceded_1ghz,exceptions,13
saca_tile_ceded_1ghz,hold_slack_ns,0.020152
saca_tile_ceded_1ghz,max_delays_ns,1
saca_tile_ceded_1ghz,period_ns,1
saca_tile_ceded_1ghz,power_mw,188.555
saca_tile_ceded_1ghz,setup_slack_ns,0.036538
saca_tile_ceded_1ghz,synth_cells,3862
saca_tile_ceded_1ghz,timed_endpoints,6291
saca_tile_ceded_1ghz,wire_length_um,138525
