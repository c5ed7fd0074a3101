# Well keep-out beside the SRAMs

# Widen the keep-out on the side opposite the pins
# The SRAM's N-well reaches the macro edge there, and a cell row 1.92 um away
# leaves less than the 1.8 um of P-well that rule NW.b1 asks between the two
# wells. On that side no row starts within 2.88 um of the macro.
set well_keepout 2.88
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $well_keepout]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R90 {
      set west [expr {max([$core xMin], [$box xMin] - $reach)}]
      set east [$box xMin]
    }
    R270 {
      set west [$box xMax]
      set east [expr {min([$core xMax], [$box xMax] + $reach)}]
    }
    default {
      continue
    }
  }
  if {$east > $west} {
    odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]
  }
}
