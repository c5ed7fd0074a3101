# After global placement: scan chains stitched by location (flow/scan_stitch.tcl),
# unless stitched before placement, then each reset synchronizer's net and
# the scan-enable net built as buffered trees (flow/control_trees.tcl), and in
# the column revision the SRAM capture registers moved to their pins
# (flow/sram_capture.tcl)
set ::global_place_hook_dir [file dirname [file normalize [info script]]]
if {![info exists ::scan_chains_stitched]} {
  source [file join $::global_place_hook_dir scan_stitch.tcl]
}
source [file join $::global_place_hook_dir control_trees.tcl]
if {[info exists ::env(CAPTURE_AT_SRAM_PINS)] && $::env(CAPTURE_AT_SRAM_PINS)} {
  source [file join $::global_place_hook_dir sram_capture.tcl]
}
