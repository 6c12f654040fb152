name,figure,value
dpb,bench_fill_group_stay_percent,33
dpb,bench_grouped_row_open_percent,13
dpb,bench_hit_cycles,8
dpb,bench_mb_cycles,229
dpb,bench_queue_cycles,131
dpb,bench_queue_max_cycles,246
dpb,bench_read_row_open_percent,97
dpb,bench_write_group_stay_percent,1
dpb,bench_write_row_open_percent,28
dpb,cell_area_um2,19012.3
dpb,core_area_um2,71396.4
dpb,die_area_um2,72587.8
dpb,excepted_endpoints,18386
dpb,exceptions,29
dpb,hold_slack_ns,0.012423
dpb,max_delays_ns,1.8
dpb,period_ns,1
dpb,power_mw,118.795
dpb,setup_slack_ns,0.040114
dpb,synth_cells,104581
dpb,timed_endpoints,157306
dpb,wire_length_um,1.07774e+06
dpb_eco1,bench_fill_group_stay_percent,62
dpb_eco1,bench_grouped_row_open_percent,13
dpb_eco1,bench_hit_cycles,8
dpb_eco1,bench_mb_cycles,229
dpb_eco1,bench_queue_cycles,131
dpb_eco1,bench_queue_max_cycles,246
dpb_eco1,bench_read_row_open_percent,98
dpb_eco1,bench_write_group_stay_percent,76
dpb_eco1,bench_write_row_open_percent,25
dpb_eco1,cell_area_um2,19012.3
dpb_eco1,core_area_um2,71396.4
dpb_eco1,die_area_um2,72587.8
dpb_eco1,excepted_endpoints,18386
dpb_eco1,exceptions,29
dpb_eco1,hold_slack_ns,0.012423
dpb_eco1,max_delays_ns,1.8
dpb_eco1,period_ns,1
dpb_eco1,power_mw,118.795
dpb_eco1,setup_slack_ns,0.040114
dpb_eco1,synth_cells,104627
dpb_eco1,timed_endpoints,157306
dpb_eco1,wire_length_um,1.07778e+06
dpb_eco2,bench_fill_group_stay_percent,3
dpb_eco2,bench_grouped_row_open_percent,14
dpb_eco2,bench_grouped_slow_row_open_percent,25
dpb_eco2,bench_hit_cycles,8
dpb_eco2,bench_mb_cycles,229
dpb_eco2,bench_queue_cycles,131
dpb_eco2,bench_queue_max_cycles,246
dpb_eco2,bench_read_row_open_percent,81
dpb_eco2,bench_write_group_stay_percent,1
dpb_eco2,bench_write_row_open_percent,22
dpb_eco2,cell_area_um2,19013.7
dpb_eco2,core_area_um2,71396.4
dpb_eco2,die_area_um2,72587.8
dpb_eco2,excepted_endpoints,18386
dpb_eco2,exceptions,29
dpb_eco2,hold_slack_ns,0.012418
dpb_eco2,max_delays_ns,1.8
dpb_eco2,period_ns,1
dpb_eco2,power_mw,118.799
dpb_eco2,setup_slack_ns,0.040625
dpb_eco2,synth_cells,105424
dpb_eco2,timed_endpoints,157318
dpb_eco2,wire_length_um,1.07864e+06
dpb_r10,bench_fill_group_stay_percent,3
dpb_r10,bench_grouped_row_open_percent,14
dpb_r10,bench_grouped_slow_row_open_percent,21
dpb_r10,bench_hit_cycles,8
dpb_r10,bench_mb_cycles,225
dpb_r10,bench_queue_cycles,129
dpb_r10,bench_queue_max_cycles,207
dpb_r10,bench_read_row_open_percent,80
dpb_r10,bench_write_group_stay_percent,1
dpb_r10,bench_write_row_open_percent,22
dpb_r10,cell_area_um2,19433.8
dpb_r10,core_area_um2,71396.4
dpb_r10,die_area_um2,72587.8
dpb_r10,excepted_endpoints,18394
dpb_r10,exceptions,29
dpb_r10,hold_slack_ns,0.011888
dpb_r10,max_delays_ns,1.8
dpb_r10,period_ns,1
dpb_r10,power_mw,118.997
dpb_r10,setup_slack_ns,0.022553
dpb_r10,synth_cells,106870
dpb_r10,timed_endpoints,159634
dpb_r10,wire_length_um,1.08861e+06
dpb_r8,bench_fill_group_stay_percent,3
dpb_r8,bench_grouped_row_open_percent,14
dpb_r8,bench_grouped_slow_row_open_percent,21
dpb_r8,bench_hit_cycles,8
dpb_r8,bench_mb_cycles,225
dpb_r8,bench_queue_cycles,129
dpb_r8,bench_queue_max_cycles,207
dpb_r8,bench_read_row_open_percent,80
dpb_r8,bench_write_group_stay_percent,1
dpb_r8,bench_write_row_open_percent,22
dpb_r8,cell_area_um2,19214.5
dpb_r8,core_area_um2,71396.4
dpb_r8,die_area_um2,72587.8
dpb_r8,excepted_endpoints,18394
dpb_r8,exceptions,29
dpb_r8,hold_slack_ns,0.015247
dpb_r8,max_delays_ns,1.8
dpb_r8,period_ns,1
dpb_r8,power_mw,118.285
dpb_r8,setup_slack_ns,0.035387
dpb_r8,synth_cells,107607
dpb_r8,timed_endpoints,159220
dpb_r8,wire_length_um,1.06309e+06
dpb_r9,bench_fill_group_stay_percent,3
dpb_r9,bench_grouped_row_open_percent,14
dpb_r9,bench_grouped_slow_row_open_percent,21
dpb_r9,bench_hit_cycles,8
dpb_r9,bench_mb_cycles,225
dpb_r9,bench_queue_cycles,129
dpb_r9,bench_queue_max_cycles,207
dpb_r9,bench_read_row_open_percent,80
dpb_r9,bench_write_group_stay_percent,1
dpb_r9,bench_write_row_open_percent,22
dpb_r9,cell_area_um2,19283.3
dpb_r9,core_area_um2,71396.4
dpb_r9,die_area_um2,72587.8
dpb_r9,excepted_endpoints,18394
dpb_r9,exceptions,29
dpb_r9,hold_slack_ns,0.014832
dpb_r9,max_delays_ns,1.8
dpb_r9,period_ns,1
dpb_r9,power_mw,118.833
dpb_r9,setup_slack_ns,0.030143
dpb_r9,synth_cells,108204
dpb_r9,timed_endpoints,159220
dpb_r9,wire_length_um,1.094e+06
