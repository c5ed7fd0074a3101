# Well keep-out beside the SRAMs

# Widen the keep-out on the side opposite the pins
# The SRAM's N-well reaches the macro edge there, and a cell row 1.92 um away
# leaves less than the 1.8 um of P-well that rule NW.b1 asks between the two
# wells. On that side no row starts within 2.88 um of the macro. A lying
# macro's keep-out also passes its corners, where the rows beside the halo
# otherwise come within 1.8 um of its well.
set well_keepout 2.88
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $well_keepout]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [$box xMin]
  set east [$box xMax]
  set south [$box yMin]
  set north [$box yMax]
  switch [$inst getOrient] {
    R90 {
      set west [expr {max([$core xMin], [$box xMin] - $reach)}]
      set east [$box xMin]
    }
    R270 {
      set west [$box xMax]
      set east [expr {min([$core xMax], [$box xMax] + $reach)}]
    }
    R0 {
      set south [$box yMax]
      set north [expr {min([$core yMax], [$box yMax] + $reach)}]
      set west [expr {max([$core xMin], [$box xMin] - $reach)}]
      set east [expr {min([$core xMax], [$box xMax] + $reach)}]
    }
    MX {
      set south [expr {max([$core yMin], [$box yMin] - $reach)}]
      set north [$box yMin]
      set west [expr {max([$core xMin], [$box xMin] - $reach)}]
      set east [expr {min([$core xMax], [$box xMax] + $reach)}]
    }
    default {
      continue
    }
  }
  if {$east > $west && $north > $south} {
    odb::dbBlockage_create $block $west $south $east $north
  }
}
