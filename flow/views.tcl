# Hand-off views of one corner

# Read the layout
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
foreach path [list $::env(VIEW_DEF) $::env(VIEW_SPEF)] {
  if {![file readable $path]} {
    puts "views: missing $path"
    exit 1
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$::env(VIEW_CELL_CORNER).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$::env(VIEW_SRAM_CORNER).lib
}
read_def $::env(VIEW_DEF)

# Read the constraints without the port drivers
# The timing model would otherwise count the driver's delay into every arc,
# and the chip's top adds its own.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set model_sdc $::env(VIEW_DIR)/segmenter_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::env(SIGNOFF_MODE) func
read_sdc $model_sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model, and the abstract once
write_timing_model $::env(VIEW_DIR)/segmenter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/segmenter.lef
}
puts "views: $corner written"
