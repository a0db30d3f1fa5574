name,figure,value
ime_tile,bench_full_end_ns,25287
ime_tile,bench_full_start_ns,12808
ime_tile,bench_half_end_ns,38370
ime_tile,bench_half_start_ns,25
ime_tile,bench_idle_end_ns,3036
ime_tile,bench_idle_start_ns,76
ime_tile,bench_superblock_cycles,16864
ime_tile,cell_area_um2,3562.67
ime_tile,core_area_um2,5318.93
ime_tile,die_area_um2,5657.77
ime_tile,excepted_endpoints,0
ime_tile,exceptions,1
ime_tile,hold_slack_ns,0.00645
ime_tile,period_ns,0.7407
ime_tile,power_mw,14.689
ime_tile,setup_slack_ns,0.024527
ime_tile,synth_cells,17319
ime_tile,timed_endpoints,22274
ime_tile,wire_length_um,102807
