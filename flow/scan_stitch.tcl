# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set column_width 60.0

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
      set input [$cell findITerm A]
    } elseif {[regexp {lgcp} $master]} {
      set input [$cell findITerm CLK]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A flop fed straight from a port, a constant or another clock's flop may be a synchronizer's first stage
proc may_start_synchronizer {flop clocks} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[dict exists $clocks $driver] && [dict get $clocks $driver] ne [dict get $clocks $flop]} {
      return 1
    }
  }
  return 0
}

# Order flops in columns, up the first and down the next, so a chain starts and ends in the south
proc snake {flops column_width} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(1, int(($right - $left) / $column_width / 2.0)) * 2}]
  set width [expr {($right - $left) / $columns + 1e-3}]
  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $flop $column $height $x]
  }
  set ordered [lsort -real -index 3 $keyed]
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap entry $ordered {lindex $entry 0}]
}

proc connect_or_create {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Sort every scan flop by its clock port
# Spare flops stay off the chains: their inputs are tied and they are kept
# for a later ECO.
set clocks [dict create]
set domains [dict create clk {} pclk {}]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not clk or pclk"
  }
  dict set clocks $inst $root
  dict lappend domains $root $inst
}
puts "scan_stitch: [dict size $clocks] scan flops, $spare_flops spare flops left out"

# Read the chains of an earlier build, flop for flop, in their order
# A revision with a frozen netlist keeps the base's chains: every scan flop
# must appear once, on its own clock, and no chain may end on a flop that may
# start a synchronizer.
proc read_chain_order {path clocks} {
  set block [ord::get_db_block]
  set chains {}
  set seen [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
      if {$index != [llength $chains]} {
        error "scan_stitch: $path lists chain $index out of order"
      }
      lappend chains [list $clock $count {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      if {[llength $chains] == 0} {
        error "scan_stitch: $path lists a flop before its chain"
      }
      set flop [$block findInst $name]
      if {$flop eq "NULL" || ![dict exists $clocks $flop]} {
        error "scan_stitch: $name of $path is not a scan flop of this netlist"
      }
      if {[dict exists $seen $name]} {
        error "scan_stitch: $name appears twice in $path"
      }
      dict set seen $name 1
      set last [lindex $chains end]
      if {[dict get $clocks $flop] ne [lindex $last 0]} {
        error "scan_stitch: $name is clocked from [dict get $clocks $flop], not [lindex $last 0]"
      }
      lset chains end 2 [concat [lindex $last 2] [list $flop]]
    } elseif {[string trim $line] ne ""} {
      error "scan_stitch: cannot read '$line' in $path"
    }
  }
  close $file
  if {[dict size $seen] != [dict size $clocks]} {
    error "scan_stitch: $path lists [dict size $seen] flops, the netlist has [dict size $clocks]"
  }
  set ordered {}
  foreach chain $chains {
    lassign $chain clock count flops
    if {[llength $flops] != $count} {
      error "scan_stitch: a chain of $path holds [llength $flops] flops, its header says $count"
    }
    if {[may_start_synchronizer [lindex $flops end] $clocks]} {
      error "scan_stitch: a chain of $path ends on [[lindex $flops end] getName], which may start a synchronizer"
    }
    lappend ordered $flops
  }
  return $ordered
}

if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
  set ordered [read_chain_order $::env(SCAN_CHAIN_ORDER) $clocks]
  puts "scan_stitch: chains in the order of $::env(SCAN_CHAIN_ORDER)"
} else {
  # Cut the core flops into seven chains of equal length, west to east
  set core_flops [dict get $domains clk]
  set by_x {}
  foreach flop $core_flops {
    lappend by_x [list $flop [lindex [$flop getLocation] 0]]
  }
  set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last] $column_width]
  }
  lappend chains [snake [dict get $domains pclk] $column_width]

  # Keep synchronizer first stages away from the chain ends
  set ordered {}
  foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [may_start_synchronizer [lindex $chain $end] $clocks]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan_stitch: a chain has no flop that may end it"
    }
    set tail [lindex $chain $end]
    lappend ordered [concat [lreplace $chain $end $end] [list $tail]]
  }
}

# Stitch scan_in[n] through the chain to scan_out[n]
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
  error "scan_stitch: port scan_mode is missing or unconnected"
}
set mode_net [$mode_port getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $ordered {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is not a port"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [connect_or_create [$flop findITerm Q] "scan_chain${chain}_$index"]
    incr index
  }

  # Free the output port from its tie cell
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  # Hold scan_out low outside test mode, as the interface requires
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $out_port connect $gated
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  set clock [dict get $clocks [lindex $flops 0]]
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
  puts $report "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  incr chain
}
close $report

# Join the new gates to the supplies
global_connect
