# Stand-alone SDC of one mode at one corner

# Read the routed layout at one corner
proc need_file {path} {
  if {![file readable $path]} {
    puts "view_sdc: FAIL missing $path"
    exit 1
  }
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(VIEW_SOURCE_SDC)
set signoff_procs /opt/signoff/sdc.tcl
need_file $::env(VIEW_DEF)
need_file $::env(VIEW_SPEF)
need_file $source_sdc
need_file $signoff_procs
source scripts/view_libraries.tcl
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Read the constraints as sign-off reads them
# Sign-off sources the SDC after the parasitics, with the tree marked as built
# and every clock propagated, so that at_mean_arrival picks its reference
# register on the routed clock tree.
set roles {slow slow typ typical fast fast}
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $view_cell_corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::$name $value
  set ::env($name) $value
}
unset -nocomplain ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
source $signoff_procs
source $source_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Take the early and late rising arrival at each reference register
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set label [get_full_name $pin]
  if {[dict exists $references $clock] && [dict get $references $clock pin] ne $label} {
    puts "view_sdc: FAIL two reference pins for $clock"
    exit 1
  }
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    puts "view_sdc: FAIL no rising arrival of $clock at $label"
    exit 1
  }
  dict set references $clock [dict create pin $label early $early late $late]
  puts [format "view_sdc: %s reference %s, early %.4f ns, late %.4f ns" $clock $label $early $late]
}

# Record the port timing under the original constraints
source scripts/port_timing.tcl
port_timing_write $::env(VIEW_PORT_TIMING)

# Format one argument of a written command
proc view_word {word} {
  if {[string match {\[*\]} $word] || [regexp {^[-A-Za-z0-9_.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Emit one command, with its clock reference resolved into the delay
# A -max delay counts from the late arrival at the reference register and a
# -min delay from the early one, as the timer does with -reference_pin. An
# output delay counts back from that arrival, so the arrival enters it with
# the opposite sign.
proc view_emit {command args} {
  global references lines
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    lappend lines [join [lmap word [concat [list $command] $args] { view_word $word }]]
    return
  }
  if {$command ni {set_input_delay set_output_delay} || "-clock_fall" in $args} {
    error "cannot resolve -reference_pin in $command $args"
  }
  set clock [string range [lindex $args $at+1] 1 end]
  set args [lreplace $args $at $at+1]
  set flags {-max -min -rise -fall -add_delay -network_latency_included -source_latency_included}
  set words {}
  set delay ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      lappend words $word [lindex $args [incr index]]
    } elseif {$word in $flags} {
      lappend words $word
    } elseif {$delay eq "" && [string is double -strict $word]} {
      set delay $word
      lappend words @delay
    } else {
      lappend words $word
    }
  }
  if {$delay eq ""} {
    error "no delay in $command $args"
  }
  set sides [lmap side {-max -min} { if {$side in $words} { set side } else continue }]
  if {![llength $sides]} {
    set sides {-max -min}
    set words [linsert $words 0 @side]
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [dict get $references $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set value [format %.3f [expr {$delay + $sign * $arrival}]]
    set written [lmap word $words {
      switch -- $word {
        @delay { set value }
        @side { set side }
        default { view_word $word }
      }
    }]
    lappend lines [join [concat [list $command] $written]]
  }
}

# Evaluate the constraints in a child interpreter that writes each command
set child [interp create]
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
  set_case_analysis set_driving_cell set_drive set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance
}
foreach command $sdc_commands {
  interp alias $child $command {} view_emit $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks} {
  interp alias $child $command {} view_object $command
}
interp alias $child at_mean_arrival {} view_reference
interp alias $child source {} view_source
# The child reads the constraints as their own file, as sign-off does, so that
# one that finds a file beside itself (constraints/shift.sdc reads the core
# period from func.sdc) finds it
$child eval [list info script [file normalize $source_sdc]]
$child eval {rename unknown {}}
$child eval {proc unknown {args} { error "command not handled: [lindex $args 0]" }}

proc view_object {command args} {
  return "\[[join [concat [list $command] [lmap word $args { view_word $word }]]]\]"
}

proc view_reference {clock} {
  global references lines corner
  if {![dict exists $references $clock]} {
    error "no reference register for $clock"
  }
  set reference [dict get $references $clock]
  lappend lines [format "# %s arrives at %s %.3f ns early and %.3f ns late at %s" \
    $clock [dict get $reference pin] [dict get $reference early] [dict get $reference late] $corner]
  return [list -clock $clock -reference_pin @$clock]
}

proc view_source {path} {
  global signoff_procs
  if {[file normalize $path] ne [file normalize $signoff_procs]} {
    error "sources $path"
  }
}

# Copy the comments and write each command with plain numbers
set input [open $source_sdc]
set text [read $input]
close $input
set lines {}
set comments {}
set chunk ""
set first 1
foreach line [split $text \n] {
  if {$first} {
    set title $line
    set first 0
    continue
  }
  if {$chunk eq "" && ([string match "#*" [string trim $line]] || [string trim $line] eq "")} {
    lappend comments $line
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set before [llength $lines]
  if {[catch {$child eval $chunk} message]} {
    puts "view_sdc: FAIL $source_sdc: $message"
    exit 1
  }
  # Keep the comments above a variable for the commands that use it
  if {[llength $lines] > $before} {
    set lines [linsert $lines $before {*}$comments]
    set comments {}
  } elseif {![regexp {^\s*set\s} $chunk]} {
    set comments {}
  }
  set chunk ""
}

# Write the header and the commands
set spef [open $::env(VIEW_SPEF)]
set extracted "no date"
for {set count 0} {$count < 20 && [gets $spef line] >= 0} {incr count} {
  regexp {^\*DATE "(.*)"} $line -> extracted
}
close $spef
set output [open $::env(VIEW_OUT) w]
puts $output "$title, $corner corner view"
puts $output "#"
puts $output "# Stand-alone copy of $source_sdc with every at_mean_arrival"
puts $output "# reference written as a plain number, so that it sources nothing."
puts $output "# Generated by make revision-views (scripts/view_sdc.tcl) from sign-off's"
puts $output "# reading of the constraints at $view_cell_corner on"
puts $output "#   layout $::env(VIEW_DEF)"
puts $output "#   parasitics $::env(VIEW_SPEF)"
puts $output "#   extracted $extracted"
puts $output "# A -max delay counts from the late and a -min delay from the early rising"
puts $output "# arrival at the register nearest the mean clock arrival:"
foreach clock [lsort [dict keys $references]] {
  set reference [dict get $references $clock]
  puts $output [format "#   %s: %s, early %.3f ns, late %.3f ns" $clock \
    [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
}
puts $output "# The numbers hold for this corner only, with propagated clocks."
puts $output ""
set previous ""
foreach line $lines {
  if {[string trim $line] eq "" && $previous eq ""} {
    continue
  }
  puts $output $line
  set previous [string trim $line]
}
puts $output ""
puts $output "# Routed clock tree"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "view_sdc: $mode at $corner written to $::env(VIEW_OUT)"
