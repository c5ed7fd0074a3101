# Kit views of one corner

# Pick the cell and SRAM corners
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $view_corners $::env(VIEW_CORNER)]} {
  puts "views: FAIL unknown corner $::env(VIEW_CORNER)"
  exit 1
}
lassign [dict get $view_corners $::env(VIEW_CORNER)] view_cell_corner view_sram_corner

# Read the technology, cells and SRAMs
set view_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set view_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_lef $view_platform/lef/sg13g2_tech.lef
read_lef $view_platform/lef/sg13g2_stdcell.lef
foreach macro $view_macros {
  read_lef $view_sram/lef/$macro.lef
}
read_liberty $view_platform/lib/sg13g2_stdcell_$view_cell_corner.lib
foreach macro $view_macros {
  read_liberty $view_sram/lib/${macro}_$view_sram_corner.lib
}

# Read the routed layout with its parasitics, failing on a missing file: $tag names the caller
proc view_read_layout {tag} {
  foreach path [list $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
    if {![file readable $path]} {
      puts "$tag: FAIL missing $path"
      exit 1
    }
  }
  read_def $::env(VIEW_DEF)
  read_spef $::env(VIEW_SPEF)
}
