# Functional ECO on the routed design
#
# Applies the patch of scripts/eco_cones.py to a routed revision: new cells
# of the changed cones placed with every other cell held, new registers as
# scan flops on their clock's chain, new leaf buffers of the clock, reset and
# scan-enable trees, incremental routing, extraction and timing repair of the
# new cells. Inputs: ECO_PATCH, ECO_CHAINS (the revision's chain order),
# ECO_CHAINS_OUT, ECO_REPORT, ECO_REMOVED, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN
# and ECO_ROUNDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] decap.tcl]
source $::env(ECO_PATCH)

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::report [open $::env(ECO_REPORT) w]
set ::tree_fanout 8

proc note {text} {
  puts "eco_function: $text"
  puts $::report $text
  flush $::report
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_function: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_function: no pin $pin on $inst_name"
  }
  return $iterm
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco_function: the layout has no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record the starting cells
set start [dict create]
foreach inst [$::block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set ::touched [dict create]
set ::removed {}
note "start: [dict size $start] cells"

# Take out fill and decoupling cells
# The decoupling cells go back after placement wherever no new cell took
# their sites; the filler cells are placed again after routing.
set decaps {}
set fill_count 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(DECAP_PATTERN) $master]} {
    lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
note "taken out: [llength $decaps] decoupling and $fill_count filler cells"
global_route -start_incremental

# Make the new cells
set new_insts {}
foreach item $::eco_cells {
  lassign $item name master_name origin
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_function: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco_function: $name could not be made"
  }
  lappend new_insts $inst
}

# Move the changed endpoints to their new cones
foreach item $::eco_disconnect {
  lassign $item inst_name pin
  set iterm [find_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
foreach item $::eco_connect {
  lassign $item inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set net [net_named $net_name]
  if {[$iterm getNet] ne "NULL"} {
    error "eco_function: $inst_name/$pin is already connected"
  }
  $iterm connect $net
  touch $net
}

# Sweep the cells that lost their last load
foreach name $::eco_swept {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed [list $name swept]
  odb::dbInst_destroy $inst
}
note "cells made [llength $::eco_cells], endpoints moved [llength $::eco_disconnect], cells swept [llength $::eco_swept]"

# Place each new cell at the mean of its nets' reference points
# An input pin's point is its net's driver, an output pin's the middle of its
# loads, so that a net with many far loads does not pull a cell away from
# its driver. A register takes only its output's point, its clock gate and
# its unit's middle. Cells whose nets are all new take their places in later
# passes, and every pass moves each new cell to the mean of the last.
proc pin_point {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions $inst]} {
    return [dict get $positions $inst]
  }
  if {[$inst isPlaced]} {
    return [center $iterm]
  }
  return {}
}

