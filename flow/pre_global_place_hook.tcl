# Before global placement: scan chains stitched in a given order (flow/scan_stitch.tcl)

# Stitch a frozen order before placement, so that the placer sees the chains
# The column revision keeps the base's chain order, which the column's
# placement would otherwise scatter: stitched after placement, its chains ran
# to 1.75 m of wire (runs/column_trials.rst).
if {[info exists ::env(SCAN_STITCH_BEFORE_PLACEMENT)] && $::env(SCAN_STITCH_BEFORE_PLACEMENT)} {
  source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
  set ::scan_chains_stitched 1
}
