# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Channel widths west to east
set west_strip $::env(WEST_STRIP_WIDTH)
set channel_a $::env(CHANNEL_A_WIDTH)
set channel_b $::env(CHANNEL_B_WIDTH)
set back_to_back_gap 4.80
set east_strip_min 15.0
set east_strip_default $::env(EAST_STRIP_WIDTH)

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

set column_width [ord::dbu_to_microns [[[dict get $macros LB0] getMaster] getHeight]]
set column_height [ord::dbu_to_microns [[[dict get $macros LB0] getMaster] getWidth]]
set gaps {}

proc place_macro {macros key x y orient} {
  set inst [dict get $macros $key]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

if {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) eq "ladder"} {

  # Stack the macros lying, pins facing shared channels, with a strip each side
  # Nothing crosses a macro from south to north, so every vertical net takes a
  # strip; wide buses stay in their channel and run east to west on Metal3.
  set row_height 3.78
  set lb_channel [expr {21 * $row_height}]
  set acc_channel [expr {26 * $row_height}]
  set stack_gap [expr {2 * $row_height}]
  set west_strip [on_grid [expr {($core_right - $core_left - $column_height) / 2.0}] 0.48]
  set stack_x [expr {$core_left + $west_strip}]
  set stack {
    LB0 MX lb_channel LB1 R0 stack_gap
    LB2 MX lb_channel LB3 R0 stack_gap
    LB4 MX lb_channel LB5 R0 stack_gap
    LB6 MX lb_channel LB7 R0 stack_gap
    ACC0 MX acc_channel ACC1 R0 stack_gap
    ACC2 MX acc_channel REC MX {}
  }
  set y $core_bottom
  foreach {key orient space} $stack {
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
    place_macro $macros $key $stack_x $y $orient
    set y [expr {$y + $column_width}]
    if {$space eq "stack_gap"} {
      lappend gaps [list $stack_x $y [expr {$stack_x + $column_height}] [expr {$y + $stack_gap}]]
    }
    if {$space ne ""} {
      set y [expr {$y + [set $space]}]
    }
  }
  set north_band [expr {$core_top - $y}]

  # Put the parent table on the north edge over the stack's west end, pins south
  set par [dict get $macros PAR]
  set par_height [ord::dbu_to_microns [[$par getMaster] getHeight]]
  place_macro $macros PAR $stack_x [expr {$core_top - $par_height}] R0
  puts "floorplan: column ladder, strips [format %.2f $west_strip] and\
    [format %.2f [expr {$core_right - $stack_x - $column_height}]] um, north band [format %.2f $north_band] um"

} elseif {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) eq "tiers"} {

  # Stand the line buffers in one tier on the south edge and the rest on the north
  set back_to_back_gap 4.80
  set lb_channel [expr {($core_right - $core_left - 8 * $column_width - 3 * $back_to_back_gap) / 4.0}]
  set lb_channel [expr {floor($lb_channel / 0.48 + 1e-6) * 0.48}]
  set lb_tier [expr {$core_bottom + $::env(COLUMN_SOUTH_BAND)}]
  set x $core_left
  foreach {key orient space} {
    LB0 R90 lb_channel LB1 R270 back_to_back_gap LB2 R90 lb_channel LB3 R270 back_to_back_gap
    LB4 R90 lb_channel LB5 R270 back_to_back_gap LB6 R90 lb_channel LB7 R270 {}
  } {
    place_macro $macros $key $x $lb_tier $orient
    set x [expr {$x + $column_width}]
    if {$space eq "back_to_back_gap"} {
      lappend gaps [list $x $lb_tier [expr {$x + $back_to_back_gap}] [expr {$lb_tier + $column_height}]]
    }
    if {$space ne ""} {
      set x [expr {$x + [set $space]}]
    }
  }
  set acc_channel 150.24
  set north [expr {$core_top - $column_height}]
  set x $core_left
  foreach {key orient space} {
    ACC0 R90 acc_channel ACC1 R270 back_to_back_gap ACC2 R90 acc_channel REC R270 {}
  } {
    place_macro $macros $key $x $north $orient
    set x [expr {$x + $column_width}]
    if {$space eq "back_to_back_gap"} {
      lappend gaps [list $x $north [expr {$x + $back_to_back_gap}] $core_top]
    }
    if {$space ne ""} {
      set x [expr {$x + [set $space]}]
    }
  }

  # Lay the parent table in the band's north-east corner, pins south
  set par [dict get $macros PAR]
  set par_length [ord::dbu_to_microns [[$par getMaster] getWidth]]
  place_macro $macros PAR [expr {$core_right - $par_length}] [expr {$north - 10.0 - $column_width}] R0
  puts "floorplan: column tiers, line-buffer channels [format %.2f $lb_channel] um,\
    band [format %.2f [expr {$north - $core_bottom - $column_height}]] um"

} elseif {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) in {columns columns_north columns_flip}} {

  # Stand the line buffers two high in four columns against the south-east corner
  # As in the base, each word runs east to west on Metal5 in each row of line
  # buffers and between the rows in channels A and B.
  set back_to_back_gap 4.80
  set row_gap 4.80
  set channel_a $::env(COLUMN_CHANNEL_AB)
  set channel_b $channel_a
  set east_strip 20.16
  set column4 [expr {$core_right - $east_strip - $column_width}]
  set column3 [expr {$column4 - $channel_b - $column_width}]
  set column2 [expr {$column3 - $back_to_back_gap - $column_width}]
  set column1 [expr {$column2 - $channel_a - $column_width}]
  set north_row [expr {$core_bottom + $column_height + $row_gap}]
  foreach {key column row orient} {
    LB0 column1 core_bottom R90   LB1 column1 north_row R90
    LB2 column2 core_bottom R270  LB3 column2 north_row R270
    LB4 column3 core_bottom R90   LB5 column3 north_row R90
    LB6 column4 core_bottom R270  LB7 column4 north_row R270
  } {
    place_macro $macros $key [set $column] [set $row] $orient
  }
  lappend gaps [list [expr {$column3 - $back_to_back_gap}] $core_bottom $column3 [expr {$north_row + $column_height}]]
  foreach column {column1 column2 column3 column4} {
    lappend gaps [list [set $column] [expr {$north_row - $row_gap}] [expr {[set $column] + $column_width}] $north_row]
  }

  # Stand the accumulators side by side in the north tier
  set north_tier [expr {$core_top - $column_height}]
  set par [dict get $macros PAR]
  set par_length [ord::dbu_to_microns [[$par getMaster] getWidth]]
  if {$::env(COLUMN_ARRANGEMENT) eq "columns"} {

    # Stand the record table back to back with LB1, facing the labeler in
    # the west strip, with the parent table lying beside it; the tier keeps
    # its west area for the record FIFO and the classifier
    set channel_c1 130.08
    set channel_c2 150.24
    set acc2 [expr {$core_right - $east_strip - $channel_c2 - $column_width}]
    set acc1 [expr {$acc2 - $back_to_back_gap - $column_width}]
    set acc0 [expr {$acc1 - $channel_c1 - $column_width}]
    set rec [expr {$column1 - $back_to_back_gap - $column_width}]
    place_macro $macros REC $rec $north_row R270
    lappend gaps [list [expr {$rec + $column_width}] $north_row $column1 [expr {$north_row + $column_height}]]
    set par_x [on_grid [expr {($core_left + $rec - $par_length) / 2.0}] 0.48]
    set par_y [expr {$core_bottom + ceil(($north_row + ($column_height - $column_width) / 2.0 - $core_bottom) / 3.78) * 3.78}]
    set labeler_area [expr {$rec - $core_left}]
  } elseif {$::env(COLUMN_ARRANGEMENT) eq "columns_north"} {

    # Stand the record table at the tier's west end, facing the labeler, with
    # the parent table lying in the labeler's area
    set channel_c1 130.08
    set channel_c2 170.40
    set acc2 [expr {$core_right - $east_strip - $channel_c2 - $column_width}]
    set acc1 [expr {$acc2 - $back_to_back_gap - $column_width}]
    set acc0 [expr {$acc1 - $channel_c1 - $column_width}]
    set rec [expr {$acc0 - $back_to_back_gap - $column_width}]
    place_macro $macros REC $rec $north_tier R270
    lappend gaps [list [expr {$acc0 - $back_to_back_gap}] $north_tier $acc0 $core_top]
    set par_x [on_grid [expr {($core_left + $rec - $par_length) / 2.0}] 0.48]
    set par_y [expr {$core_bottom + ceil(($north_tier + ($column_height - $column_width) / 2.0 - $core_bottom) / 3.78) * 3.78}]
    set labeler_area [expr {$rec - $core_left}]
  }
  if {$::env(COLUMN_ARRANGEMENT) eq "columns_flip"} {

    # Put the accumulators over the west strip, where their logic settles,
    # and face the record table west across the labeler's area from the east edge
    set channel_c1 130.08
    set channel_c2 100.32
    set acc0 $core_left
    set acc1 [expr {$acc0 + $column_width + $channel_c1}]
    set acc2 [expr {$acc1 + $column_width + $back_to_back_gap}]
    set rec [expr {$core_right - $column_width}]
    place_macro $macros REC $rec $north_tier R270
    set labeler_west [expr {$acc2 + $column_width + $channel_c2}]
    set par_x [on_grid [expr {($labeler_west + $rec - $par_length) / 2.0}] 0.48]
    set par_y [expr {$core_bottom + ceil(($north_tier + ($column_height - $column_width) / 2.0 - $core_bottom) / 3.78) * 3.78}]
    set labeler_area [expr {$rec - $labeler_west}]
  }
  foreach {key x orient} [list ACC0 $acc0 R90 ACC1 $acc1 R270 ACC2 $acc2 R90] {
    place_macro $macros $key $x $north_tier $orient
  }
  lappend gaps [list [expr {$acc2 - $back_to_back_gap}] $north_tier $acc2 $core_top]
  place_macro $macros PAR $par_x $par_y R0

  puts "floorplan: column $::env(COLUMN_ARRANGEMENT), west strip [format %.2f [expr {$column1 - $core_left}]] um,\
    labeler area [format %.2f $labeler_area] um, band [format %.2f [expr {$north_tier - $north_row - $column_height}]] um"

} elseif {$::env(LAYOUT_REVISION) eq "column"} {
  error "floorplan: COLUMN_ARRANGEMENT is ladder, tiers, columns, columns_north or columns_flip, not '$::env(COLUMN_ARRANGEMENT)'"
} else {
  # Column positions from the west edge of the core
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

  # Fill the back-to-back gaps so no row survives there
  foreach column {column3 column5} {
    lappend gaps [list [expr {[set $column] - $back_to_back_gap}] $core_bottom [set $column] $core_top]
  }
}

# Block placement in each macro's halo, wider on the pin side
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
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

# Fill the gaps between macros back to back so no row survives there
foreach gap $gaps {
  lassign [lmap value $gap {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
