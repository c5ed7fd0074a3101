# After the floorplan: scan flops, then shared tie cells
set floorplan_hook_dir [file dirname [file normalize [info script]]]
source [file join $floorplan_hook_dir scan_replace.tcl]
source [file join $floorplan_hook_dir tie_share.tcl]
