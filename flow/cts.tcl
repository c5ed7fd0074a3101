# Clock tree finishing

# Lead of the SRAM clock pins over the mean register arrival, slow corner, ns
# The SRAM inputs need about 1.0 ns of hold at the slow corner against about
# 0.34 ns of register clock-to-output, so the macros are clocked early. The
# plan allows a lead of 0.6 to 1.5 ns (doc/plan.rst, Clocks and timing
# budgets); routed wires moved leads by up to 0.07 ns from the tree's
# estimate in release 1.0, so each pin aims at 1.0 ns and takes a tap whose
# lead lies 0.15 ns inside that window.
# Where no tap of a pin's branch lies in that window, the pin takes the tap
# nearest the aim within 0.1 ns of the plan's window.
set sram_lead_aim 1.0
set sram_lead_windows {{0.75 1.35} {0.7 1.4}}
set sram_lead_high 1.4
set sram_buffer_cell sg13g2_buf_8

# Clock arrival procedures
source [file join [file dirname [info script]] clock_lead.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]

# Loads on a net: its inputs, the driver left out
set sram_tap_fanout 8
proc tap_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Nets of the tree outside a branch that can take one more load
proc tree_nets_with_room {block branch fanout} {
  set nets {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || $net in $branch || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[tap_loads $net] < $fanout} {
      lappend nets $net
    }
  }
  return $nets
}

# Read the constraints against the built tree
# Port delays follow the mean register arrival once the tree stands.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on an early net of the tree
# Each pin, or each pair of pins that face each other across a channel
# (within sram_pair_distance), gets a buffer of its own. Its input then tries
# the nets from the first pin's leaf towards the root, while the lead stays
# under the window's top, and stays on the net whose lead lies nearest the aim
# within the window for every pin of the group. In release 1.4's layouts
# only a few nets near the tree's root gave a lead in the window; with one
# buffer for each of the 13 pins those nets ran out of room under the fanout
# limit in the narrowed revision, so the line-buffer macros that face each
# other across a channel share a buffer (runs/speed_grade.rst).
proc sram_lead {mean pin_name} {
  estimate_parasitics -placement
  set arrival [clock_arrival $pin_name slow]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$mean - $arrival}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pair pins nearest first, each at most once
set sram_pair_distance 100.0
set sram_pins [sram_clock_pins $block]
set pairs {}
for {set i 0} {$i < [llength $sram_pins]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $sram_pins]} {incr j} {
    lassign [iterm_centre [lindex $sram_pins $i]] xi yi
    lassign [iterm_centre [lindex $sram_pins $j]] xj yj
    set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
    if {$distance <= $sram_pair_distance} {
      lappend pairs [list $distance $i $j]
    }
  }
}
set grouped {}
set sram_groups {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance i j
  if {$i in $grouped || $j in $grouped} {
    continue
  }
  lappend grouped $i $j
  lappend sram_groups [list [lindex $sram_pins $i] [lindex $sram_pins $j]]
}
for {set i 0} {$i < [llength $sram_pins]} {incr i} {
  if {$i ni $grouped} {
    lappend sram_groups [list [lindex $sram_pins $i]]
  }
}

# Leads of a group's pins on the net that its buffer's input stands on
proc group_leads {mean names} {
  set leads {}
  foreach name $names {
    set lead [sram_lead $mean $name]
    if {$lead eq ""} {
      return ""
    }
    lappend leads $lead
  }
  return $leads
}

set mean [register_mean slow]
set index 0
set sram_taps {}
foreach group $sram_groups {
  set iterm [lindex $group 0]
  set names [lmap member $group {iterm_name $member}]
  set pin_name [join $names " and "]
  set taps {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend taps $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set xs [lmap member $group {lindex [iterm_centre $member] 0}]
  set ys [lmap member $group {lindex [iterm_centre $member] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # The group's pins hang on the first pin's net before they get their buffer
  foreach member [lrange $group 1 end] {
    if {[$member getNet] ne [$iterm getNet]} {
      set first_net [$iterm getNet]
      $member disconnect
      $member connect $first_net
    }
  }
  insert_buffer -buffer_cell $sram_buffer_cell -load_pins [get_pins $names] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index -location [list $x $y]
  set buffer_input [[[net_driver [$iterm getNet]] getInst] findITerm A]

  # Try the taps
  set tried {}
  foreach tap $taps {
    $buffer_input disconnect
    $buffer_input connect $tap
    set leads [group_leads $mean $names]
    if {$leads eq ""} {
      # An inverting stage of the tree drives the net: its phase is wrong
      puts "cts: $pin_name has no rising clock arrival on [$tap getName]"
      continue
    }
    lappend tried [list $tap $leads]
    if {[tcl::mathfunc::max {*}$leads] > $sram_lead_high} {
      break
    }
  }
  # A tap keeps the kit's fanout limit: a net that already drives that many
  # loads takes no further SRAM buffer. Without this, eleven of the narrowed
  # revision's thirteen SRAM buffers of release 1.4 took one net, which then
  # drove 17 loads.
  $buffer_input disconnect
  set chosen ""
  foreach window $sram_lead_windows {
    lassign $window low high
    set best ""
    foreach try $tried {
      lassign $try tap leads
      if {[tcl::mathfunc::min {*}$leads] < $low || [tcl::mathfunc::max {*}$leads] > $high} {
        continue
      }
      if {[tap_loads $tap] >= $sram_tap_fanout} {
        continue
      }
      set distance [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $sram_lead_aim)}}]]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $tap
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  # Try the other nets of the tree when the branch's nets in the window are full
  # The narrowed revision of the frame-queue RTL filled both nets of the first
  # line-buffer pair's branch that lay in the window with two other pairs.
  if {$chosen eq ""} {
    set others {}
    foreach net [tree_nets_with_room $block $taps $sram_tap_fanout] {
      $buffer_input connect $net
      set leads [group_leads $mean $names]
      $buffer_input disconnect
      if {$leads ne ""} {
        lappend others [list $net $leads]
      }
    }
    foreach window $sram_lead_windows {
      lassign $window low high
      set best ""
      foreach try $others {
        lassign $try tap leads
        if {[tcl::mathfunc::min {*}$leads] < $low || [tcl::mathfunc::max {*}$leads] > $high} {
          continue
        }
        set distance [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $sram_lead_aim)}}]]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $tap
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen ne ""} {
      puts "cts: $pin_name takes [$chosen getName] outside its branch, whose nets in the window are full"
      lappend taps $chosen
    }
  }
  if {$chosen eq ""} {
    error "cts: no tap with room gives $pin_name a lead within $low to $high ns: [lmap try $tried {format {%s %s %d} [[lindex $try 0] getName] [lindex $try 1] [tap_loads [lindex $try 0]]}]"
  }
  $buffer_input connect $chosen
  puts [format "cts: %s now on %s, lead %s ns" $pin_name [$chosen getName] \
    [join [lmap lead [group_leads $mean $names] {format %.3f $lead}] " and "]]
  lappend sram_taps [list $names $buffer_input $taps]
  incr index
}