proc place_at_neighbours {insts} {
  set positions [dict create]
  for {set pass 0} {$pass < 10} {incr pass} {
    set next [dict create]
    foreach inst $insts {
      set xs {}
      set ys {}
      set register [string match *dfrbp* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }

        # A register stands by what its output drives: a wire into it from
        # far off is one stage, the logic behind it the next
        if {$register && [$iterm isInputSignal]} {
          continue
        }
        set points {}
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
            continue
          }
          set point [pin_point $other $positions]
          if {$point ne {}} {
            lappend points $point
          }
        }
        if {[llength $points] == 0} {
          continue
        }
        set px 0
        set py 0
        foreach point $points {
          set px [expr {$px + [lindex $point 0]}]
          set py [expr {$py + [lindex $point 1]}]
        }
        lappend xs [expr {$px / [llength $points]}]
        lappend ys [expr {$py / [llength $points]}]
      }
      if {[dict exists $::attractors $inst]} {
        foreach point [dict get $::attractors $inst] {
          lassign $point ax ay
          lappend xs $ax $ax
          lappend ys $ay $ay
        }
      }
      if {[llength $xs]} {
        dict set next $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      } elseif {[dict exists $positions $inst]} {
        dict set next $inst [dict get $positions $inst]
      }
    }
    set positions $next
  }
  foreach inst $insts {
    if {![dict exists $positions $inst]} {
      error "eco_function: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $positions $inst]
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells alone: every starting cell is locked
proc legalize {start} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A new register is drawn to its clock gate and to the middle of its unit's
# registers, so that a unit's new logic stays together
set unit_points [dict create]
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0 || ![string match *dfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend unit_points [lindex [split $name .] 0] [$inst getLocation]
}
set unit_centres [dict create]
dict for {unit points} $unit_points {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  dict set unit_centres $unit [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set ::attractors [dict create]
foreach name $::eco_new_registers {
  set unit [lindex [split $name .] 0]
  if {[dict exists $unit_centres $unit]} {
    dict lappend ::attractors [find_inst $name] [dict get $unit_centres $unit]
  }
}
foreach item $::eco_sinks {
  lassign $item inst_name pin kind source
  if {$kind eq "clock" && [string match gate:* $source]} {
    set gate [find_inst [string range $source 5 end]]
    dict lappend ::attractors [find_inst $inst_name] [center [$gate findITerm GCLK]]
  }
}
place_at_neighbours $new_insts

# Spread the new cells by the placer, every starting cell held
# The mean of neighbours puts a unit's new cells on one spot, which the
# legalizer alone would scatter without regard to their nets.
proc place_new {start} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new $start
legalize $start

# Trees
# Each new sink hangs from a new leaf buffer with at most 8 loads, and each
# leaf buffer from the net of its tree that has a free load and lies
# nearest. On the clock trees only nets that drive the leaf buffers are
# taken, so a new leaf sits at the depth of the others.
proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc drives_leaf_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc drives_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The master that most leaf buffers of a tree use
proc leaf_master {nets fallback} {
  set counts [dict create]
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [$driver getName]]} {
      continue
    }
    dict incr counts [$driver getName]
  }
  set best $fallback
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# Split sinks into groups of at most 8 by halving along the longer side
proc split_groups {sinks} {
  if {[llength $sinks] <= $::tree_fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [center $sink] $axis] $sink]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $item 1]
  }
  foreach item [lrange $sorted $half end] {
    lappend second [lindex $item 1]
  }
  return [concat [split_groups $first] [split_groups $second]]
}

# Connect a pin to a net that is held from repair, as the reset tree's are
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
}

# The net with a free load whose driver lies nearest to a point
proc nearest_free {nets x y limit} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set distance 0
    } else {
      lassign [center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Clock arrival at a pin, in ns, on the placement's wire estimate
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc pin_arrival_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival $iterm]
    }
  }
  return ""
}

# Mean clock arrival at the registers of the clock that drives a net
# The tree was built to one arrival across the clock's registers, gated or
# not, and new registers talk to registers behind other gates, so every new
# leaf aims at the clock's mean.
proc domain_arrival {net} {
  set port [net_clock_port $net]
  if {$port eq ""} {
    return ""
  }
  if {![info exists ::domain_means]} {
    set sums [dict create]
    foreach inst [$::block getInsts] {
      if {![string match *dfrbp* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] eq "NULL"} {
        continue
      }
      set value [pin_arrival $clock_pin]
      set name [net_clock_port [$clock_pin getNet]]
      if {$value eq "" || $name eq ""} {
        continue
      }
      dict lappend sums $name $value
    }
    set ::domain_means [dict create]
    dict for {name values} $sums {
      dict set ::domain_means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      note [format "clock %s: mean arrival %.3f ns at %d registers, placement estimate" $name \
        [dict get $::domain_means $name] [llength $values]]
    }
  }
  return [expr {[dict exists $::domain_means $port] ? [dict get $::domain_means $port] : ""}]
}

