# Shared tie cells of the SRAM pins

set tie_block [ord::get_db_block]
set tie_fanout 8

# Collect the macro pins that a tie cell drives alone
set tie_pins [dict create]
set tie_kept 0
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    incr tie_kept
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    incr tie_kept
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  set pin_box [[lindex [[$load getMTerm] getMPins] 0] getBBox]
  if {[[$macro getMaster] getWidth] >= [[$macro getMaster] getHeight]} {
    set position [expr {[$pin_box xMin] + [$pin_box xMax]}]
  } else {
    set position [expr {[$pin_box yMin] + [$pin_box yMax]}]
  }
  dict lappend tie_pins [list [$macro getName] [$master getName]] [list $position $inst $net]
}

# Share one tie among each run of neighbouring pins
# The flow's tie repair gives every constant SRAM pin (BIST, bit mask, delay)
# a tie of its own, about 200 a macro. Runs of up to the kit's fanout limit
# of 8 are taken in order along the macro's own pin edge, tie-high and
# tie-low apart, so that every revision shares the same pins and keeps the
# base's netlist.
set tie_removed 0
set tie_shared 0
foreach key [lsort [dict keys $tie_pins]] {
  set pins [lsort -integer -index 0 [dict get $tie_pins $key]]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set run [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
    set shared_net [lindex $run 0 2]
    incr tie_shared
    foreach pin [lrange $run 1 end] {
      lassign $pin position tie net
      foreach term [$net getITerms] {
        if {[$term getInst] ne $tie} {
          $term disconnect
          $term connect $shared_net
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr tie_removed
    }
    # Keep the run from repair, which gives each pin its own tie again
    $shared_net setDoNotTouch 1
    [lindex $run 0 1] setDoNotTouch 1
  }
}
puts "tie_share: [dict size $tie_pins] macro pin groups, $tie_shared shared tie cells, $tie_removed tie cells removed, $tie_kept other tie cells kept"
