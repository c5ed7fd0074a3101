# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each flop; a flop whose Q_N is unused takes the smaller Q-only twin
set twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set q_only [dict create sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_replace: port scan_en is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops first, since the loop below changes the instance list
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops $inst
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match sg13g2_sdf* $master] && ![string match *lgcp* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others] > 0} {
  error "scan_replace: sequential cells without a scan twin: [lrange $others 0 9]"
}

# Rebuild each flop as its scan twin under the same name
set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [dict get $twins [[$inst getMaster] getName]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q_N] && [dict exists $q_only $twin]} {
    set twin [dict get $q_only $twin]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr count
}
puts "scan_replace: $count flops replaced by scan flops"

# Test enable of the clock gates that synthesis added (doc/plan.rst, Power)
# The RTL's own gates take scan_en through their wrapper; a gate that
# synthesis made from a register enable has its test enable tied low, and in
# shift mode its registers would get no clock. Each such test enable joins
# scan_en, and a tie cell that then drives nothing goes.
set joined 0
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set freed {}
foreach inst $gates {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $enable_net} {
    continue
  }
  $sce disconnect
  $sce connect $enable_net
  incr joined
  if {$net ne "NULL" && [lsearch -exact $freed $net] < 0} {
    lappend freed $net
  }
}
set ties_removed 0
foreach net $freed {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_replace: $joined clock gate test enables joined to scan_en, $ties_removed tie cells removed"
