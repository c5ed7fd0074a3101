# Checks of a placed design for every landing
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. CHECK_ODB names the database,
# CHECK_SDC the constraints as written, CHECK_LEGAL=1 adds the legality of
# standard cells.

source $::env(SCRIPTS_DIR)/load.tcl
set failures 0

proc fail {text} {
  global failures
  puts "CHECK FAIL: $text"
  incr failures
}

# Read the layout and the constraints as written
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set sdc_log [file rootname $::env(CHECK_LOG)].sdc.log
log_begin $sdc_log
read_sdc $::env(CHECK_SDC)
log_end

# Constraints that match nothing
set sdc_text [read [open $sdc_log]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|matches nothing|no objects|\[ERROR} $line]} {
    fail "constraint: $line"
  }
}

# Unconstrained endpoints, unclocked registers and loops
# The resets have no input delay on purpose: set_max_delay bounds them.
if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks]} {
  fail "check_setup found gaps in the constraints, listed above"
}

# Unclocked registers, the spare flops aside
# Spare flops have their clock tied low on purpose (doc/plan.rst, Spare cells).
with_output_to_variable clock_text {check_setup -verbose -no_clock}
set unclocked_pins [regexp -all -inline -line {^\s+\S+/\S+$} $clock_text]
set unclocked [lsearch -all -inline -not -regexp $unclocked_pins {^\s+spare_}]
puts "CHECK unclocked register pins: [llength $unclocked_pins], [llength $unclocked] outside the spare flops"
if {[llength $unclocked]} {
  fail "[llength $unclocked] unclocked register pins, e.g. [string trim [lindex $unclocked 0]]"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "CHECK macros: [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
puts "CHECK supply pins on no net: $open_supplies"
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  if {![llength [$supply getSWires]]} {
    fail "supply net $net has no grid"
  }
  if {![llength [$supply getBTerms]]} {
    fail "supply net $net has no block pin"
  }
  # Before legalization the cells sit off their rows, so only the grid and the
  # fixed instances are traced.
  set grid_options {}
  if {![info exists ::env(CHECK_LEGAL)] || !$::env(CHECK_LEGAL)} {
    set grid_options -floorplanning
  }
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid of $net: $message"
  }
}

# Standard-cell legality
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

if {$failures} {
  puts "CHECK: $failures failures"
  exit 1
}
puts "CHECK: passed"
