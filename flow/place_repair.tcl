# Setup repair after detailed placement
#
# Hold waits for the clock tree: the SRAM clock pins run early by design, so
# ideal clocks would show hold misses on every SRAM input that the tree removes.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

# Repair setup at both corners
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
