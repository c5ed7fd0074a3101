# Endpoints by timing class (doc/plan.rst, Speed grade, release 1.4)
#
# Reads a routed layout with sign-off's parasitics of one corner and the
# functional constraints, and sorts every endpoint whose worst setup or
# recovery path has less than CLASS_MARGIN_NS of slack into the classes of the
# speed-grade analysis. For each class it writes the count below zero, the
# count below the margin and the worst slack (CLASS_OUT, tab-separated), and
# the worst path stage by stage (CLASS_PATHS). The minimum side (hold and
# removal) is counted the same way with CLASS_HOLD_MARGIN_NS. Reset recovery
# and removal get a row each, at any slack: the worst path to any reset pin
# (the row's count is the number of reset pins).
#
# Environment: CLASS_ODB, CLASS_SPEF, CLASS_LIBS (space-separated, macros
# last), CLASS_SDC, CLASS_OUT, CLASS_PATHS, CLASS_MARGIN_NS,
# CLASS_HOLD_MARGIN_NS. Run by scripts/timing_classes.py.

# A stage of the flow is read by flow/stage_classes.tcl in the flow's own
# session, with wires estimated from placement, before this file is sourced
set names {CLASS_SDC CLASS_OUT CLASS_PATHS CLASS_MARGIN_NS CLASS_HOLD_MARGIN_NS}
if {![info exists ::env(CLASS_STAGE)]} {
  lappend names CLASS_ODB CLASS_SPEF CLASS_LIBS
}
foreach name $names {
  if {![info exists ::env($name)]} {
    puts "timing_classes: $name is not set"
    exit 1
  }
}
if {![info exists ::env(CLASS_STAGE)]} {
  foreach lib $::env(CLASS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLASS_ODB)
  read_spef $::env(CLASS_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# Class of a path from its start and end pins and their cells.
# The find hop is the labeler's parent-table access: from the parent read
# register (par_data) to the PAR macro's inputs. SRAM reads start at a macro.
proc path_class {start start_cell end end_cell} {
  if {[string match "*/RESET_B" $end]} {
    return reset
  }
  if {[string match "*slgcp*" $end_cell] && [string match "*/GATE" $end]} {
    return clock_gate
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {[string match "RM_IHPSG13*" $start_cell]} {
    return sram_read
  }
  if {[string match "RM_IHPSG13*" $end_cell]} {
    if {[string match "u_labeler.u_par.*" $end]} {
      return find_hop
    }
    return sram_input
  }
  if {[regexp {texture_grad|texture_square|lag_sums|partial_sum|totals} $end]} {
    return arithmetic
  }
  return other
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set out [open $::env(CLASS_OUT) w]
set paths [open $::env(CLASS_PATHS) w]
puts $out "side\tclass\tbelow_zero\tbelow_margin\tworst_ns\tstart\tend"
foreach {side margin} [list max $::env(CLASS_MARGIN_NS) min $::env(CLASS_HOLD_MARGIN_NS)] {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set classes {}
  foreach path_end $ends {
    set slack [$path_end slack]
    set end_pin [$path_end pin]
    set start_pin [sta::get_property $path_end startpoint]
    set end_name [sta::get_full_name $end_pin]
    set start_name [sta::get_full_name $start_pin]
    set class [path_class $start_name [cell_of $start_pin] $end_name [cell_of $end_pin]]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 $slack $start_name $end_name]
    }
    lassign [dict get $classes $class] below_zero below_margin worst start_worst end_worst
    if {$slack < 0} {
      incr below_zero
    }
    incr below_margin
    dict set classes $class [list $below_zero $below_margin $worst $start_worst $end_worst]
  }
  # The worst path of each class, once the search above is done with its paths
  dict for {class figures} $classes {
    lassign $figures below_zero below_margin worst start_worst end_worst
    puts $paths "==== $side $class: worst endpoint $end_worst"
    report_checks -path_delay $side -from [pin_or_port $start_worst] -to [pin_or_port $end_worst] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(CLASS_PATHS).part
    puts $paths [read [open $::env(CLASS_PATHS).part]]
    file delete $::env(CLASS_PATHS).part
    puts $out [format "%s\t%s\t%d\t%d\t%.3f\t%s\t%s" $side $class $below_zero $below_margin [expr {$worst * 1e9}] \
      $start_worst $end_worst]
  }
}
# Reset recovery (max) and removal (min) at every register's reset pin,
# whatever their slack, with the worst path of each
set reset_pins [get_pins -quiet */RESET_B]
foreach {side check} {max recovery min removal} {
  set ends [sta::find_timing_paths -path_delay $side -to $reset_pins -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "timing_classes: no $check path to a reset pin"
    exit 1
  }
  set path_end [lindex $ends 0]
  set slack [$path_end slack]
  set start_name [sta::get_full_name [sta::get_property $path_end startpoint]]
  set end_name [sta::get_full_name [$path_end pin]]
  puts $out [format "%s\treset_%s\t%d\t%d\t%.3f\t%s\t%s" $side $check [expr {$slack < 0}] [llength $reset_pins] \
    [expr {$slack * 1e9}] $start_name $end_name]
  puts $paths "==== $side reset_$check: worst endpoint $end_name"
  report_checks -path_delay $side -from [pin_or_port $start_name] -to [pin_or_port $end_name] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(CLASS_PATHS).part
  puts $paths [read [open $::env(CLASS_PATHS).part]]
  file delete $::env(CLASS_PATHS).part
}
close $out
close $paths
puts "timing_classes: wrote $::env(CLASS_OUT)"
