# SRAM clock lead

# Arrival of the rising core clock at a pin, midway between early and late
proc clock_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean arrival at the core clock's registers, macros left out
proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock lead: no register of clk has a clock arrival at $scene"
  }
  return [expr {$sum / $count}]
}

proc sram_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm A_CLK]
    }
  }
  if {[llength $pins] != 13} {
    error "clock lead: found [llength $pins] SRAM clock pins, expected 13"
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Write the lead of each SRAM clock pin at both corners
proc report_sram_lead {block file_name} {
  set lines {}
  foreach scene {slow fast} {
    set mean [register_mean $scene]
    lappend lines [format "%s corner: mean register arrival %.3f ns" $scene $mean]
    foreach iterm [sram_clock_pins $block] {
      set arrival [clock_arrival [iterm_name $iterm] $scene]
      lappend lines [format "  %-36s arrival %.3f ns, lead %.3f ns" [iterm_name $iterm] $arrival [expr {$mean - $arrival}]]
    }
  }
  set report [open $file_name w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}
