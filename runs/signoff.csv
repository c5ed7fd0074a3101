name,figure,value
segmenter,bench_copy_pclk_cycles,8
segmenter,bench_cycles,140922
segmenter,bench_decision_cycles,8
segmenter,bench_pixels_per_cycle,4
segmenter,bench_stream_end_ns,965892
segmenter,bench_stream_start_ns,1598.7
segmenter,cell_area_um2,871993
segmenter,core_area_um2,2.82301e+06
segmenter,die_area_um2,2.89556e+06
segmenter,excepted_endpoints,16968
segmenter,exceptions,20
segmenter,hold_slack_ns,0.094495
segmenter,max_delays_ns,27.3
segmenter,period_ns,7.3
segmenter,power_mw,72.5658
segmenter,setup_slack_ns,0.657679
segmenter,synth_cells,38513
segmenter,timed_endpoints,48081
segmenter,wire_length_um,3.55146e+06
