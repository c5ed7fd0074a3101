# Power of a layout stage on the workload's activity, at the typical corner
#
# The flow's own estimate, for judging a power lever at placement or after
# the clock tree (doc/plan.rst, Power): sign-off's power check runs only on
# the routed layout. It reads a stage database, the typical libraries, the
# functional constraints against the built tree, wires estimated from
# placement with the fitted wire estimates taken to the typical corner, and the activity of the
# workload run on the stage's own netlist (scripts/power_activity.py). It
# writes the totals by group and the power of each instance.
#
# It runs in OpenROAD on the stage's DEF: the place-and-route tool's own power
# report reads the registers' internal power at about half of what sign-off's
# reads on the same activity (tools/README.rst), so it cannot judge a lever
# whose gain lies in the registers' clock pins.
#
# Environment: POWER_DEF (stage layout), POWER_LEFS, POWER_SAIF, POWER_OUT
# (folder), POWER_SDC, POWER_LIBS (typical Liberty files), POWER_RC
# (flow/set_rc.tcl).

foreach name {POWER_DEF POWER_LEFS POWER_SAIF POWER_OUT POWER_SDC POWER_LIBS POWER_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_estimate: $name is not set"
  }
}
foreach path [list $::env(POWER_DEF) $::env(POWER_SAIF) $::env(POWER_SDC) $::env(POWER_RC)] {
  if {![file exists $path]} {
    error "power_estimate: $path is missing"
  }
}
file mkdir $::env(POWER_OUT)

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Constraints against the built tree, in the functional mode as sign-off
# times it (scan_en held low)
set ::clock_tree_built 1
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Wire estimates at the typical corner
# flow/set_rc.tcl gives the slow corner 1.12 times the typical extraction's
# capacitance and the typical resistance; its slow lines, with the
# capacitance divided by 1.12, are the typical estimate.
set rc_file [open $::env(POWER_RC)]
set rc_lines 0
foreach line [split [read $rc_file] "\n"] {
  if {![regexp {^(set_layer_rc|set_wire_rc) -corner slow (.*)$} $line -> command rest]} {
    continue
  }
  if {![regexp -- {-capacitance ([0-9.eE+-]+)} $rest -> capacitance]} {
    # Vias carry resistance alone
    $command {*}$rest
    incr rc_lines
    continue
  }
  regsub -- {-capacitance [0-9.eE+-]+} $rest "-capacitance [expr {$capacitance / 1.12}]" rest
  $command {*}$rest
  incr rc_lines
}
close $rc_file
if {$rc_lines == 0} {
  error "power_estimate: no slow-corner line in $::env(POWER_RC)"
}
estimate_parasitics -placement

# Activity of the workload run
read_saif -scope segmenter_tb/dut $::env(POWER_SAIF)

# Totals and instances
set out $::env(POWER_OUT)
report_power > $out/power.rpt
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_estimate: wrote $out/power.rpt and $out/instances.tsv"
