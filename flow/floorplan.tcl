# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Channel widths west to east
set west_strip 210.24
set channel_a 80.16
set channel_b 80.16
set back_to_back_gap 4.80
set east_strip_min 15.0
set east_strip_default 20.76

# Keep-out around each macro
set halo_pin_side 4.80
set halo_other 1.92

proc normal_name {inst} {
  string map {\\ "" / .} [$inst getName]
}

# Find the macros by master and instance name
set wide_master RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow_master RM_IHPSG13_1P_256x16_c2_bm_bist
set patterns [dict create \
  LB {^u_site([0-7])\.u_sram\.u_macro$} \
  ACC {^u_accum\.u_acc([0-2])\.u_macro$} \
  REC {^u_labeler\.u_rec\.u_macro$} \
  PAR {^u_labeler\.u_par\.u_macro$}]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $wide_master && $master ne $narrow_master} {
    continue
  }
  set name [normal_name $inst]
  set found 0
  dict for {kind pattern} $patterns {
    if {[regexp $pattern $name -> index]} {
      dict set macros $kind$index $inst
      set found 1
    }
  }
  if {!$found} {
    error "floorplan: macro $name ($master) matches no known instance path"
  }
}
set expected {LB0 LB1 LB2 LB3 LB4 LB5 LB6 LB7 ACC0 ACC1 ACC2 REC PAR}
foreach key $expected {
  if {![dict exists $macros $key]} {
    error "floorplan: macro $key not found in the netlist"
  }
}
if {[dict size $macros] != [llength $expected]} {
  error "floorplan: found [dict size $macros] macros, expected [llength $expected]"
}

# Column positions from the west edge of the core
set column_width [ord::dbu_to_microns [[[dict get $macros LB0] getMaster] getHeight]]
set column_height [ord::dbu_to_microns [[[dict get $macros LB0] getMaster] getWidth]]
set column1 [expr {$core_left + $west_strip}]
set column2 [expr {$column1 + $column_width + $channel_a}]
set column3 [expr {$column2 + $column_width + $back_to_back_gap}]
set column4 [expr {$column3 + $column_width + $channel_b}]
set column5 [expr {$column4 + $column_width + $back_to_back_gap}]

# Channel C takes what the outline leaves unless its width is given
if {[info exists ::env(CHANNEL_C_WIDTH)] && $::env(CHANNEL_C_WIDTH) ne ""} {
  set channel_c $::env(CHANNEL_C_WIDTH)
} else {
  set channel_c [expr {$core_right - $column5 - 2 * $column_width - $east_strip_default}]
  set channel_c [expr {floor($channel_c / 0.48 + 1e-6) * 0.48}]
}
set column6 [expr {$column5 + $column_width + $channel_c}]
set east_strip [expr {$core_right - $column6 - $column_width}]
if {$east_strip < $east_strip_min} {
  error "floorplan: east strip is [format %.2f $east_strip] um, below $east_strip_min um; narrow CHANNEL_C_WIDTH"
}

# Stand the macros upright against the south and north core edges
set south [expr {$core_bottom}]
set north [expr {$core_top - $column_height}]
set corridor [expr {$north - $south - $column_height}]
puts "floorplan: corridor [format %.2f $corridor] um, channel C [format %.2f $channel_c] um, east strip [format %.2f $east_strip] um"

# R90 faces the pins east and R270 west
set placement {
  LB0 column1 south R90   LB1 column1 north R90
  LB2 column2 south R270  LB3 column2 north R270
  LB4 column3 south R90   LB5 column3 north R90
  LB6 column4 south R270  LB7 column4 north R270
  ACC0 column5 south R90  ACC1 column5 north R90
  ACC2 column6 south R270 REC column6 north R270
}
foreach {key column row orient} $placement {
  set inst [dict get $macros $key]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [set $column]] [ord::microns_to_dbu [set $row]]
  $inst setPlacementStatus FIRM
}

# Put the parent table at the north end of channel C, pins south
set par [dict get $macros PAR]
set par_width [ord::dbu_to_microns [[$par getMaster] getWidth]]
set par_height [ord::dbu_to_microns [[$par getMaster] getHeight]]
set par_x [expr {$column5 + $column_width + ($channel_c - $par_width) / 2.0}]
set par_x [expr {round($par_x / 0.48) * 0.48}]
$par setOrient R0
$par setLocation [ord::microns_to_dbu $par_x] [ord::microns_to_dbu [expr {$core_top - $par_height}]]
$par setPlacementStatus FIRM

# Block placement in each macro's halo, wider on the pin side
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return south }
    R90 { return east }
    R270 { return west }
    default { return north }
  }
}

# Cover only the ring around the macro, so its own area is not counted twice
proc block_halo {block box grow} {
  set core [$block getCoreArea]
  set west [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu [dict get $grow west]])}]
  set south [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu [dict get $grow south]])}]
  set east [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu [dict get $grow east]])}]
  set north [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu [dict get $grow north]])}]
  set rings [list \
    [list $west $south [$box xMin] $north] \
    [list [$box xMax] $south $east $north] \
    [list [$box xMin] $south [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax] [$box xMax] $north]]
  foreach ring $rings {
    lassign $ring x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
  }
}

dict for {key inst} $macros {
  set grow [dict create west $halo_other east $halo_other south $halo_other north $halo_other]
  dict set grow [pin_side $inst] $halo_pin_side
  block_halo $block [$inst getBBox] $grow
}

# Fill the back-to-back gaps so no row survives there
foreach column {column3 column5} {
  set x1 [ord::microns_to_dbu [expr {[set $column] - $back_to_back_gap}]]
  set x2 [ord::microns_to_dbu [set $column]]
  odb::dbBlockage_create $block $x1 [$core yMin] $x2 [$core yMax]
}
