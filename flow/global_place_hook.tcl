# After global placement

# Stitch the chains by location unless stitched before placement, build the
# reset and scan-enable trees, and in the column revision move the SRAM
# capture registers to their pins
set ::global_place_hook_dir [file dirname [file normalize [info script]]]
if {![info exists ::scan_chains_stitched]} {
  source [file join $::global_place_hook_dir scan_stitch.tcl]
}
source [file join $::global_place_hook_dir control_trees.tcl]
if {[info exists ::env(CAPTURE_AT_SRAM_PINS)] && $::env(CAPTURE_AT_SRAM_PINS)} {
  source [file join $::global_place_hook_dir sram_capture.tcl]
}
