name,figure,value
segmenter,bench_copy_pclk_cycles,8
segmenter,bench_cycles,140922
segmenter,bench_decision_cycles,8
segmenter,bench_pixels_per_cycle,4
segmenter,bench_stream_end_ns,965892
segmenter,bench_stream_start_ns,1598.7
segmenter,cell_area_um2,894049
segmenter,core_area_um2,2.82301e+06
segmenter,die_area_um2,2.89556e+06
segmenter,excepted_endpoints,16968
segmenter,exceptions,20
segmenter,hold_slack_ns,0.091979
segmenter,max_delays_ns,27.3
segmenter,period_ns,7.3
segmenter,power_mw,74.0918
segmenter,setup_slack_ns,0.998099
segmenter,synth_cells,38513
segmenter,timed_endpoints,48081
segmenter,wire_length_um,3.60903e+06
segmenter_narrow,bench_copy_pclk_cycles,8
segmenter_narrow,bench_cycles,140922
segmenter_narrow,bench_decision_cycles,8
segmenter_narrow,bench_pixels_per_cycle,4
segmenter_narrow,bench_stream_end_ns,965892
segmenter_narrow,bench_stream_start_ns,1598.7
segmenter_narrow,cell_area_um2,888033
segmenter_narrow,core_area_um2,2.70489e+06
segmenter_narrow,die_area_um2,2.77581e+06
segmenter_narrow,excepted_endpoints,16968
segmenter_narrow,exceptions,20
segmenter_narrow,hold_slack_ns,0.058769
segmenter_narrow,max_delays_ns,27.3
segmenter_narrow,period_ns,7.3
segmenter_narrow,power_mw,73.5221
segmenter_narrow,setup_slack_ns,0.758217
segmenter_narrow,synth_cells,38513
segmenter_narrow,timed_endpoints,48081
segmenter_narrow,wire_length_um,3.98824e+06
