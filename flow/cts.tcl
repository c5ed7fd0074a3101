# Clock tree finishing

# Lead of the SRAM clock pins over the mean register arrival, slow corner, ns
# The SRAM inputs need about 1.0 ns of hold at the slow corner against about
# 0.34 ns of register clock-to-output, so the macros are clocked early.
set sram_lead 0.85
set sram_buffer_delay 0.15
set sram_buffer_cell sg13g2_buf_8

# Clock arrival procedures
source [file join [file dirname [info script]] clock_lead.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]

# Read the constraints against the built tree
# Port delays follow the mean register arrival once the tree stands.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on an early net of the tree
# Walk from the pin's leaf net towards the root, take the first net whose
# rising arrival lies the lead plus one buffer ahead of the register mean, and
# give the pin a buffer of its own on that net.
set target [expr {[register_mean slow] - $sram_lead - $sram_buffer_delay}]
set index 0
foreach iterm [sram_clock_pins $block] {
  set net [$iterm getNet]
  set chosen NULL
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set chosen $net
      break
    }
    set arrival [clock_arrival [iterm_name $driver] slow]
    if {$arrival ne "" && $arrival <= $target} {
      set chosen $net
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq "NULL"} {
    error "cts: no early net for [iterm_name $iterm]"
  }
  $iterm disconnect
  $iterm connect $chosen
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $sram_buffer_cell -load_pins [get_pins [iterm_name $iterm]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index -location [list $x $y]
  puts "cts: [iterm_name $iterm] now on [$chosen getName]"
  incr index
}

# Put a buffer at each scan port
# The chains are stitched after the ports get their buffers, so each scan_in
# meets its first flop directly and each scan_out gate stands at its chain's
# last flop, far from the pin. The gate moves to its pin, and the buffers are
# kept out of later repairs.
set port_buffer_cell sg13g2_buf_4
set scan_index 0
foreach port_name [lsort [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]] {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set gate [[net_driver $net] getInst]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name scan_port_buffer_$scan_index -net_name scan_port_$scan_index -location [list $x $y]]
  set_dont_touch $buffer
  incr scan_index
}

# Legalize the new buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_sram_lead $block $::env(REPORTS_DIR)/4_sram_clock_lead.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
