# Port timing of the routed layout under a view SDC

# Read the routed layout at one corner
source scripts/view_libraries.tcl
view_read_layout view_timing

# Write the timing at the ports, then with the derates added
read_sdc $::env(VIEW_SDC)
source scripts/port_timing.tcl
port_timing_write_both
