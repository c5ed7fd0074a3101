# Spare cells

# The flow sources this file inside a proc, so the tables and the row
# occupancy that the procs share live in the global namespace.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]

# Gates of one cluster, in placement order
set ::spare_mix {
  sdfrbpq_1 sg13g2_sdfrbpq_1
  mux2_1 sg13g2_mux2_1
  xnor2_1 sg13g2_xnor2_1
  buf_4 sg13g2_buf_4
  and2_1 sg13g2_and2_1
  or2_1 sg13g2_or2_1
  a21oi_1 sg13g2_a21oi_1
  o21ai_1 sg13g2_o21ai_1
  nand2_1 sg13g2_nand2_1
  nor2_1 sg13g2_nor2_1
  inv_1_0 sg13g2_inv_1
  inv_1_1 sg13g2_inv_1
}

# Tie cells of one cluster and the inputs that each holds
# The flop keeps a tie cell of its own, with its reset held active, so an ECO
# can free the flop without touching the gates. The tie-high cell gives the
# cluster a constant 1 as well as a constant 0.
set ::spare_ties {
  tielo_0 {sdfrbpq_1 {CLK D SCD SCE RESET_B}}
  tielo_1 {inv_1_0 A inv_1_1 A nor2_1 {A B} or2_1 {A B} xnor2_1 {A B}}
  tielo_2 {mux2_1 {A0 A1 S} a21oi_1 {A1 A2 B1} buf_4 A}
  tiehi_0 {nand2_1 {A B} and2_1 {A B} o21ai_1 {A1 A2 B1}}
}
set ::spare_tie_masters {tielo {sg13g2_tielo L_LO} tiehi {sg13g2_tiehi L_HI}}
set ::spare_tie_fanout 8

# Farthest a cell of a cluster may stand from its grid point, um
set ::spare_reach 80.0

# Grid of each region, columns by rows
# Channel C and the east strip hold the labeler, classifier, settings, APB
# registers and record output, so their grids are finer. Channel C keeps its
# count when it narrows, and its pitch follows its width. Its grid stops at
# PAR, which moves within the channel when it narrows.
set ::spare_grids {
  west {2 4}
  chan_a {1 3}
  chan_b {1 3}
  chan_c {4 9}
  east {1 6}
}

proc spare_um {value} {
  return [ord::dbu_to_microns $value]
}

proc spare_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc spare_macro {name} {
  set inst [$::spare_block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: macro $name not found"
  }
  if {![$inst isPlaced]} {
    error "spares: macro $name is not placed"
  }
  return [$inst getBBox]
}

# Base's cluster names, in the order of the base's grid points
set ::spare_names {}
dict for {region grid} $::spare_grids {
  lassign $grid count_x count_y
  for {set index 0} {$index < $count_x * $count_y} {incr index} {
    lappend ::spare_names [list $region $index]
  }
}
for {set index 0} {$index < 6} {incr index} {
  lappend ::spare_names [list corridor $index]
}

