# After global placement: scan chains stitched by location (flow/scan_stitch.tcl),
# then each reset synchronizer's net built as a buffered tree (flow/reset_tree.tcl)
set ::global_place_hook_dir [file dirname [file normalize [info script]]]
source [file join $::global_place_hook_dir scan_stitch.tcl]
source [file join $::global_place_hook_dir reset_tree.tcl]