# Put a buffer at each scan port
# The chains are stitched after the ports get their buffers, so each scan_in
# meets its first flop directly and each scan_out gate stands at its chain's
# last flop, far from the pin. The gate moves to its pin, and the buffers are
# kept out of later repairs.
set port_buffer_cell sg13g2_buf_4
set scan_index 0
foreach port_name [lsort [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]] {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set gate [[net_driver $net] getInst]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name scan_port_buffer_$scan_index -net_name scan_port_$scan_index -location [list $x $y]]
  set_dont_touch $buffer
  incr scan_index
}

# Legalize the new buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Move an SRAM buffer whose lead left the window during repair
# A buffer hung on the clock port's net adds its wire to every register's
# clock: the column's REC, on that net across the die, slowed the registers
# during repair and its lead grew from 1.17 to 1.93 ns. Such a group tries
# its taps below the port's net again against the new mean register
# arrival, round by round, since each move shifts the mean.
set moved 0
for {set round 0} {$round < 4} {incr round} {
  set mean [register_mean slow]
  set moved_now 0
  foreach group $sram_taps {
    lassign $group names buffer_input taps
    set leads [group_leads $mean $names]
    if {[tcl::mathfunc::min {*}$leads] >= 0.7 && [tcl::mathfunc::max {*}$leads] <= 1.4} {
      continue
    }
    set best ""
    foreach tap $taps {
      if {[llength [$tap getBTerms]] > 0} {
        continue
      }
      $buffer_input disconnect
      $buffer_input connect $tap
      set leads [group_leads $mean $names]
      if {$leads eq "" || [tap_loads $tap] > $sram_tap_fanout} {
        continue
      }
      set distance [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $sram_lead_aim)}}]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tap branch]
      }
    }
    if {$best eq ""} {
      error "cts: no tap below the clock port for [join $names { and }]"
    }

    # Try the other nets of the tree when no net of the branch is in the window
    # In the narrowed revision of the frame-queue RTL, ACC2 left the port's net
    # for the best net of its branch at 0.64 ns.
    $buffer_input disconnect
    $buffer_input connect [lindex $best 1]
    set leads [group_leads $mean $names]
    $buffer_input disconnect
    if {[tcl::mathfunc::min {*}$leads] < 0.7 || [tcl::mathfunc::max {*}$leads] > 1.4} {
      foreach net [tree_nets_with_room $block $taps $sram_tap_fanout] {
        $buffer_input connect $net
        set leads [group_leads $mean $names]
        $buffer_input disconnect
        if {$leads eq "" || [tcl::mathfunc::min {*}$leads] < 0.7 || [tcl::mathfunc::max {*}$leads] > 1.4} {
          continue
        }
        set distance [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $sram_lead_aim)}}]]
        if {$distance < [lindex $best 0] || [lindex $best 2] eq "branch"} {
          set best [list $distance $net other]
        }
      }
    }
    $buffer_input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "cts: %s moved to %s after repair, round %d, lead %s ns" [join $names " and "] \
      [[lindex $best 1] getName] $round [join [lmap lead [group_leads $mean $names] {format %.3f $lead}] " and "]]
    incr moved_now
  }
  if {$moved_now == 0} {
    break
  }
  incr moved
}
if {$moved} {
  set mean [register_mean slow]
  foreach group $sram_taps {
    set leads [group_leads $mean [lindex $group 0]]
    if {[tcl::mathfunc::min {*}$leads] < 0.7 || [tcl::mathfunc::max {*}$leads] > 1.4} {
      error "cts: [join [lindex $group 0] { and }] keeps a lead of $leads ns after the moves"
    }
  }
}

# Report
report_sram_lead $block $::env(REPORTS_DIR)/4_sram_clock_lead.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
