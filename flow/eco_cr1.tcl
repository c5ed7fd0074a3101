# CR1 metal change: route the changed nets in the scratch layout
#
# scripts/eco_scratch.py prepare writes the scratch layout: every cell, pin and
# supply wire of the start, the changed nets without wire, and the wires of
# all other nets near them as routing blockages. Nothing else is there for the
# router to move. The changed nets are routed on ECO_LAYERS alone, and
# scripts/eco_scratch.py splice puts their wire into the start DEF.
#
# Inputs: ECO_SCRATCH_DEF, ECO_ROUTED_DEF, ECO_LAYERS (as LOW-HIGH), and the
# platform's TECH_LEF, SC_LEF and ADDITIONAL_LEFS.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTED_DEF).drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
