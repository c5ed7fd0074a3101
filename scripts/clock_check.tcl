# Clock insertion, skew and SRAM clock lead

# Read one corner of the layout
proc need_file {path} {
  if {![file readable $path]} {
    puts "clock_check: FAIL missing $path"
    exit 1
  }
}

set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
need_file $::env(CLOCK_DEF)
if {$::env(CLOCK_SPEF) ne "none"} {
  need_file $::env(CLOCK_SPEF)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram_corner slow_1p08V_125C
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set sram_corner fast_1p32V_m55C
}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_def $::env(CLOCK_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc
if {$::env(CLOCK_SPEF) ne "none"} {
  read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# Take the rising arrival of clk at a pin, midway between early and late
proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Collect the register and SRAM clock pins
set register_arrivals {}
set register_pins {}
set sram_arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  if {[string match */A_CLK [get_full_name $pin]]} {
    continue
  }
  lappend register_arrivals $arrival
  lappend register_pins [list $arrival [get_full_name $pin]]
}
foreach pin [get_pins *u_macro/A_CLK] {
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    dict set sram_arrivals [get_full_name $pin] $arrival
  }
}

set failures 0
if {[llength $register_arrivals] == 0} {
  puts "clock_check: FAIL no register of clk has a propagated arrival"
  exit 1
}
if {[dict size $sram_arrivals] != 13} {
  puts "clock_check: FAIL found [dict size $sram_arrivals] SRAM clock pins, expected 13"
  incr failures
}

# Report insertion and skew at the registers
set sorted [lsort -real $register_arrivals]
set least [lindex $sorted 0]
set most [lindex $sorted end]
set sum 0.0
foreach arrival $sorted {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $sorted]}]
set by_arrival [lsort -real -index 0 $register_pins]
puts [format "clock_check: earliest register %s, latest %s" [lindex $by_arrival 0 1] [lindex $by_arrival end 1]]
puts [format "clock_check: %s corner, %d registers of clk: insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
  $corner [llength $sorted] $least $most $mean [expr {$most - $least}]]

# Hold each SRAM clock pin to its lead over the register mean
# At the slow corner the plan asks for about 0.8 ns; 0.6 to 1.5 ns is accepted.
set lead_least 0.6
set lead_most 1.5
dict for {pin arrival} $sram_arrivals {
  set lead [expr {$mean - $arrival}]
  set verdict ""
  if {$corner eq "slow" && ($lead < $lead_least || $lead > $lead_most)} {
    set verdict " FAIL (outside $lead_least to $lead_most ns)"
    incr failures
  }
  puts [format "clock_check: %-36s arrival %.3f ns, lead %.3f ns%s" $pin $arrival $lead $verdict]
}

# Report the worst hold slack into each SRAM
foreach pin [dict keys $sram_arrivals] {
  set macro [string range $pin 0 [expr {[string last / $pin] - 1}]]
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_pins $macro/A_*] -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "clock_check: FAIL no hold path into $macro"
    incr failures
    continue
  }
  set verdict ""
  if {$slack < 0} {
    set verdict " FAIL"
    incr failures
  }
  puts [format "clock_check: %-36s worst hold slack %.3f ns%s" $macro $slack $verdict]
}

if {$failures} {
  puts "clock_check: FAIL ($failures failed)"
  exit 1
}
puts "clock_check: PASS"
