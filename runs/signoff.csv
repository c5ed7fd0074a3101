name,figure,value
segmenter,bench_copy_pclk_cycles,6
segmenter,bench_cycles,141029
segmenter,bench_decision_cycles,8
segmenter,bench_pixels_per_cycle,4
segmenter,bench_stream_end_ns,827194
segmenter,bench_stream_start_ns,1600
segmenter,bench_swap_commits_next_frame,7
segmenter,bench_swap_commits_own_frame,8
segmenter,cell_area_um2,813463
segmenter,core_area_um2,2.71985e+06
segmenter,die_area_um2,2.79098e+06
segmenter,excepted_endpoints,16420
segmenter,exceptions,20
segmenter,hold_slack_ns,0.080711
segmenter,max_delays_ns,26.25
segmenter,period_ns,6.25
segmenter,power_mw,64.7062
segmenter,setup_slack_ns,0.736193
segmenter,synth_cells,33574
segmenter,timed_endpoints,46574
segmenter,wire_length_um,3.39394e+06
segmenter_column,bench_copy_pclk_cycles,6
segmenter_column,bench_cycles,141029
segmenter_column,bench_decision_cycles,8
segmenter_column,bench_pixels_per_cycle,4
segmenter_column,bench_stream_end_ns,827194
segmenter_column,bench_stream_start_ns,1600
segmenter_column,bench_swap_commits_next_frame,7
segmenter_column,bench_swap_commits_own_frame,8
segmenter_column,cell_area_um2,815985
segmenter_column,core_area_um2,2.80075e+06
segmenter_column,die_area_um2,2.87582e+06
segmenter_column,excepted_endpoints,16420
segmenter_column,exceptions,20
segmenter_column,hold_slack_ns,0.076191
segmenter_column,max_delays_ns,26.25
segmenter_column,period_ns,6.25
segmenter_column,power_mw,64.9378
segmenter_column,setup_slack_ns,0.387402
segmenter_column,synth_cells,33574
segmenter_column,timed_endpoints,46574
segmenter_column,wire_length_um,3.88189e+06
segmenter_column_cr2,bench_copy_pclk_cycles,6
segmenter_column_cr2,bench_cycles,141029
segmenter_column_cr2,bench_decision_cycles,8
segmenter_column_cr2,bench_pixels_per_cycle,4
segmenter_column_cr2,bench_stream_end_ns,827194
segmenter_column_cr2,bench_stream_start_ns,1600
segmenter_column_cr2,bench_swap_commits_next_frame,7
segmenter_column_cr2,bench_swap_commits_own_frame,8
segmenter_column_cr2,cell_area_um2,896201
segmenter_column_cr2,core_area_um2,2.81859e+06
segmenter_column_cr2,die_area_um2,2.89397e+06
segmenter_column_cr2,excepted_endpoints,17586
segmenter_column_cr2,exceptions,20
segmenter_column_cr2,hold_slack_ns,0.027067
segmenter_column_cr2,max_delays_ns,26.25
segmenter_column_cr2,period_ns,6.25
segmenter_column_cr2,power_mw,67.3967
segmenter_column_cr2,setup_slack_ns,0.111171
segmenter_column_cr2,synth_cells,34142
segmenter_column_cr2,timed_endpoints,49680
segmenter_column_cr2,wire_length_um,4.16475e+06
segmenter_cr2,bench_copy_pclk_cycles,6
segmenter_cr2,bench_cycles,141029
segmenter_cr2,bench_decision_cycles,8
segmenter_cr2,bench_pixels_per_cycle,4
segmenter_cr2,bench_stream_end_ns,827194
segmenter_cr2,bench_stream_start_ns,1600
segmenter_cr2,bench_swap_commits_next_frame,7
segmenter_cr2,bench_swap_commits_own_frame,8
segmenter_cr2,cell_area_um2,875932
segmenter_cr2,core_area_um2,2.82301e+06
segmenter_cr2,die_area_um2,2.89556e+06
segmenter_cr2,excepted_endpoints,17586
segmenter_cr2,exceptions,20
segmenter_cr2,hold_slack_ns,0.021333
segmenter_cr2,max_delays_ns,26.25
segmenter_cr2,period_ns,6.25
segmenter_cr2,power_mw,66.0308
segmenter_cr2,setup_slack_ns,0.156522
segmenter_cr2,synth_cells,34142
segmenter_cr2,timed_endpoints,49680
segmenter_cr2,wire_length_um,3.41829e+06
segmenter_narrow,bench_copy_pclk_cycles,6
segmenter_narrow,bench_cycles,141029
segmenter_narrow,bench_decision_cycles,8
segmenter_narrow,bench_pixels_per_cycle,4
segmenter_narrow,bench_stream_end_ns,827194
segmenter_narrow,bench_stream_start_ns,1600
segmenter_narrow,bench_swap_commits_next_frame,7
segmenter_narrow,bench_swap_commits_own_frame,8
segmenter_narrow,cell_area_um2,816734
segmenter_narrow,core_area_um2,2.60173e+06
segmenter_narrow,die_area_um2,2.67123e+06
segmenter_narrow,excepted_endpoints,16420
segmenter_narrow,exceptions,20
segmenter_narrow,hold_slack_ns,0.062833
segmenter_narrow,max_delays_ns,26.25
segmenter_narrow,period_ns,6.25
segmenter_narrow,power_mw,65.112
segmenter_narrow,setup_slack_ns,0.468641
segmenter_narrow,synth_cells,33574
segmenter_narrow,timed_endpoints,46574
segmenter_narrow,wire_length_um,3.52727e+06
segmenter_narrow_cr2,bench_copy_pclk_cycles,6
segmenter_narrow_cr2,bench_cycles,141029
segmenter_narrow_cr2,bench_decision_cycles,8
segmenter_narrow_cr2,bench_pixels_per_cycle,4
segmenter_narrow_cr2,bench_stream_end_ns,827194
segmenter_narrow_cr2,bench_stream_start_ns,1600
segmenter_narrow_cr2,bench_swap_commits_next_frame,7
segmenter_narrow_cr2,bench_swap_commits_own_frame,8
segmenter_narrow_cr2,cell_area_um2,887213
segmenter_narrow_cr2,core_area_um2,2.70489e+06
segmenter_narrow_cr2,die_area_um2,2.77581e+06
segmenter_narrow_cr2,excepted_endpoints,17586
segmenter_narrow_cr2,exceptions,20
segmenter_narrow_cr2,hold_slack_ns,0.024019
segmenter_narrow_cr2,max_delays_ns,26.25
segmenter_narrow_cr2,period_ns,6.25
segmenter_narrow_cr2,power_mw,67.6919
segmenter_narrow_cr2,setup_slack_ns,0.144138
segmenter_narrow_cr2,synth_cells,34142
segmenter_narrow_cr2,timed_endpoints,49680
segmenter_narrow_cr2,wire_length_um,4.05873e+06
