name,figure,value
rot_buffer,bench_tile_interval_cycles,8202
rot_buffer,bench_tile_pixels,16384
rot_buffer,cell_area_um2,1546.09
rot_buffer,core_area_um2,12909.9
rot_buffer,die_area_um2,13465.4
rot_buffer,excepted_endpoints,0
rot_buffer,exceptions,1
rot_buffer,hold_slack_ns,0.011628
rot_buffer,period_ns,1.176
rot_buffer,power_mw,52.413
rot_buffer,setup_slack_ns,0.136763
rot_buffer,synth_cells,6774
rot_buffer,timed_endpoints,11481
rot_buffer,wire_length_um,131282
rot_buffer_1ghz,bench_tile_interval_cycles,8202
rot_buffer_1ghz,bench_tile_pixels,16384
rot_buffer_1ghz,cell_area_um2,1514.79
rot_buffer_1ghz,core_area_um2,12909.9
rot_buffer_1ghz,die_area_um2,13465.4
rot_buffer_1ghz,excepted_endpoints,0
rot_buffer_1ghz,exceptions,1
rot_buffer_1ghz,hold_slack_ns,0.011835
rot_buffer_1ghz,period_ns,1
rot_buffer_1ghz,power_mw,61.5826
rot_buffer_1ghz,setup_slack_ns,0.134153
rot_buffer_1ghz,synth_cells,6715
rot_buffer_1ghz,timed_endpoints,11481
rot_buffer_1ghz,wire_length_um,130264
rot_lane,bench_tile_interval_cycles,8202
rot_lane,bench_tile_pixels,16384
rot_lane,cell_area_um2,2741.45
rot_lane,core_area_um2,6300.89
rot_lane,die_area_um2,6735.96
rot_lane,excepted_endpoints,0
rot_lane,exceptions,1
rot_lane,hold_slack_ns,0.008871
rot_lane,period_ns,1.176
rot_lane,power_mw,10.9903
rot_lane,setup_slack_ns,0.067286
rot_lane,synth_cells,13872
rot_lane,timed_endpoints,23159
rot_lane,wire_length_um,69766.7
rot_lane_1ghz,bench_tile_interval_cycles,8202
rot_lane_1ghz,bench_tile_pixels,16384
rot_lane_1ghz,cell_area_um2,2792.04
rot_lane_1ghz,core_area_um2,6300.89
rot_lane_1ghz,die_area_um2,6735.96
rot_lane_1ghz,excepted_endpoints,0
rot_lane_1ghz,exceptions,1
rot_lane_1ghz,hold_slack_ns,0.000295
rot_lane_1ghz,period_ns,1
rot_lane_1ghz,power_mw,13.0423
rot_lane_1ghz,setup_slack_ns,0.078133
rot_lane_1ghz,synth_cells,13945
rot_lane_1ghz,timed_endpoints,23159
rot_lane_1ghz,wire_length_um,70317.9
rot_top,bench_tile_interval_cycles,8202
rot_top,bench_tile_pixels,16384
rot_top,cell_area_um2,4584.23
rot_top,core_area_um2,26712.1
rot_top,die_area_um2,55109.3
rot_top,excepted_endpoints,516
rot_top,exceptions,10
rot_top,hold_slack_ns,0.008632
rot_top,max_delays_ns,11.176
rot_top,period_ns,1.176
rot_top,power_mw,99.5567
rot_top,setup_slack_ns,0.032462
rot_top,synth_cells,11954
rot_top,tile_interval_128_cycles,8202
rot_top,timed_endpoints,34817
rot_top,wire_length_um,304117
rot_top_1ghz,bench_tile_interval_cycles,8202
rot_top_1ghz,bench_tile_pixels,16384
rot_top_1ghz,cell_area_um2,4719.79
rot_top_1ghz,core_area_um2,26712.1
rot_top_1ghz,die_area_um2,55109.3
rot_top_1ghz,excepted_endpoints,516
rot_top_1ghz,exceptions,10
rot_top_1ghz,hold_slack_ns,0.010937
rot_top_1ghz,max_delays_ns,11
rot_top_1ghz,period_ns,1
rot_top_1ghz,power_mw,117.902
rot_top_1ghz,setup_slack_ns,0.014216
rot_top_1ghz,synth_cells,12347
rot_top_1ghz,tile_interval_128_cycles,8202
rot_top_1ghz,timed_endpoints,35014
rot_top_1ghz,wire_length_um,321429
rot_top_engine_status,bench_tile_interval_cycles,8202
rot_top_engine_status,bench_tile_pixels,16384
rot_top_engine_status,cell_area_um2,4633.01
rot_top_engine_status,core_area_um2,26712.1
rot_top_engine_status,die_area_um2,55109.3
rot_top_engine_status,excepted_endpoints,516
rot_top_engine_status,exceptions,10
rot_top_engine_status,hold_slack_ns,0.008533
rot_top_engine_status,max_delays_ns,11.176
rot_top_engine_status,period_ns,1.176
rot_top_engine_status,power_mw,99.6003
rot_top_engine_status,setup_slack_ns,0.034657
rot_top_engine_status,synth_cells,12173
rot_top_engine_status,tile_interval_128_cycles,8202
rot_top_engine_status,timed_endpoints,35014
rot_top_engine_status,wire_length_um,312817
