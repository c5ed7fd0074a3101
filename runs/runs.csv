run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct
place_trial,2026-12-22,placed,0.89,0,-0.62,,,838000,47.6
first_route,2026-12-23,signoff,0.84,0,0.06,0,8,872888,52.1
well_keepout,2026-12-23,signoff,0.66,0,0.09,0,0,871993,52.0
eco_trial,2026-12-23,eco,,,,,,,
clean_rebuild,2026-12-23,signoff,0.66,0,0.09,0,0,871993,52.0
narrow_density_065,2026-12-23,grt,0.87,,0.10,1735,,,
narrow_density_060,2026-12-23,grt,1.06,,0.10,1520,,,
narrow_channel_caps,2026-12-23,grt,0.31,,0.10,19759,,,
narrow_apb_fence,2026-12-23,grt,0.92,,0.10,2492,,,
narrow_first_signoff,2026-12-23,signoff,,,,1520,,,
base_keep_logic,2026-12-23,signoff,0.434,0,0.041,324,0,883638,52.7
narrow_keep_logic,2026-12-23,signoff,0.016,0,0.082,1208,0,875931,56.2
narrow_eco_margin,2026-12-23,signoff,0.333,0,0.082,1208,0,875936,56.2
release_1_0_base,2026-12-23,signoff,0.434,0,0.041,324,0,883638,52.7
release_1_0_narrow,2026-12-23,signoff,0.333,0,0.082,1208,0,875936,56.2
release_1_1_base,2026-12-23,signoff,1.019,0,0.092,118,0,894049,53.3
release_1_1_narrow,2026-12-23,signoff,1.124,0,0.059,1505,0,888033,57.0
cr1_incremental_route,2026-12-23,eco,,,,,,,
cr1_finish_route,2026-12-23,eco,,,,,43,,
cr1_first_gates,2026-12-23,eco,,,,,1,,
cr1_base,2026-12-23,eco,,,,,0,894049,53.3
cr1_narrow,2026-12-23,eco,,,,,0,888033,57.0
release_1_2_base,2026-12-23,signoff,0.998,0,0.092,118,0,894049,53.3
release_1_2_narrow,2026-12-23,signoff,0.758,0,0.059,1505,0,888033,57.0
power_cts_release_1_2_flow,2026-12-23,cts,0.94,0,0.10,,,,
power_cts_clock_gates,2026-12-23,cts,0.93,0,0.10,,,,
power_cts_tree_settings,2026-12-23,cts,0.98,0,0.10,,,,
power_cts_release_1_3_rtl,2026-12-23,cts,0.78,0,0.10,,,,
r13_first_base,2026-12-23,signoff,0.749,0,0.035,,0,,
r13_first_narrow,2026-12-23,signoff,0.923,0,0.055,,0,,
release_1_3_base,2026-12-24,signoff,0.749,0,0.035,105,0,856106,51.1
release_1_3_narrow,2026-12-24,signoff,0.924,0,0.055,403,0,857407,55.0
r14_before_base,2026-12-24,signoff,-0.301,-0.482,0.035,,,,
r14_before_narrow,2026-12-24,signoff,-0.126,-0.126,0.055,,,,
r14_first_base,2026-12-24,signoff,0.353,0,0.081,,,,
r14_tree_kept_base,2026-12-24,signoff,0.606,0,0.088,,,,
r14_lb_reads_base,2026-12-24,signoff,0.560,0,0.078,,,,
r14_lb_reads_narrow,2026-12-24,signoff,0.442,0,0.052,,,,
r14_fifo_keep_base,2026-12-24,signoff,0.652,0,0.080,,,,
r14_fifo_keep_narrow,2026-12-24,signoff,0.530,0,0.075,,,,
r14_sram_taps_base,2026-12-24,signoff,0.579,0,0.084,,,,
r14_sram_taps_narrow,2026-12-24,signoff,0.637,0,0.079,,,,
release_1_4_base,2026-12-24,signoff,0.579,0,0.084,60,0,858284,51.2
release_1_4_narrow,2026-12-24,signoff,0.637,0,0.079,1507,0,869317,55.8
r14_at_730_base,2026-12-24,signoff,1.629,0,0.084,,,,
r14_at_730_narrow,2026-12-24,signoff,1.687,0,0.079,,,,
column_trial_ladder,2026-12-24,grt,-0.11,,,39715,,,
column_trial_tiers,2026-12-24,grt,-0.00,,,14246,,,
column_trial_columns_north,2026-12-24,grt,-0.05,,,17524,,,
column_trial_columns_north_m2,2026-12-24,signoff,0.215,0,0.095,1443,2,878982,52.6
column_trial_chains_first,2026-12-24,signoff,0.098,,0.050,946,,,
column_trial_columns_flip,2026-12-24,signoff,0.063,,0.077,1336,,,
release_1_5_column,2026-12-24,signoff,0.148,0,0.084,1414,0,875256,52.3
cr2_id_only_base,2026-12-24,eco,0.601,,0.069,,,,
cr2_first_rtl_base,2026-12-24,signoff,,,,,0,,
cr2_mean_placement_narrow,2026-12-24,eco,-1.903,,0.021,,,,
cr2_compare_window_column,2026-12-24,eco,-0.381,,0.021,,,,
cr2_extracted_correction_column,2026-12-24,eco,-0.349,,0.017,,,,
cr2_shared_gate_leaf_column,2026-12-24,signoff,0.169,,,,0,,
release_1_6_base,2026-12-24,signoff,0.157,0,0.021,,0,875932,52.2
release_1_6_narrow,2026-12-24,signoff,0.144,0,0.024,,0,887213,56.9
release_1_6_column,2026-12-24,signoff,0.111,0,0.027,,0,896201,53.6
spin2_rolled_in_base,2026-12-25,placed,0.01,0,-0.58,,,844275,
spin2_flow_levers,2026-12-25,placed,0.04,0,-0.58,,,823173,
spin2_levers_rtl,2026-12-25,placed,0.03,0,-0.59,,,778644,
spin2_scan_en_hold_timed,2026-12-25,cts,0.43,0,0.10,,,,
spin2_base_ab_narrowed,2026-12-25,routed,,,,440,0,807734,51.6
spin2_base_ab_kept,2026-12-25,routed,,,,322,0,812735,51.9
spin2_narrow_ab_kept,2026-12-25,routed,,,,423,0,810893,
spin2_column_624_rows,2026-12-25,routed,,,,843,0,,
spin2_base_area_at_52,2026-12-25,routed,,,,1221,0,819270,52.2
release_2_0_base,2026-12-25,signoff,0.664,0,0.068,293,0,813466,51.7
release_2_0_narrow,2026-12-25,signoff,0.520,0,0.008,199,0,820795,56.4
release_2_0_column,2026-12-25,signoff,0.143,0,0.084,1340,0,815584,49.3
release_2_1_base,2026-12-25,signoff,0.736,0,0.081,428,0,813463,51.7
release_2_1_narrow,2026-12-25,signoff,0.469,0,0.063,1034,0,816734,56.1
release_2_1_column,2026-12-25,signoff,0.387,0,0.076,1587,0,815985,49.3
