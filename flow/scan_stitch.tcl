# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set column_width 60.0

# Chain order weights
# On the base's global placement these give a fifth of the snake order's hops
# between clock gates, with 10% less chain wire.
set band_height 240.0
set gate_penalty 25.0
set unrelated_penalty 100.0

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

# List the clock gates above a clock net, the nearest first
proc clock_gates {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {lgcp} $master]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Order a chain by location, keeping flops of one clock gate together
# Hold repair buffers a scan hop whose two flops sit under different clock
# gates: their tree paths part near the root, so the tree's skew and the late
# derate of the capture clock are not given back by pessimism removal. The
# chain walks snake columns, up the even ones and down the odd ones, each cut
# into bands, and in a band goes to the nearest flop. A flop on another clock
# net counts gate_penalty um farther when the two share a clock gate higher
# up, and unrelated_penalty um farther when they share none.
proc order_by_clock {flops column_width band_height gate_penalty unrelated_penalty} {
  # Place every flop in a column and a band
  set points [dict create]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set net [[$flop findITerm CLK] getNet]
    set gates [clock_gates $net]
    dict set points $flop [list $x $y [$net getName] $gates]
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, int(($right - $left) / $column_width / 2.0)) * 2}]
  set width [expr {($right - $left) / $columns + 1e-3}]
  set bands [expr {max(1, int(round(($top - $bottom) / $band_height)))}]
  set height [expr {($top - $bottom) / $bands + 1e-3}]
  set cells [dict create]
  foreach flop $flops {
    lassign [dict get $points $flop] x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set band [expr {min($bands - 1, int(($y - $bottom) / $height))}]
    dict lappend cells "$column $band" $flop
  }

  # Walk the bands up the even columns and down the odd ones
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set step 0} {$step < $bands} {incr step} {
      set band [expr {$column % 2 == 0 ? $step : $bands - 1 - $step}]
      if {![dict exists $cells "$column $band"]} {
        continue
      }
      set rest [dict get $cells "$column $band"]

      # Start the chain at the band's southmost flop
      if {[llength $ordered] == 0} {
        set keyed [lmap flop $rest {list $flop {*}[lrange [dict get $points $flop] 0 1]}]
        set first [lindex [lsort -real -index 1 [lsort -real -index 2 $keyed]] 0 0]
        lappend ordered $first
        set rest [lsearch -all -inline -not -exact $rest $first]
      }

      # Take the nearest flop, counting a change of clock gate as distance
      while {[llength $rest] > 0} {
        lassign [dict get $points [lindex $ordered end]] x y net gates
        set best_cost Inf
        set best_index -1
        set index 0
        foreach flop $rest {
          lassign [dict get $points $flop] next_x next_y next_net next_gates
          set cost [expr {abs($next_x - $x) + abs($next_y - $y)}]
          if {$next_net ne $net} {
            set shared 0
            foreach gate $next_gates {
              if {$gate in $gates} {
                set shared 1
                break
              }
            }
            set cost [expr {$cost + ($shared ? $gate_penalty : $unrelated_penalty)}]
          }
          if {$cost < $best_cost} {
            set best_cost $cost
            set best_index $index
          }
          incr index
        }
        lappend ordered [lindex $rest $best_index]
        set rest [lreplace $rest $best_index $best_index]
      }
    }
  }
  return $ordered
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
    lappend chains [order_by_clock [lrange $by_x $first $last] $column_width $band_height $gate_penalty $unrelated_penalty]
  }
  lappend chains [order_by_clock [dict get $domains pclk] $column_width $band_height $gate_penalty $unrelated_penalty]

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
