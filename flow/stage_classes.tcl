# Timing classes of a flow stage

# Read the stage in the flow's session, wires estimated from placement
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASS_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Sort the endpoints by class
set ::env(CLASS_STAGE) 1
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts timing_classes.tcl]
