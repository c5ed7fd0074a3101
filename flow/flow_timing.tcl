# Timing of the final layout on sign-off's extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Port delays follow the mean register arrival of the tree as it now stands,
# as sign-off reads them: the constraints are read again, in the functional
# mode as sign-off times it, with scan_en held low (the flow's other stages
# leave it free, SDC_SCAN_EN_FREE), and once more after extraction below,
# since the mean arrival is read from the timer
proc read_constraints {} {
  unset -nocomplain ::env(SDC_SCAN_EN_FREE)
  set ::clock_tree_built 1
  source $::env(CLOCK_TREE_SDC)
  set_propagated_clock [all_clocks]
}
read_constraints

# Check what sign-off checks
# Sign-off also times recovery, removal and clock gating checks, so they
# are on here as well.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Extract as sign-off does
set folder $::env(FLOW_TIMING_DIR)
file mkdir $folder
source [file join [file dirname [info script]] extract.tcl]
extract_for_signoff $folder/6_final

# The mean register arrival that the port delays count from is read with the
# extracted clock wires, as sign-off reads it; read before extraction, it
# put the narrowed revision's rec_tready budget 0.19 ns late in release 1.3's
# first routed run (runs/correlation.rst)
read_constraints

# Write the worst slack and endpoints of each corner and check
set count 20
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    set ends [find_timing_paths -path_delay $side -corner $corner \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
      lappend rows [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    }
    set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
    if {[llength $rows] == 0} {
      error "flow_timing: no $check endpoints at corner $corner"
    }

    set handle [open $folder/${corner}_$check.txt w]
    puts $handle [format "worst %s slack %.4f ns" $check $worst]
    foreach row $rows {
      puts $handle [format "%.4f %s" [lindex $row 1] [lindex $row 0]]
    }
    close $handle
    puts [format "flow_timing: %s %s worst slack %.4f ns" $corner $check $worst]
  }
}