# The clock port that a clock net comes from, through buffers and gates
proc net_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match *slgcp* $master] || [string match *lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The net with a free load that brings a new leaf's sinks nearest an arrival:
# its driver's arrival, the leaf buffer's delay and the wire to the group
set ::leaf_stage_ns 0.2
set ::gate_stage_ns 0.45
set ::wire_ns_per_dbu 0.0000005

# A far net is taken only for a better arrival: each millimetre of clock wire
# weighs as 1 ns of arrival missed
set ::distance_ns_per_dbu 0.000001
proc timed_free {nets x y limit aim} {
  set best ""
  set best_cost 0
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set arrival [pin_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set cost [expr {abs($arrival + $::leaf_stage_ns + $distance * $::wire_ns_per_dbu - $aim) + $distance * $::distance_ns_per_dbu}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set ::buffer_count 0
set ::clock_leaves {}
proc hang {kind root sinks {limit 8} {master_name ""}} {
  set nets [tree_nets $root]
  if {$master_name eq ""} {
    set master_name [leaf_master $nets sg13g2_buf_4]
  }
  set master [$::db findMaster $master_name]
  # On a clock tree only the nets at the leaves' depth are taken: those that
  # drive leaf buffers and, one level later, those that drive registers. A
  # net nearer the root carries much of the tree, and a new wire on it would
  # move the arrival at every register below.
  set target [expr {$kind eq "clock" ? [domain_arrival $root] : ""}]
  set leaf_parents {}
  if {$kind eq "clock" && [llength $nets] > 1} {
    set leaf_nets {}
    foreach net $nets {
      if {[drives_leaf_buffer $net]} {
        lappend leaf_parents $net
      } elseif {[drives_sink $net]} {
        lappend leaf_nets $net
      }
    }
    set nets [concat $leaf_parents $leaf_nets]
  }
  set made {}
  foreach group [split_groups $sinks] {
    set xs {}
    set ys {}
    foreach sink $group {
      lassign [center $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

    # Take the nearest net with a free load; on a clock tree the net whose
    # clock arrival, with the new leaf buffer and its wire, comes nearest the
    # mean arrival at the tree's registers
    lassign [nearest_free $nets $x $y $limit] best best_distance
    if {$kind eq "clock" && $target ne ""} {
      set aim $target
      if {[string match *slgcp* [[[lindex $group 0] getInst] getMaster]]} {
        set aim [expr {$target - $::gate_stage_ns}]
      }
      lassign [timed_free $nets $x $y $limit $aim] timed timed_distance
      if {$timed ne ""} {
        set best $timed
        set best_distance $timed_distance
      }
    } elseif {[llength $leaf_parents]} {
      lassign [nearest_free $leaf_parents $x $y $limit] leaf_best leaf_distance
      if {$leaf_best ne "" && $leaf_distance <= 1.5 * $best_distance + 30000} {
        set best $leaf_best
        set best_distance $leaf_distance
      }
    }
    if {$best eq ""} {
      error "eco_function: no net of the $kind tree from [$root getName] has a free load"
    }
    incr ::buffer_count
    set name "eco_${kind}_buffer_$::buffer_count"
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block "eco_${kind}_net_$::buffer_count"]
    if {$kind eq "clock"} {
      $output setSigType CLOCK
    }
    connect_held [$buffer findITerm A] $best
    [$buffer findITerm X] connect $output
    foreach sink $group {
      $sink connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $best
    touch $output
    lappend made $buffer
    if {$kind eq "clock" && $target ne ""} {
      lappend ::clock_leaves [list $buffer $nets $limit $aim $target]
    }
    set arrival [expr {$kind eq "clock" && $target ne "" ? [format ", aim %.3f ns, parent at %s ns" $aim [pin_arrival_of $best]] : ""}]
    note "$kind leaf $name: [llength $group] loads, from [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um$arrival)"
  }
  return $made
}

# The scan-enable tree's nets near the new registers are full, so its new
# leaf buffers hang from new buffers of their own, at most 8 each, and only
# those reach the tree. Scan enable is timed at the shift clock, so the
# leaves are the smallest buffer.
proc hang_scan_enable {root sinks} {
  set leaves [hang scan_enable_leaf [odb::dbNet_create $::block eco_scan_enable_root] $sinks 1000000 sg13g2_buf_1]
  set inputs {}
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    lappend inputs $input
  }
  odb::dbNet_destroy [$::block findNet eco_scan_enable_root]
  return [concat $leaves [hang scan_en $root $inputs]]
}

# Sinks by tree and source
# Clock arrivals for the hook-up are read on the placement's wire estimate.
estimate_parasitics -placement
# New clock gates take leaves of their own, apart from new registers of the
# same clock: a gate's registers come a gate and a leaf later, so the two
# aim at different arrivals.
set groups [dict create]
foreach item $::eco_sinks {
  lassign $item inst_name pin kind source
  set gate [expr {[string match *slgcp* [[[find_inst $inst_name] getMaster] getName]]}]
  dict lappend groups [list $kind $source $gate] [find_iterm $inst_name $pin]
}
set tree_buffers {}
dict for {key sinks} $groups {
  lassign $key kind source
  lassign [split $source :] type name
  switch -- $type {
    port {
      set root [$::block findNet $name]
      if {$root eq "NULL"} {
        set root [[$::block findBTerm $name] getNet]
      }
    }
    gate { set root [[find_iterm $name GCLK] getNet] }
    register { set root [[find_iterm $name Q] getNet] }
    net { set root [net_named $name] }
    default {
      if {$source eq "scan_en"} {
        set root [[$::block findBTerm scan_en] getNet]
      } else {
        error "eco_function: unknown source $source"
      }
    }
  }
  if {$kind eq "scan_en"} {
    set tree_buffers [concat $tree_buffers [hang_scan_enable $root $sinks]]
  } else {
    set tree_buffers [concat $tree_buffers [hang $kind $root $sinks]]
  }
}
foreach buffer $tree_buffers {
  if {[string match eco_reset_* [$buffer getName]]} {
    set_dont_touch [$buffer getName]
    set_dont_touch [[[$buffer findITerm X] getNet] getName]
  }
}

# Scan chains
# New pclk registers join chain 7 and new clk registers the clk chains, each
# chain's in order of distance from its last register; the last new register
# then feeds the chain's scan-out gate.
proc read_chains {path} {
  set chains [dict create]
  set handle [open $path]
  set chain ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock count]} {
      set chain $number
      dict set chains $chain clock $clock
      dict set chains $chain flops {}
    } elseif {[string trim $line] ne ""} {
      dict with chains $chain {
        lappend flops [string trim $line]
      }
    }
  }
  close $handle
  return $chains
}

set chains [read_chains $::env(ECO_CHAINS)]
set pclk_chain ""
dict for {number chain} $chains {
  if {[dict get $chain clock] eq "pclk"} {
    set pclk_chain $number
  }
}

# The chain of each new register follows the clock port its tree comes from
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "eco_function: clock of [[$iterm getInst] getName] has no port"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set net [[$driver findITerm CLK] getNet]
    }
  }
}

