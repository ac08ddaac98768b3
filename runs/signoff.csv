name,figure,value
xta_channel,bench_cycles,12540
xta_channel,bench_full_load_end_ns,97461
xta_channel,bench_full_load_start_ns,57453
xta_channel,bench_idle_end_ns,36397
xta_channel,bench_idle_start_ns,14397
xta_channel,bench_result_words_per_us,70.4
xta_channel,bench_single_end_ns,155291
xta_channel,bench_single_start_ns,135761
xta_channel,bench_transform_cycles,5201
xta_channel,cell_area_um2,437911
xta_channel,core_area_um2,1.36574e+06
xta_channel,die_area_um2,1.38728e+06
xta_channel,excepted_endpoints,4
xta_channel,exceptions,5
xta_channel,hold_slack_ns,0.088121
xta_channel,period_ns,7.8125
xta_channel,power_mw,43.1016
xta_channel,setup_slack_ns,0.435735
xta_channel,synth_cells,22548
xta_channel,timed_endpoints,14042
xta_channel,wire_length_um,1.48124e+06
xta_top,bench_cycles,12540
xta_top,bench_full_load_end_ns,97461
xta_top,bench_full_load_start_ns,57453
xta_top,bench_idle_end_ns,36397
xta_top,bench_idle_start_ns,14397
xta_top,bench_result_words_per_us,70.4
xta_top,bench_single_end_ns,155291
xta_top,bench_single_start_ns,135761
xta_top,bench_transform_cycles,5201
xta_top,cell_area_um2,485274
xta_top,core_area_um2,1.14323e+06
xta_top,die_area_um2,6.96111e+06
xta_top,excepted_endpoints,3098
xta_top,exceptions,26
xta_top,hold_slack_ns,0.130271
xta_top,max_delays_ns,7.8
xta_top,period_ns,7.8125
xta_top,power_mw,177.523
xta_top,setup_slack_ns,0.750614
xta_top,synth_cells,21818
xta_top,timed_endpoints,20218
xta_top,wire_length_um,2.24394e+06
xta_top_fire_low,bench_cycles,12540
xta_top_fire_low,bench_full_load_end_ns,97461
xta_top_fire_low,bench_full_load_start_ns,57453
xta_top_fire_low,bench_idle_end_ns,36397
xta_top_fire_low,bench_idle_start_ns,14397
xta_top_fire_low,bench_result_words_per_us,70.4
xta_top_fire_low,bench_single_end_ns,155291
xta_top_fire_low,bench_single_start_ns,135761
xta_top_fire_low,bench_transform_cycles,5201
xta_top_fire_low,cell_area_um2,501760
xta_top_fire_low,core_area_um2,1.14323e+06
xta_top_fire_low,die_area_um2,6.96111e+06
xta_top_fire_low,excepted_endpoints,3124
xta_top_fire_low,exceptions,26
xta_top_fire_low,hold_slack_ns,0.113992
xta_top_fire_low,max_delays_ns,7.8
xta_top_fire_low,period_ns,7.8125
xta_top_fire_low,power_mw,177.62
xta_top_fire_low,setup_slack_ns,0.555084
xta_top_fire_low,synth_cells,22565
xta_top_fire_low,timed_endpoints,19968
xta_top_fire_low,wire_length_um,2.08472e+06
