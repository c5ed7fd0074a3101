# Power grid

# Connect cells and macros to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the block's supply pins
set top_width 3.00
set top_pitch 75.60
set top_offset 18.90
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Rows of an upright macro's Metal4 supply strips, bottom edge and width in um
proc strip_rows {inst pin_names} {
  set master [$inst getMaster]
  set length [$master getWidth]
  set bottom [[$inst getBBox] yMin]
  set flipped [expr {[$inst getOrient] in {R270 MYR90}}]
  set rows {}
  foreach name $pin_names {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        if {$flipped} {
          set low [expr {$bottom + $length - [$box xMax]}]
        } else {
          set low [expr {$bottom + [$box xMin]}]
        }
        lappend rows [list [ord::dbu_to_microns $low] [ord::dbu_to_microns [$box getDX]]]
      }
    }
  }
  return [lsort -unique -real -index 0 $rows]
}

# Lay Metal5 on VDD! strips about every 90 um of an upright macro, each with the VSS! strip above it
set strap_spacing 84.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ "" / . . _} [$inst getName]]
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set pattern "^[string map {. \\. \[ \\\[ \] \\\] \\ \\\\ $ \\$} [$inst getName]]\$"
  define_pdn_grid -name grid_$name -macro -instances $pattern -grid_over_boundary
  if {[$inst getOrient] in {R0 R180 MX MY}} {

    # Lying macro: Metal5 crosses its upright strips
    add_pdn_stripe -grid grid_$name -layer Metal5 -width 2.00 -pitch 28.00 -offset 8.00
  } else {

    # The strips mirror about the macro's middle, so no single pitch fits both halves
    set power [strip_rows $inst {VDD! VDDARRAY!}]
    set ground [lmap row [strip_rows $inst {VSS!}] {lindex $row 0}]
    set width [lindex $power 0 1]
    set chosen {}
    set last -1e9
    foreach row $power {
      set low [lindex $row 0]
      foreach above $ground {
        if {abs($above - $low - 5.62) < 0.01 && $low - $last >= $strap_spacing} {
          lappend chosen $low
          set last $low
        }
      }
    }
    if {[llength $chosen] < 6} {
      error "pdn: only [llength $chosen] VDD! strips with a VSS! strip above them in [$inst getName]"
    }
    puts "pdn: [$inst getName] [$inst getOrient], Metal5 on [llength $chosen] VDD!/VSS! strip pairs from [lindex $chosen 0] um"
    foreach low $chosen {
      set centre [expr {$low - $bottom + $width / 2.0}]
      add_pdn_stripe -grid grid_$name -layer Metal5 -width $width -pitch 100 -offset $centre -number_of_straps 1 -nets VDD
      add_pdn_stripe -grid grid_$name -layer Metal5 -width $width -pitch 100 -offset [expr {$centre + 5.62}] -number_of_straps 1 -nets VSS
    }
  }
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

