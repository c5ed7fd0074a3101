run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct
place_trial,2026-12-22,placed,0.89,0,-0.62,,,838000,47.6
first_route,2026-12-23,signoff,0.84,0,0.06,0,8,872888,52.1
well_keepout,2026-12-23,signoff,0.66,0,0.09,0,0,871993,52.0
eco_trial,2026-12-23,eco,,,,,,,
clean_rebuild,2026-12-23,signoff,0.66,0,0.09,0,0,871993,52.0