set core [$::spare_block getCoreArea]
if {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) eq "columns_flip"} {

  # Find the column's regions from its two tiers
  # The line-buffer tier's west strip and channels A and B, and the north
  # tier's channel C1 and the labeler's area east of ACC2 take the base's 62
  # clusters, by name in the base's order, so that the spares keep their
  # names and contents. The narrow east strip and the band between the tiers
  # take none.
  foreach {key name} {
    lb0 u_site0.u_sram.u_macro lb1 u_site1.u_sram.u_macro lb2 u_site2.u_sram.u_macro
    lb4 u_site4.u_sram.u_macro lb6 u_site6.u_sram.u_macro rec u_labeler.u_rec.u_macro
    acc0 u_accum.u_acc0.u_macro acc1 u_accum.u_acc1.u_macro acc2 u_accum.u_acc2.u_macro
  } {
    set $key [spare_macro $name]
  }
  set lb_top [$lb1 yMax]
  set north_tier [$acc0 yMin]
  set regions [dict create \
    west_strip [list [$core xMin] [$core yMin] [$lb0 xMin] $lb_top] \
    channel_a [list [$lb0 xMax] [$core yMin] [$lb2 xMin] $lb_top] \
    channel_b [list [$lb4 xMax] [$core yMin] [$lb6 xMin] $lb_top] \
    channel_c1 [list [$acc0 xMax] $north_tier [$acc1 xMin] [$core yMax]] \
    labeler_area [list [$acc2 xMax] $north_tier [$rec xMin] [$core yMax]]]
  set ::spare_grids {
    west_strip {3 8} channel_a {1 8} channel_b {1 8} channel_c1 {1 6} labeler_area {4 4}
  }
  set corridor_points {}

} elseif {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) eq "columns_north"} {

  # Find the column's regions from its two tiers
  # The line-buffer tier's west strip and channels A and B, and the north
  # tier's labeler area and channels C1 and C2, take the base's 62 clusters,
  # by name in the base's order, so that the spares keep their names and
  # contents. The narrow east strip and the band between the tiers take none.
  foreach {key name} {
    lb0 u_site0.u_sram.u_macro lb1 u_site1.u_sram.u_macro lb2 u_site2.u_sram.u_macro
    lb4 u_site4.u_sram.u_macro lb6 u_site6.u_sram.u_macro rec u_labeler.u_rec.u_macro
    acc0 u_accum.u_acc0.u_macro acc1 u_accum.u_acc1.u_macro acc2 u_accum.u_acc2.u_macro
  } {
    set $key [spare_macro $name]
  }
  set lb_top [$lb1 yMax]
  set north_tier [$acc0 yMin]
  set regions [dict create \
    west_strip [list [$core xMin] [$core yMin] [$lb0 xMin] $lb_top] \
    channel_a [list [$lb0 xMax] [$core yMin] [$lb2 xMin] $lb_top] \
    channel_b [list [$lb4 xMax] [$core yMin] [$lb6 xMin] $lb_top] \
    labeler_area [list [$core xMin] $north_tier [$rec xMin] [$core yMax]] \
    channel_c1 [list [$acc0 xMax] $north_tier [$acc1 xMin] [$core yMax]] \
    channel_c2 [list [$acc2 xMax] $north_tier [$core xMax] [$core yMax]]]
  set ::spare_grids {
    west_strip {3 6} channel_a {1 8} channel_b {1 8} labeler_area {2 5} channel_c1 {1 6} channel_c2 {2 6}
  }
  set corridor_points {}

} elseif {$::env(LAYOUT_REVISION) eq "column" && $::env(COLUMN_ARRANGEMENT) ne "ladder"} {

  # Spread the clusters over the whole core in a trial arrangement
  # Points between macros back to back lie up to 120 um from a free row.
  set regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set ::spare_grids {core {2 31}}
  set ::spare_reach 150.0

} elseif {$::env(LAYOUT_REVISION) eq "column"} {

  # Find the column's regions from its stack of lying macros
  # The strips beside the stack, each channel between two macros and the
  # band north of the stack take the base's 62 clusters, by name in the
  # base's order, so that the spares keep their names and contents.
  set stack {}
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      lappend stack [$inst getBBox]
    }
  }
  set stack [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stack]
  set stack_west [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
  set stack_east [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
  set stack_top [tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
  set par_bottom [[spare_macro u_labeler.u_par.u_macro] yMin]
  set spare_column_grids [list west_strip {1 12} east_strip {1 12}]
  set regions [dict create \
    west_strip [list [$core xMin] [$core yMin] $stack_west $stack_top] \
    east_strip [list $stack_east [$core yMin] [$core xMax] $stack_top]]
  set channel 0
  foreach below [lrange $stack 0 end-1] above [lrange $stack 1 end] {
    if {[$above yMin] - [$below yMax] > [spare_dbu 20.0]} {
      incr channel
      dict set regions channel_$channel [list $stack_west [$below yMax] $stack_east [$above yMin]]
      lappend spare_column_grids channel_$channel {2 1}
    }
  }
  dict set regions north_band [list [$core xMin] $stack_top [$core xMax] $par_bottom]
  lappend spare_column_grids north_band {13 2}
  set ::spare_grids $spare_column_grids
  set corridor_points {}

} else {

  # Find the regions from the macro columns
  set columns {}
  foreach name {
    u_site0.u_sram.u_macro u_site2.u_sram.u_macro u_site4.u_sram.u_macro
    u_site6.u_sram.u_macro u_accum.u_acc0.u_macro u_accum.u_acc2.u_macro
  } {
    lappend columns [spare_macro $name]
  }
  set north_macros {
    u_site1.u_sram.u_macro u_site3.u_sram.u_macro u_site5.u_sram.u_macro
    u_site7.u_sram.u_macro u_accum.u_acc1.u_macro u_labeler.u_rec.u_macro
  }
  lassign $columns column1 column2 column3 column4 column5 column6
  set bottom [$core yMin]
  set top [$core yMax]
  set regions [dict create \
    west [list [$core xMin] $bottom [$column1 xMin] $top] \
    chan_a [list [$column1 xMax] $bottom [$column2 xMin] $top] \
    chan_b [list [$column3 xMax] $bottom [$column4 xMin] $top] \
    chan_c [list [$column5 xMax] $bottom [$column6 xMin] [[spare_macro u_labeler.u_par.u_macro] yMin]] \
    east [list [$column6 xMax] $bottom [$core xMax] $top]]

  # Put one corridor point at the middle of each column's corridor
  set corridor_points {}
  set index 0
  foreach south $columns north_name $north_macros {
    set north [spare_macro $north_name]
    set x [expr {([$south xMin] + [$south xMax]) / 2}]
    set y [expr {([$south yMax] + [$north yMin]) / 2}]
    lappend corridor_points [list corridor $index $x $y]
    incr index
  }
}
dict for {region box} $regions {
  lassign $box x1 y1 x2 y2
  puts [format "spares: %-8s %9.2f %9.2f %9.2f %9.2f um" $region [spare_um $x1] [spare_um $y1] [spare_um $x2] [spare_um $y2]]
}

# Put one grid point at the centre of each cell of each region's grid
set grid_points {}
dict for {region grid} $::spare_grids {
  lassign $grid count_x count_y
  lassign [dict get $regions $region] x1 y1 x2 y2
  set index 0
  for {set row 0} {$row < $count_y} {incr row} {
    for {set column 0} {$column < $count_x} {incr column} {
      set x [expr {$x1 + ($x2 - $x1) * ($column + 0.5) / $count_x}]
      set y [expr {$y1 + ($y2 - $y1) * ($row + 0.5) / $count_y}]
      lappend grid_points [list $region $index $x $y]
      incr index
    }
  }
}
if {$::env(LAYOUT_REVISION) eq "column"} {

  # Give the column's grid points the base's cluster names
  if {[llength $grid_points] != [llength $::spare_names]} {
    error "spares: [llength $grid_points] grid points for [llength $::spare_names] clusters"
  }
  set points {}
  foreach point $grid_points name $::spare_names {
    lassign $point region index x y
    puts [format "spares: spare_%s_%d on %s point %d" {*}$name $region $index]
    lappend points [list {*}$name $x $y]
  }
} else {
  set points [concat $grid_points $corridor_points]
}

# Collect the rows by height
set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
  set ::spare_row_height [$site getHeight]
  set ::spare_site_width [$site getWidth]
}
set ::spare_row_first [tcl::mathfunc::min {*}[dict keys $::spare_rows]]
set ::spare_row_left [tcl::mathfunc::min {*}[lmap row [$::spare_block getRows] {[$row getBBox] xMin}]]

# Mark a box as taken in every row that it overlaps
set ::spare_taken [dict create]
proc spare_take {x1 y1 x2 y2} {
  set height $::spare_row_height
  set first [expr {max(0, ($y1 - $::spare_row_first) / $height)}]
  set last [expr {($y2 - $::spare_row_first + $height - 1) / $height}]
  for {set step $first} {$step <= $last} {incr step} {
    set y [expr {$::spare_row_first + $step * $height}]
    if {$y < $y2 && $y + $height > $y1 && [dict exists $::spare_rows $y]} {
      dict lappend ::spare_taken $y [list $x1 $x2]
    }
  }
}

# Take every placed instance with its halo, and every placement blockage
foreach inst [$::spare_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    spare_take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Order of two candidates: cost, then row, then x
proc spare_before {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# Nearest free row position for a cell of the given width
# Cost is the distance from the point to the cell's centre along x plus
# along y; ties go to the lower, then the more western position.
proc spare_free_spot {width x0 y0} {
  set reach [spare_dbu $::spare_reach]
  set height $::spare_row_height
  set best {}
  dict for {y segments} $::spare_rows {
    set dy [expr {abs($y + $height / 2 - $y0)}]
    if {$dy > $reach} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}]]
    foreach segment $segments {
      lassign $segment left right orient site
      set start $left
      foreach interval [concat $taken [list [list $right $right]]] {
        lassign $interval taken_left taken_right
        set end [expr {min($taken_left, $right)}]

        # Fit the cell on the site grid inside the gap from start to end
        set low [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
        set high [expr {$left + (($end - $width - $left) / $site) * $site}]
        if {$end - $width >= $left && $high >= $low} {
          set want [expr {$left + round(double($x0 - $width / 2 - $left) / $site) * $site}]
          set x [expr {min(max($want, $low), $high)}]
          set cost [expr {abs($x + $width / 2 - $x0) + $dy}]
          set key [list $cost $y $x]
          if {$cost <= $reach && ($best eq "" || [spare_before $key [lindex $best 0]])} {
            set best [list $key $orient]
          }
        }
        set start [expr {max($start, $taken_right)}]
      }
    }
  }
  return $best
}

# Create, tie and place each cluster
proc spare_cell {name master_name x0 y0} {
  set master [$::spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name in the libraries"
  }
  if {[$::spare_block findInst $name] ne "NULL"} {
    error "spares: instance $name already exists"
  }
  set spot [spare_free_spot [$master getWidth] $x0 $y0]
  if {$spot eq ""} {
    error [format "spares: no free row site for %s within %.1f um of (%.2f, %.2f)" \
      $name $::spare_reach [spare_um $x0] [spare_um $y0]]
  }
  lassign $spot key orient
  lassign $key cost y x
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_take $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  return $inst
}

set spare_cells 0
set tie_cells 0
set tie_nets {}
set farthest 0.0
foreach point $points {
  lassign $point region index x0 y0

  # Snap the grid point to the site grid, so a cluster keeps its shape when its region moves
  set x0 [expr {$::spare_row_left + round(($x0 - $::spare_row_left) / double($::spare_site_width)) * $::spare_site_width}]
  set y0 [expr {round($y0)}]
  set prefix spare_${region}_$index
  set cluster {}
  foreach {slot master} $::spare_mix {
    dict set cluster $slot [spare_cell ${prefix}_$slot $master $x0 $y0]
    incr spare_cells
  }

  # Tie every input and check the tie fanout
  set tie_index 0
  foreach {tie loads} $::spare_ties {
    set kind [lindex [split $tie _] 0]
    lassign [dict get $::spare_tie_masters $kind] tie_master tie_pin
    set tie_inst [spare_cell ${prefix}_$tie $tie_master $x0 $y0]
    set net [odb::dbNet_create $::spare_block ${prefix}_tie_$tie_index]
    [$tie_inst findITerm $tie_pin] connect $net
    set fanout 0
    foreach {slot pins} $loads {
      foreach pin $pins {
        [[dict get $cluster $slot] findITerm $pin] connect $net
        incr fanout
      }
    }
    if {$fanout > $::spare_tie_fanout} {
      error "spares: $tie of $prefix drives $fanout inputs, above $::spare_tie_fanout"
    }
    dict set cluster $tie $tie_inst
    lappend tie_nets $net
    incr tie_index
    incr tie_cells
  }

  # Check that every input is tied
  dict for {slot inst} $cluster {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "spares: input [[$iterm getMTerm] getName] of [$inst getName] is not tied"
      }
    }
  }

  # Report the cluster's spread around its grid point
  set spread 0.0
  dict for {slot inst} $cluster {
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y0)}]
    set spread [expr {max($spread, [spare_um [expr {$dx + $dy}]])}]
  }
  set farthest [expr {max($farthest, $spread)}]
  puts [format "spares: %-16s at (%8.2f, %8.2f) um, cells within %5.1f um" $prefix [spare_um $x0] [spare_um $y0] $spread]
}

# Join the supplies, then keep the flow's repair steps off the spares
# dont_touch comes last, because a dont_touch instance refuses any new
# connection (ODB-0369). An ECO clears it on the cells and nets it rewires.
global_connect
foreach inst [$::spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Count the clusters by region
set counts [dict create]
foreach point $points {
  dict incr counts [lindex $point 0]
}
dict for {region count} $counts {
  puts "spares: $region $count clusters"
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, farthest cell %.1f um from its grid point" \
  [llength $points] $spare_cells $tie_cells $farthest]