proc safe_end {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {[string match *dfrbp* $master]} {
      return [expr {[clock_port [$driver findITerm CLK]] eq [clock_port [$inst findITerm CLK]]}]
    }
    return 1
  }
  return 0
}

set appended [dict create]
set core_registers {}
foreach name $::eco_new_registers {
  set inst [find_inst $name]
  if {[clock_port [$inst findITerm CLK]] eq "pclk"} {
    dict lappend appended $pclk_chain $inst
  } else {
    lappend core_registers $inst
  }
}

# The clk chains share the new registers so that they stay even: each chain
# below the mean length that the new registers give takes its share, the
# registers nearest its last register first
set core_chains {}
set core_total [llength $core_registers]
dict for {number chain} $chains {
  if {[dict get $chain clock] eq "clk"} {
    lappend core_chains [list $number [llength [dict get $chain flops]]]
    incr core_total [llength [dict get $chain flops]]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]
set even [expr {int(ceil(double($core_total) / [llength $core_chains]))}]
foreach item $core_chains {
  lassign $item number length
  set share [expr {min($even - $length, [llength $core_registers])}]
  if {$share <= 0} {
    continue
  }
  lassign [center [[find_inst [lindex [dict get $chains $number flops] end]] findITerm Q]] px py
  set keyed {}
  foreach inst $core_registers {
    lassign [center [$inst findITerm Q]] x y
    lappend keyed [list [expr {abs($x - $px) + abs($y - $py)}] $inst]
  }
  set taken {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$share - 1}]] {
    lappend taken [lindex $item 1]
  }
  dict set appended $number $taken
  set rest {}
  foreach inst $core_registers {
    if {[lsearch -exact $taken $inst] < 0} {
      lappend rest $inst
    }
  }
  set core_registers $rest
}
if {[llength $core_registers]} {
  error "eco_function: [llength $core_registers] new clk registers found no chain"
}
dict for {chain insts} $appended {
  set flops [dict get $chains $chain flops]
  set tail [find_inst [lindex $flops end]]
  set previous $tail
  set order {}
  set left $insts
  while {[llength $left]} {
    lassign [center [$previous findITerm Q]] px py
    set best ""
    set best_distance 0
    foreach inst $left {
      lassign [center [$inst findITerm Q]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set previous $best
    set left [lsearch -all -inline -not -exact $left $best]
  }

  # End the chain on a register whose data come from its own clock's logic,
  # never from a port, a tie or a register of the other clock
  set safe {}
  foreach inst $order {
    if {[safe_end $inst]} {
      lappend safe $inst
    }
  }
  if {[llength $safe] == 0} {
    error "eco_function: no new register of chain $chain can end it"
  }
  set last [lindex $safe end]
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  set previous $tail
  foreach inst $order {
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
    touch [[$previous findITerm Q] getNet]
    set previous $inst
  }

  # Feed the scan-out gate from the new end of the chain
  set gate_pin [find_iterm "scan_out_gate_$chain" A]
  set old_net [$gate_pin getNet]
  $gate_pin disconnect
  $gate_pin connect [[$previous findITerm Q] getNet]
  touch $old_net
  touch [[$previous findITerm Q] getNet]

  # A buffer that only fed the scan-out gate has no load left
  while {[load_count $old_net] == 0} {
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    lappend ::removed [list [$driver getName] "scan-out buffer"]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    touch $next
    set old_net $next
  }
  foreach inst $order {
    dict with chains $chain {
      lappend flops [$inst getName]
    }
  }
  note "chain $chain: [llength $order] registers added after [$tail getName]"
}

# Write the chains as the revision's own file does
set handle [open $::env(ECO_CHAINS_OUT) w]
dict for {number chain} $chains {
  puts $handle "chain $number [dict get $chain clock] [llength [dict get $chain flops]]"
  foreach flop [dict get $chain flops] {
    puts $handle "  $flop"
  }
}
close $handle

# Scan enable of every new register and clock gate
foreach inst $new_insts {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    error "eco_function: [$inst getName] has no scan enable"
  }
}

# Legalize the tree buffers, then correct the clock hook-up once
# The arrival at each new leaf's registers, and at the registers behind each
# new clock gate, is measured on the placement's wire estimate; a leaf that
# misses the tree's mean arrival by more than 0.1 ns is hung again from the
# net that makes up the miss.
legalize $start

proc leaf_registers {buffer} {
  set found {}
  set nets [list [[$buffer findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dfrbp* $master]} {
        lappend found $iterm
      } elseif {[string match *slgcp* $master] || [string match sg13g2_buf_* $master]} {
        set output [expr {[string match *slgcp* $master] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc correct_leaves {} {
  estimate_parasitics -placement
  set moved 0
  foreach leaf $::clock_leaves {
    lassign $leaf buffer nets limit aim target
    set target [domain_arrival [lindex $nets 0]]
    if {$target eq ""} {
      continue
    }
    set registers [leaf_registers $buffer]
    set sum 0.0
    set count 0
    foreach iterm $registers {
      set value [pin_arrival $iterm]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set miss [expr {$sum / $count - $target}]
    if {abs($miss) <= 0.1} {
      continue
    }
    set input [$buffer findITerm A]
    set old_parent [$input getNet]
    $input disconnect
    lassign [$buffer getLocation] x y
    lassign [timed_free $nets $x $y $limit [expr {$aim - $miss}]] parent distance
    if {$parent eq ""} {
      set parent $old_parent
    }
    connect_held $input $parent
    touch $parent
    touch $old_parent
    incr moved
    note [format "clock leaf %s missed the mean arrival by %.3f ns: now from %s" [$buffer getName] $miss [$parent getName]]
  }
  return $moved
}
for {set pass 0} {$pass < 3} {incr pass} {
  if {[correct_leaves] == 0} {
    break
  }
}
set restored [restore_decaps $::block $decaps]
set lost [expr {[llength $decaps] - $restored}]
foreach decap $decaps {
  if {[$::block findInst [lindex $decap 0]] eq "NULL"} {
    lappend ::removed [list [lindex $decap 0] "decoupling cell in the sites of a new cell"]
  }
}
note "decoupling cells: $restored put back, $lost in the sites of new cells"
global_connect
check_placement -verbose

# Nets left with no pin
foreach net [$::block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# Route the changed nets
proc route_touched {} {
  set count 0
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  note "nets to route: $count"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_function_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_function_drc.rpt -verbose 1
  }
  check_antennas
}
route_touched
set ::rerouted [dict keys $::touched]

# Fill, join the new cells to the supplies and write the routed patch
# Extraction drops the router's patches from the session, so the database is
# written ahead of it and written again only after a repair and its routing.
proc finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set handle [open $::env(ECO_REMOVED) w]
  foreach item $::removed {
    puts $handle [join $item \t]
  }
  close $handle
}
finish

# Timing of the patched layout on extracted wires, and repair
# Each round extracts the routed layout as sign-off does, and repairs with
# every starting cell held (dont-touch), so that only the new cells are sized
# and buffered; the repaired cells are legalized, the decoupling cells put
# back where their sites stayed free, and the changed nets routed again.
proc measure {label} {
  extract_for_signoff $::env(RESULTS_DIR)/6_0_function
  source $::env(CLOCK_TREE_SDC)
  set_propagated_clock [all_clocks]
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  note [format "%s: setup slack %.3f ns, hold slack %.3f ns" $label $setup_slack $hold_slack]
  set stem $::env(REPORTS_DIR)/6_eco_function_$label
  report_checks -path_delay max -group_path_count 10 -format end > ${stem}_setup.rpt
  report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew cap fanout} >> ${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > ${stem}_hold.rpt
  return [list $setup_slack $hold_slack]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_args [expr {[info exists ::env(ECO_FUNCTION_SETUP_ARGS)] ? $::env(ECO_FUNCTION_SETUP_ARGS) : {-skip_pin_swap}}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
set rounds $::env(ECO_ROUNDS)
lassign [measure routed] setup_slack hold_slack
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1 && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    break
  }
  set decaps {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::env(DECAP_PATTERN) $master]} {
      lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch $held
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  repair_design
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
  }
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_args
  unset_dont_touch $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  legalize $start
  set added [expr {[llength [$::block getInsts]] - [dict size $before]}]
  set restored [restore_decaps $::block $decaps]
  foreach decap $decaps {
    if {[$::block findInst [lindex $decap 0]] eq "NULL"} {
      lappend ::removed [list [lindex $decap 0] "decoupling cell in the sites of a repair buffer"]
    }
  }
  note "repair round $round: $added cells added, [llength $decaps] decoupling cells taken out, $restored put back"
  set ::touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  route_touched
  set ::rerouted [lsort -unique [concat $::rerouted [dict keys $::touched]]]
  finish
  lassign [measure "round_$round"] setup_slack hold_slack
}
note "removed [llength $::removed] starting cells; nets routed again [llength $::rerouted]"
close $::report
