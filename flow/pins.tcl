# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]

# West and east pins sit on Metal3 tracks (0.42 um), south pins on Metal2 tracks (0.48 um)
set side_pitch 2.52
set south_pitch 1.92
set south_start 19.92
set side_pin_size {1.00 0.30}
set south_pin_size {0.30 1.00}

proc on_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_row {names side first step size} {
  set block [ord::get_db_block]
  set right [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set position $first
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: port $name is not in the netlist"
    }
    switch $side {
      west { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size $size -force_to_die_boundary }
      east { place_pin -pin_name $name -layer Metal3 -location [list $right $position] -pin_size $size -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size $size -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $position $top] -pin_size $size -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Pin groups, named by the base's edges
set west [concat rst_n clk pix_tvalid pix_tuser pix_tlast [bus pix_tdata 32]]
set east [concat rec_tready rec_tvalid [bus rec_tdata 64]]
set south [concat presetn pclk apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
  scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]

if {$::env(LAYOUT_REVISION) eq "column"} {

  # Centre each group where its logic sits: pixels under the west strip,
  # records over the labeler's area, APB and scan in the west edge's south half
  # Each edge keeps the order of the base's edge that it replaces, so the
  # pixel row runs as the base's west edge did from south to north.
  set centres {
    ladder {pixels 1091.04 records 700.32 apb 60.06}
    tiers {pixels 1044.00 records 990.24 apb 820.26}
    columns {pixels 400.32 records 264.00 apb 60.06}
    columns_north {pixels 400.32 records 197.28 apb 60.06}
    columns_flip {pixels 400.32 records 800.16 apb 60.06}
  }
  set centre [dict get $centres $::env(COLUMN_ARRANGEMENT)]
  set pixel_first [on_track [expr {[dict get $centre pixels] - [llength $west] * $south_pitch / 2.0}] 0.48]
  place_row $west south $pixel_first $south_pitch $south_pin_size
  set record_first [on_track [expr {[dict get $centre records] - [llength $east] * $south_pitch / 2.0}] 0.48]
  place_row $east north $record_first $south_pitch $south_pin_size
  place_row $south west [on_track [dict get $centre apb] 0.42] $side_pitch $side_pin_size

} else {
  # Pixels, clock and reset on the west edge, centred on the corridor
  set west_first [on_track [expr {$die_middle - [llength $west] * $side_pitch / 2.0}] 0.42]
  place_row $west west $west_first $side_pitch $side_pin_size

  # Records on the east edge in a fixed order, centred on the corridor unless offset
  if {[info exists ::env(EAST_PIN_OFFSET)] && $::env(EAST_PIN_OFFSET) ne ""} {
    set east_first [on_track $::env(EAST_PIN_OFFSET) 0.42]
  } else {
    set east_first [on_track [expr {$die_middle - [llength $east] * $side_pitch / 2.0}] 0.42]
  }
  place_row $east east $east_first $side_pitch $side_pin_size

  # APB and scan on the south edge, under the west strip
  place_row $south south $south_start $south_pitch $south_pin_size
}

# Check that no port was left to the flow
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact [concat $west $east $south] $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "pins: ports without a position: $missing"
}
