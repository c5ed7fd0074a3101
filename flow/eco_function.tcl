# Functional ECO on the routed design
#
# Applies the patch of scripts/eco_cones.py to a routed revision: new cells
# of the changed cones placed with every other cell held, new registers as
# scan flops on their clock's chain, new leaf buffers of the clock, reset and
# scan-enable trees, incremental routing, extraction and timing repair of the
# new cells. Inputs: ECO_PATCH, ECO_CHAINS (the revision's chain order),
# ECO_CHAINS_OUT, ECO_REPORT, ECO_REMOVED, ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN.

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
  set box [[$iterm getInst] getBBox]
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

# Place each new cell at the mean of its placed neighbours
# Cells whose neighbours are all new take their places in later passes.
proc place_at_neighbours {insts} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} {
            continue
          }
          lassign [center $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {![$inst isPlaced]} {
        incr moved
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {$moved == 0 && $pass > 0} {
      break
    }
  }
  foreach inst $insts {
    if {![$inst isPlaced]} {
      error "eco_function: [$inst getName] has no placed neighbour"
    }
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

place_at_neighbours $new_insts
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

set ::buffer_count 0
proc hang {kind root sinks} {
  set nets [tree_nets $root]
  set master_name [leaf_master $nets sg13g2_buf_4]
  set master [$::db findMaster $master_name]
  set parents {}
  foreach net $nets {
    if {$kind eq "clock" && [llength $nets] > 1 && ![drives_leaf_buffer $net]} {
      continue
    }
    lappend parents $net
  }
  if {[llength $parents] == 0} {
    set parents $nets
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

    # Take the nearest parent with a free load
    set best ""
    set best_distance 0
    foreach net $parents {
      if {[load_count $net] >= $::tree_fanout} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        lassign [list $x $y] dx dy
      } else {
        lassign [center $driver] dx dy
      }
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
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
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    foreach sink $group {
      $sink connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $best
    touch $output
    lappend made $buffer
    note "$kind leaf $name: [llength $group] loads, from [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
  }
  return $made
}

# Sinks by tree and source
set groups [dict create]
foreach item $::eco_sinks {
  lassign $item inst_name pin kind source
  dict lappend groups [list $kind $source] [find_iterm $inst_name $pin]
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
  set tree_buffers [concat $tree_buffers [hang $kind $root $sinks]]
}
foreach buffer $tree_buffers {
  if {[string match eco_reset_* [$buffer getName]]} {
    set_dont_touch [$buffer getName]
    set_dont_touch [[[$buffer findITerm X] getNet] getName]
  }
}

# Scan chains
# New pclk registers join chain 7, new clk registers the shortest clk chain,
# each in order of distance from the chain's last register; the last new
# register then feeds the chain's scan-out gate.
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
set core_chain ""
dict for {number chain} $chains {
  if {[dict get $chain clock] eq "clk"} {
    if {$core_chain eq "" || [llength [dict get $chain flops]] < [llength [dict get $chains $core_chain flops]]} {
      set core_chain $number
    }
  }
}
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

set appended [dict create]
foreach name $::eco_new_registers {
  set inst [find_inst $name]
  set port [clock_port [$inst findITerm CLK]]
  set chain [expr {$port eq "pclk" ? $pclk_chain : $core_chain}]
  dict lappend appended $chain $inst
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
    set scan_in [$best findITerm SCD]
    $scan_in connect [[$previous findITerm Q] getNet]
    touch [[$previous findITerm Q] getNet]
    lappend order $best
    set previous $best
    set left [lsearch -all -inline -not -exact $left $best]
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

# Legalize the tree buffers, then put the decoupling cells back
legalize $start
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

# Timing of the patched layout on extracted wires
extract_for_signoff $::env(RESULTS_DIR)/6_0_function
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
note [format "routed: setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]

# Repair with every starting cell held
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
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
  global_route -start_incremental
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  }
  if {$hold_slack < $hold_margin} {
    set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_args
  }
  legalize $before
  set restored [restore_decaps $::block $decaps]
  foreach decap $decaps {
    if {[$::block findInst [lindex $decap 0]] eq "NULL"} {
      lappend ::removed [list [lindex $decap 0] "decoupling cell in the sites of a repair buffer"]
    }
  }
  note "repair: [expr {[llength [$::block getInsts]] - [dict size $before]}] cells added, $restored decoupling cells put back of [llength $decaps]"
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
}
note "removed [llength $::removed] starting cells; nets routed again [llength $::rerouted]"
close $::report
