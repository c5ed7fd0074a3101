# Port timing table

# Write the worst path at each port
# An input's time is the latest (setup) or earliest (hold) arrival at the port
# that still meets its check, and an output's is its latest or earliest
# arrival, both in ns from the clock edge at the clock port.
proc port_timing_write {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach {side check} {max setup min hold} {
      set ends [sta::find_timing_paths -from $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_check]} {
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [sta::time_sta_ui [$end slack]]
        if {$side eq "max"} {
          set required [expr {$arrival + $slack}]
        } else {
          set required [expr {$arrival - $slack}]
        }
        lappend rows [list $name $check [get_name $clock] $required $slack]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      set ends [sta::find_timing_paths -to $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set slack [sta::time_sta_ui [$end slack]]
        lappend rows [list $name $side [get_name $clock] $arrival $slack]
      }
    }
  }
  set out [open $path w]
  puts $out "port\tcheck\tclock\ttime_ns\tslack_ns"
  foreach row $rows {
    lassign $row name check clock time slack
    puts $out [format "%s\t%s\t%s\t%.6f\t%.6f" $name $check $clock $time $slack]
  }
  close $out
  puts "port_timing: [llength $rows] rows written to $path"
}

# Write the port timing under the SDC already read, then again with the
# derates of VIEW_DERATE_SDC added, where that is given
proc port_timing_write_both {} {
  port_timing_write $::env(VIEW_PORT_TIMING)
  if {[info exists ::env(VIEW_DERATE_SDC)]} {
    read_sdc $::env(VIEW_DERATE_SDC)
    port_timing_write $::env(VIEW_PORT_TIMING_DERATED)
  }
}
