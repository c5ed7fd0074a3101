# Reset and scan-enable trees

set ::reset_tree_block [ord::get_db_block]
set ::reset_tree_fanout 8
# Buffer sizes by level from the sinks up: short leaf nets, longer nets above
set ::reset_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::scan_enable_tree_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Centre of an instance in database units
proc reset_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {x y payload} across the longer side until each part holds
# at most the fanout
# Each cut divides the items in proportion to the clusters that each side
# needs, so that every level has the fewest buffers: halving leaves clusters
# of four or five where the count is not a power of two times the fanout.
proc reset_tree_split {items} {
  set count [llength $items]
  if {$count <= $::reset_tree_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set clusters [expr {($count + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]
  set left_clusters [expr {($clusters + 1) / 2}]
  set half [expr {($count * $left_clusters + $clusters - 1) / $clusters}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]]] \
    [reset_tree_split [lrange $sorted $half end]]]
}

# The reset nets: from each synchronizer's second stage through its scan
# bypass multiplexer, and through the buffers and inverters that synthesis put
# behind it, every net with more loads than the fanout limit allows
proc reset_tree_roots {} {
  set starts {}
  foreach inst [$::reset_tree_block getInsts] {
    if {[string match "u_*_reset.second_stage*" [$inst getName]]} {
      lappend starts [[$inst findITerm Q] getNet]
    }
  }
  return [tree_roots_below $starts]
}

# Nets with more loads than the fanout limit, from the start nets through
# multiplexer data inputs, buffers and inverters
proc tree_roots_below {starts} {
  set roots {}
  set queue [lmap net $starts {list $net 0}]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[llength [$net getITerms]] > $::reset_tree_fanout + 1} {
      lappend roots $net
    }
    if {$depth >= 4} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {([string match "sg13g2_mux2_*" $master] && $pin in {A0 A1}) || [regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$load findITerm [expr {[string match "sg13g2_inv_*" $master] ? "Y" : "X"}]]
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $roots
}

set ::reset_tree_kept {}
set ::reset_tree_total 0
set ::reset_tree_report {}

# Build one tree below a root net; names start with the prefix
proc reset_tree_build {root prefix masters} {
  set root_name [$root getName]
  # Sinks: every input on the net, each with its location
  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend items [concat [reset_tree_centre [$iterm getInst]] [list $iterm]]
  }
  set sinks [llength $items]
  set level 0
  while {[llength $items] > $::reset_tree_fanout} {
    set master_name [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set master [[ord::get_db] findMaster $master_name]
    set next {}
    set index 0
    foreach cluster [reset_tree_split $items] {
      # The buffer stands on the member nearest the cluster's centre
      set cx [expr {double([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]]) / [llength $cluster]}]
      set cy [expr {double([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]) / [llength $cluster]}]
      set best [lindex $cluster 0]
      set best_distance inf
      foreach item $cluster {
        set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $item
          set best_distance $distance
        }
      }
      set name "${prefix}_l${level}_$index"
      set buffer [odb::dbInst_create $::reset_tree_block $master $name]
      set net [odb::dbNet_create $::reset_tree_block "${name}_net"]
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      lappend ::reset_tree_kept $buffer $net
      $buffer setLocation [expr {int([lindex $best 0])}] [expr {int([lindex $best 1])}]
      $buffer setPlacementStatus PLACED
      lappend next [list [lindex $best 0] [lindex $best 1] [$buffer findITerm A]]
      incr index
    }
    lappend ::reset_tree_report "$root_name level $level: $index $master_name"
    incr ::reset_tree_total $index
    set items $next
    incr level
  }
  puts "reset_tree: $root_name, $sinks sinks, $level levels below the root"
}

# Build the reset trees
# Left to timing repair, a reset net became a chain of up to some 25 slew
# buffers in series (release 1.3: 4.5 ns from the synchronizer to the
# farthest reset pin), and scan_en took about 1,570 repair buffers for a net
# that is constant in functional mode. Each tree is built here, after global
# placement and before any repair, and kept from repair (dont-touch): left
# free, repair took the reset tree's buffers into trees of its own and strung
# up to 17 of them in series again. The reset root net is kept too; the
# scan_en port's net is left to the port buffering.
foreach root [reset_tree_roots] {
  reset_tree_build $root "reset_tree_[$root getName]" $::reset_tree_masters
  lappend ::reset_tree_kept $root
}

# Build the scan-enable tree
set scan_enable_port [$::reset_tree_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "control_trees: port scan_en or its net is missing"
}
set scan_enable_roots [tree_roots_below [list [$scan_enable_port getNet]]]
if {[llength $scan_enable_roots] == 0} {
  error "control_trees: no scan_en net with more than $::reset_tree_fanout loads"
}
foreach root $scan_enable_roots {
  reset_tree_build $root "scan_enable_tree_[$root getName]" $::scan_enable_tree_masters
}

foreach line $::reset_tree_report {
  puts "reset_tree: $line"
}
# Kept from repair once the whole tree stands
foreach object $::reset_tree_kept {
  $object setDoNotTouch 1
}
puts "reset_tree: $::reset_tree_total buffers"
global_connect
