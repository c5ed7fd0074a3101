# SRAM capture registers at their macro's pins

# Move each register that an SRAM output drives alone to just outside that pin
# The read path has about 2 ns for wire and setup, so every macro output goes
# straight into a register at its pin. Global placement pulls the registers
# towards the logic that they feed; detailed placement legalizes them where
# they are put here. A trial of the column only (COLUMN_CAPTURE_AT_SRAM_PINS=1):
# the registers in line along the pin edges crowded the global route
# (runs/column_trials.rst).
set block [ord::get_db_block]
set offset [ord::microns_to_dbu 9.0]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Step out of the macro on the side that holds the pin
    set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    switch $side {
      west { set x [expr {[$box xMin] - $offset}] }
      east { set x [expr {[$box xMax] + $offset}] }
      south { set y [expr {[$box yMin] - $offset}] }
      north { set y [expr {[$box yMax] + $offset}] }
    }
    set master [$register getMaster]
    $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $register setPlacementStatus PLACED
    incr moved
  }
}
puts "sram_capture: $moved capture registers moved to their SRAM pins"
