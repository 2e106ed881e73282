name,figure,value
whipbird_sync,bench_cycles,123575
whipbird_sync,bench_lane_msps,535
whipbird_sync,bench_read_latency_cycles,5
whipbird_sync,bench_rotator_latency_cycles,6
whipbird_sync,bench_smoothing_cycles,4112
whipbird_sync,cell_area_um2,16288.6
whipbird_sync,core_area_um2,60119.8
whipbird_sync,die_area_um2,61725.9
whipbird_sync,excepted_endpoints,8
whipbird_sync,exceptions,6
whipbird_sync,hold_slack_ns,0.003967
whipbird_sync,max_delays_ns,0.941176
whipbird_sync,period_ns,0.941176
whipbird_sync,power_mw,22.242
whipbird_sync,setup_slack_ns,0.010231
whipbird_sync,synth_cells,109179
whipbird_sync,timed_endpoints,62030
whipbird_sync,wire_length_um,576930
