# Extraction of routed wires as sign-off reads them
#
# Sign-off extracts the routed layout once with the kit's rules, each cut
# layer at the resistance of the technology LEF, and reads the result at the
# slow corner with 1.12 times the capacitance (maximum RC) and at the fast
# corner with 0.88 times it (minimum RC); resistance is the same at both
# (signoff help timing, corners and parasitics; the C_UNIT lines of its
# SPEF files). The platform's layer settings overwrite the cut layers'
# resistance in the database with a tenth or less of the LEF's 20 ohm, so the
# cut layers are set again from the LEF before each extraction. The LEF is
# read line by line: a LAYER line starts a layer, TYPE CUT marks it, and its
# RESISTANCE line gives ohms per cut.

# Resistance of each cut layer, in ohms, from the technology LEF
proc lef_cut_resistances {lef_file} {
  set handle [open $lef_file]
  set found [dict create]
  set layer ""
  set cut 0
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set found $layer [lindex $words 1]
        }
      }
    }
  }
  close $handle
  if {[dict size $found] == 0} {
    error "extract: no cut layer resistance in $lef_file"
  }
  return $found
}

# Extract the loaded block and have the timer read it at each corner
# prefix: path of the SPEF files without extension; writes PREFIX.spef
# (nominal) and PREFIX_CORNER.spef for each corner of EXTRACT_CAP_SCALES.
proc extract_for_signoff {prefix} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [lef_cut_resistances $::env(TECH_LEF)] {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  # EXTRACT_ARGS holds the extractor's own options for pricing every net
  # exactly (tools/tools.mk)
  set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
  write_spef $prefix.spef

  # A corner's copy differs from the nominal file only in its capacitance unit
  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} $::env(EXTRACT_CAP_SCALES) {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "extract: $prefix.spef has no line '*C_UNIT 1 PF'"
    }
    set out [open ${prefix}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
