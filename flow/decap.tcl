# Decoupling cells
#
# The kit's decoupling cells fill the free rows before detailed routing, so
# that the router lays its Metal1 around their plates; filler cells take the
# gaps left after routing. Placed after routing, decoupling cells can break
# Metal1 spacing to the wires already there (signoff help layout, routing).
# This file gives the procedures; flow/decap_fill.tcl, the hook before
# detailed routing, places the cells, and the ECO stage puts them back after
# a repair.

# Fill the free rows with decoupling cells, largest first
# The filler placer must close every gap, and a gap that no sum of 7 and 4
# sites makes takes filler cells too. Those are taken out again, so that
# gaps of up to three sites stay free for the router's antenna diodes; the
# filler stage after routing closes them.
proc place_decaps {} {
  set block [ord::get_db_block]
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  set count 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::env(DECAP_PATTERN) $master]} {
      incr count
    } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0 && [string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  global_connect
  check_placement
  puts "decap: $count decoupling cells placed, $removed filler cells of the same pass taken out"
}

# Put decoupling cells back where they stood, where no cell took the place
# decaps: list of {name master x y orient}, in database units; returns the
# number put back.
proc restore_decaps {block decaps} {
  # Sites taken by cells, row by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master x y orient
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x_end && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x $x_end]
    incr restored
  }
  global_connect
  return $restored
}
