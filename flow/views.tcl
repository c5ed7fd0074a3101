# Hand-off views of one corner

# Read the routed layout at one corner
set corner $::env(VIEW_CORNER)
source scripts/view_libraries.tcl
view_read_layout views
read_sdc $::env(VIEW_SDC)

# Write the timing model
set model $::env(VIEW_DIR)/segmenter_$corner.lib
write_timing_model -library_name segmenter_$view_cell_corner -cell_name segmenter $model

# Close the cell's area attribute
# write_timing_model leaves out the semicolon that Liberty's syntax asks for
# after it.
set source [open $model]
set text [read $source]
close $source
regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1 ;} text
set target [open $model w]
puts -nonewline $target $text
close $target

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/segmenter.lef
}
puts "views: $corner written"
