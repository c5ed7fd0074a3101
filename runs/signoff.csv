name,figure,value
segmenter,bench_copy_pclk_cycles,8
segmenter,bench_cycles,140922
segmenter,bench_decision_cycles,8
segmenter,bench_pixels_per_cycle,4
segmenter,bench_stream_end_ns,965892
segmenter,bench_stream_start_ns,1598.7
segmenter,cell_area_um2,856106
segmenter,core_area_um2,2.82301e+06
segmenter,die_area_um2,2.89556e+06
segmenter,excepted_endpoints,16978
segmenter,exceptions,20
segmenter,hold_slack_ns,0.035236
segmenter,max_delays_ns,27.3
segmenter,period_ns,7.3
segmenter,power_mw,57.5911
segmenter,setup_slack_ns,0.749083
segmenter,synth_cells,33079
segmenter,timed_endpoints,48468
segmenter,wire_length_um,3.29774e+06
segmenter_narrow,bench_copy_pclk_cycles,8
segmenter_narrow,bench_cycles,140922
segmenter_narrow,bench_decision_cycles,8
segmenter_narrow,bench_pixels_per_cycle,4
segmenter_narrow,bench_stream_end_ns,965892
segmenter_narrow,bench_stream_start_ns,1598.7
segmenter_narrow,cell_area_um2,857407
segmenter_narrow,core_area_um2,2.70489e+06
segmenter_narrow,die_area_um2,2.77581e+06
segmenter_narrow,excepted_endpoints,16978
segmenter_narrow,exceptions,20
segmenter_narrow,hold_slack_ns,0.054817
segmenter_narrow,max_delays_ns,27.3
segmenter_narrow,period_ns,7.3
segmenter_narrow,power_mw,58.558
segmenter_narrow,setup_slack_ns,0.923594
segmenter_narrow,synth_cells,33079
segmenter_narrow,timed_endpoints,48468
segmenter_narrow,wire_length_um,3.62699e+06
