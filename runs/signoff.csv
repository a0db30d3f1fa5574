name,figure,value
ime,bench_full_end_ns,25287
ime,bench_full_start_ns,12808
ime,bench_half_end_ns,37766
ime,bench_half_period_cycles,33728
ime,bench_half_start_ns,12808
ime,bench_idle_end_ns,3036
ime,bench_idle_start_ns,76
ime,bench_superblock_cycles,16864
ime,cell_area_um2,6920.11
ime,core_area_um2,140302
ime,die_area_um2,141134
ime,excepted_endpoints,11090
ime,exceptions,7
ime,hold_slack_ns,0.007716
ime,max_delays_ns,12.2221
ime,period_ns,0.7407
ime,power_mw,165.754
ime,setup_slack_ns,0.015409
ime,synth_cells,30097
ime,timed_endpoints,61746
ime,wire_length_um,1.21026e+06
ime_eco,bench_full_end_ns,25287
ime_eco,bench_full_start_ns,12808
ime_eco,bench_half_end_ns,37766
ime_eco,bench_half_period_cycles,33728
ime_eco,bench_half_start_ns,12808
ime_eco,bench_idle_end_ns,3045
ime_eco,bench_idle_start_ns,85
ime_eco,bench_superblock_cycles,16864
ime_eco,cell_area_um2,6946.87
ime_eco,core_area_um2,140302
ime_eco,die_area_um2,141134
ime_eco,excepted_endpoints,11125
ime_eco,exceptions,7
ime_eco,hold_slack_ns,0.007105
ime_eco,max_delays_ns,12.2221
ime_eco,period_ns,0.7407
ime_eco,power_mw,165.762
ime_eco,setup_slack_ns,0.016174
ime_eco,synth_cells,30212
ime_eco,timed_endpoints,61919
ime_eco,wire_length_um,1.21232e+06
ime_eco2,bench_full_end_ns,25287
ime_eco2,bench_full_start_ns,12808
ime_eco2,bench_half_end_ns,37766
ime_eco2,bench_half_period_cycles,33728
ime_eco2,bench_half_start_ns,12808
ime_eco2,bench_idle_end_ns,3045
ime_eco2,bench_idle_start_ns,85
ime_eco2,bench_superblock_cycles,16864
ime_eco2,cell_area_um2,6955.37
ime_eco2,core_area_um2,140302
ime_eco2,die_area_um2,141134
ime_eco2,excepted_endpoints,11127
ime_eco2,exceptions,7
ime_eco2,hold_slack_ns,0.007173
ime_eco2,max_delays_ns,12.2221
ime_eco2,period_ns,0.7407
ime_eco2,power_mw,165.769
ime_eco2,setup_slack_ns,0.013014
ime_eco2,synth_cells,30257
ime_eco2,timed_endpoints,61929
ime_eco2,wire_length_um,1.21323e+06
ime_eco3,bench_full_end_ns,25287
ime_eco3,bench_full_start_ns,12808
ime_eco3,bench_half_end_ns,37766
ime_eco3,bench_half_period_cycles,33728
ime_eco3,bench_half_start_ns,12808
ime_eco3,bench_idle_end_ns,3045
ime_eco3,bench_idle_start_ns,85
ime_eco3,bench_superblock_cycles,16864
ime_eco3,cell_area_um2,6955.91
ime_eco3,core_area_um2,140302
ime_eco3,die_area_um2,141134
ime_eco3,excepted_endpoints,11128
ime_eco3,exceptions,7
ime_eco3,hold_slack_ns,0.007717
ime_eco3,max_delays_ns,12.2221
ime_eco3,period_ns,0.7407
ime_eco3,power_mw,165.771
ime_eco3,setup_slack_ns,0.013769
ime_eco3,synth_cells,30113
ime_eco3,timed_endpoints,61934
ime_eco3,wire_length_um,1.21325e+06
ime_si,bench_full_end_ns,25287
ime_si,bench_full_start_ns,12808
ime_si,bench_half_end_ns,37766
ime_si,bench_half_period_cycles,33728
ime_si,bench_half_start_ns,12808
ime_si,bench_idle_end_ns,3045
ime_si,bench_idle_start_ns,85
ime_si,bench_superblock_cycles,16864
ime_si,cell_area_um2,7607.71
ime_si,core_area_um2,140302
ime_si,die_area_um2,141134
ime_si,excepted_endpoints,11125
ime_si,exceptions,7
ime_si,hold_slack_ns,0.009731
ime_si,max_delays_ns,12.2221
ime_si,period_ns,0.7407
ime_si,power_mw,167.476
ime_si,setup_slack_ns,0.006497
ime_si,synth_cells,30212
ime_si,timed_endpoints,61919
ime_si,wire_length_um,1.2344e+06
ime_tile,bench_full_end_ns,24978
ime_tile,bench_full_start_ns,12498
ime_tile,bench_half_end_ns,49936
ime_tile,bench_half_start_ns,19
ime_tile,bench_idle_end_ns,2978
ime_tile,bench_idle_start_ns,18
ime_tile,cell_area_um2,3417.2
ime_tile,core_area_um2,5318.93
ime_tile,die_area_um2,5657.77
ime_tile,excepted_endpoints,5578
ime_tile,exceptions,2
ime_tile,hold_slack_ns,0.009215
ime_tile,period_ns,0.7407
ime_tile,power_mw,14.8916
ime_tile,setup_slack_ns,0.022656
ime_tile,synth_cells,17260
ime_tile,timed_endpoints,27772
ime_tile,wire_length_um,106513
ime_tile_si,bench_full_end_ns,24978
ime_tile_si,bench_full_start_ns,12498
ime_tile_si,bench_half_end_ns,49936
ime_tile_si,bench_half_start_ns,19
ime_tile_si,bench_idle_end_ns,2978
ime_tile_si,bench_idle_start_ns,18
ime_tile_si,cell_area_um2,3439.83
ime_tile_si,core_area_um2,5318.93
ime_tile_si,die_area_um2,5657.77
ime_tile_si,excepted_endpoints,5578
ime_tile_si,exceptions,2
ime_tile_si,hold_slack_ns,0.010332
ime_tile_si,period_ns,0.7407
ime_tile_si,power_mw,14.9971
ime_tile_si,setup_slack_ns,0.036798
ime_tile_si,synth_cells,17260
ime_tile_si,timed_endpoints,27772
ime_tile_si,wire_length_um,107246
