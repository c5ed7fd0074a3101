# Segmenter synthesis
#
# Run from the project root as: gatesyn tools/synth.tcl, with the SYNTH_*
# variables that tools/tools.mk sets. With SYNTH_KEEP naming the units' modules
# it builds them apart and writes only the cell report.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
# The slow standard-cell library comes first, because it sets the units.
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Rules
# Registers keep their names and polarity so that sign-off can pair them with
# the RTL; constant and duplicate registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating (doc/plan.rst, Power)
# Register enables become clock gates of the kit's gate with a test enable,
# for groups of at least SYNTH_GATE_BITS bits; layout joins each new gate's
# test enable to scan_en (flow/scan_replace.tcl). The constraints time the
# reset and scan pins as inputs here (SDC_CONTROLS_AS_INPUTS, set by tools/tools.mk),
# since an enable on a path with an exception keeps its multiplexer.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_BITS)

# Unit borders
set keep [string trim $::env(SYNTH_KEEP)]
if {$keep ne ""} {
  set_keep_hierarchy {*}$keep
}

# Timing aim
# The estimate leaves out the 5% derate of the SDC unless told, and then spends
# every path to the edge; aim short of the period to keep room for wires.
set_layout_estimate -figures {derate 0.05 aim 0.82}

# Sources
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates
# Every clock gate is instantiated in the RTL; dont_touch also keeps one whose
# enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build and write
if {$keep ne ""} {
  synthesize
  write_netlist $out/units.v
  report_cell_usage > $out/unit_usage.txt
} else {
  synthesize -stages $out/stages -removed $out/removed.txt
  write_hints $out/hints
  write_netlist $out/$top.v
  report_cell_usage -flat > $out/cell_usage.txt
  report_design_area > $out/area.txt
  report_checks -path_count 20 > $out/timing.txt
  report_wns > $out/wns.txt
}
