# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Port delays follow the mean register arrival of the tree as it now stands,
# as sign-off reads them: the constraints are read again
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Time the routed design on extracted wires
# Extraction drops the router's patches from the session, so a database
# without edits is copied from the file and never written from here. The
# wires are extracted as sign-off extracts them, and each corner reads its
# own copy: the slow corner at maximum, the fast at minimum capacitance
# (flow/extract.tcl).
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] decap.tcl]
extract_for_signoff $::env(RESULTS_DIR)/6_0_eco

# The mean register arrival that the port delays count from is read from the
# timer, so the constraints are read again with the extracted clock wires
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: routed setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]

# Report the SRAM clock lead on the routed wires
source [file join [file dirname [info script]] clock_lead.tcl]
report_sram_lead [ord::get_db_block] $::env(REPORTS_DIR)/6_sram_clock_lead.txt

# Both margins are a guard on top of the constraints' uncertainties: the
# flow's reading of each corner agrees with sign-off's to within them
# (runs/correlation.rst).
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Read the output nearest its capacitance limit on the extracted wires
# The column's first layout of release 2.0 left a repair buffer driving 367 fF
# against the kit's 300 fF at sign-off's slow corner, and after a repair to
# the limit a register still read 306 fF there, so the repair keeps 5% in hand.
with_output_to_variable cap_report {report_check_types -max_capacitance -verbose}
if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $cap_report -> cap_limit cap_worst]} {
  error "eco: no capacitance check in the timer's report"
}
set cap_needed [expr {$cap_worst > 0.95 * $cap_limit}]
puts [format "eco: worst output load %.3f pF against %.3f pF" $cap_worst $cap_limit]
set needed [expr {$setup_slack < $setup_margin || $hold_slack < $margin || $cap_needed}]
if {!$needed} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb

  # The copy keeps the source's time; make judges the stage by its result's time
  file mtime $::env(RESULTS_DIR)/6_1_fill.odb [clock seconds]
}

# Open the placement for the repair
if {$needed} {
  set block [ord::get_db_block]

  # Keep the decoupling cells' places: the router laid the wires around them,
  # so after the repair each goes back where it stood unless a new or moved
  # cell took the place (flow/decap.tcl)
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match $::env(DECAP_PATTERN) [[$inst getMaster] getName]]} {
      lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair on extracted wires
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {$cap_needed} {
    repair_design -cap_margin 5
  }
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  }
  if {$hold_slack < $margin} {

    # Pad only the endpoints under the margin
    # ECO_HOLD_ARGS holds the router's option for that: its hold repair
    # otherwise also pads the many endpoints that meet the margin narrowly
    # (runs/eco_trial.rst).
    set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
    repair_timing -hold -hold_margin $margin -skip_pin_swap {*}$hold_args
  }

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Put back each decoupling cell whose sites are still free
  set restored [restore_decaps $block $decaps]
  puts "eco: [llength $decaps] decoupling cells before the repair, $restored put back"

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
  check_antennas

  # Fill and join the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
