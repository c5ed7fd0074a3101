# Checks and views of a metal-changed layout in the place-and-route tool
#
# Reads the patched DEF whole, counts the routing-rule markers of the router's
# own check and the wiring faults (opens, dead ends, rings), and writes the
# database and the netlist of the final layout. Each count goes to the log as
# "eco_check: NAME COUNT"; the script fails if either is not 0.
# Inputs: ECO_DEF, ECO_ODB_OUT, ECO_VERILOG_OUT, ECO_DRC_REPORT and the
# platform's LEFs.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT)
set markers 0
set handle [open $::env(ECO_DRC_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
puts "eco_check: routing_markers $markers"
set faults [check_wiring -verbose]
puts "eco_check: wiring_faults $faults"

write_db $::env(ECO_ODB_OUT)
write_verilog $::env(ECO_VERILOG_OUT) -remove_cells [find_physical_only_masters]
if {$markers != 0 || $faults != 0} {
  error "eco_check: $markers routing markers, $faults wiring faults"
}
