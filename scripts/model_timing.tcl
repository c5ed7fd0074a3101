# Port timing of the block's timing model

# Read the model
foreach path [list $::env(VIEW_LIB) $::env(VIEW_LEF) $::env(VIEW_SDC) $::env(VIEW_NETLIST)] {
  if {![file readable $path]} {
    puts "model_timing: FAIL missing $path"
    exit 1
  }
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)

# Write a wrapper that instantiates the model with every port at the top
set netlist [open $::env(VIEW_NETLIST)]
set declarations {}
set connections {}
set names {}
set header ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
    set header $module
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
    lappend names $name
  }
}
close $netlist
if {$header ne "segmenter" || ![llength $connections]} {
  puts "model_timing: FAIL no port list of segmenter in $::env(VIEW_NETLIST)"
  exit 1
}
set wrapper $::env(VIEW_WRAPPER)
set output [open $wrapper w]
puts $output "module segmenter_model_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  segmenter u_block ("
puts $output [join $connections ",\n"]
puts $output "  );"
puts $output "endmodule"
close $output
puts "model_timing: [llength $connections] ports in $wrapper"

# Time the wrapper under the same constraints as the flat layout
read_verilog $wrapper
link_design segmenter_model_wrapper
read_sdc $::env(VIEW_SDC)
source scripts/port_timing.tcl

# Write it, then again with the derates added, as a top applies them to the model
port_timing_write_both
