# ============================================================================
# scan.tcl
# Scan chains stitched by location
# ============================================================================

source flow/common.tcl
source flow/report.tcl
load_checkpoint 4_place

set block [ord::get_db_block]
set db    [ord::get_db]

# The level's own chains are the scan_out bits that the RTL ties low. At
# the top the other bits come from the partitions' chains.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] && [tied_low [$bterm getNet]]} {
    lappend chain_ports $bit
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "scan: $top_module has no scan_out bit tied low"
}
puts "scan: chains on scan_out bits $chain_ports"
set chain_limit 600
set port_buffer BUFx2_ASAP7_75t_R

# ============================================================================
# Scan flops by clock domain
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back through buffers and clock gates to the port that feeds the pin.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*        { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB*  { set net [[$inst findITerm A] getNet] }
      default     { return [$inst getName] }
    }
  }
  return [$net getName]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}

set flop_total 0
dict for {root flops} $domains {
  incr flop_total [llength $flops]
  puts "scan: domain $root has [llength $flops] flops"
}

# ============================================================================
# Chains per domain
# ============================================================================
# Chains are shared out by flop count, at least one a domain.

set domain_chains [dict create]
set assigned 0
dict for {root flops} $domains {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($flop_total))))}]
  dict set domain_chains $root $share
  incr assigned $share
}
while {$assigned != $chain_count} {
  set largest ""
  dict for {root flops} $domains {
    set per_chain [expr {[llength $flops] / double([dict get $domain_chains $root])}]
    if {$assigned > $chain_count} {
      if {[dict get $domain_chains $root] > 1 && ($largest eq "" || $per_chain < $best)} {
        set largest $root
        set best $per_chain
      }
    } elseif {$largest eq "" || $per_chain > $best} {
      set largest $root
      set best $per_chain
    }
  }
  if {$largest eq ""} {
    error "scan: $chain_count chains cannot serve [dict size $domains] clock domains"
  }
  dict incr domain_chains $largest [expr {$assigned > $chain_count ? -1 : 1}]
  incr assigned [expr {$assigned > $chain_count ? -1 : 1}]
}

# A level may fix the scan_out bits of each domain instead.
if {[info exists scan_domain_ports]} {
  if {[lsort [dict keys $scan_domain_ports]] ne [lsort [dict keys $domains]]
      || [lsort -integer [concat {*}[dict values $scan_domain_ports]]] ne $chain_ports} {
    error "scan: scan_domain_ports does not match the domains [dict keys $domains] and bits $chain_ports"
  }
  dict for {root bits} $scan_domain_ports {
    dict set domain_chains $root [llength $bits]
  }
}

# ============================================================================
# Ordering by location
# ============================================================================
# Each domain is cut into vertical stripes of equal flop count. A chain runs
# up the west half of its stripe and back down the east half, so it starts
# and ends on the south edge, near the scan ports.

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }

proc by_x {a b} { return [expr {[inst_x $a] - [inst_x $b]}] }
proc by_y {a b} { return [expr {[inst_y $a] - [inst_y $b]}] }

# A synchronizer's first stage may be metastable, so it never drives scan_out.
proc is_first_sync_stage {inst} {
  return [regexp {sync[^.]*\.stage1} [$inst getName]]
}

set chains {}
dict for {root flops} $domains {
  set stripes [dict get $domain_chains $root]
  set sorted [lsort -command by_x $flops]
  set total [llength $sorted]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last  [expr {($stripe + 1) * $total / $stripes - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command by_y [lrange $members $half end]]
    set order [concat $west $east]

    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [is_first_sync_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr tail -1
    }
    if {[is_first_sync_stage [lindex $order end]]} {
      error "scan: chain of $root holds only synchronizer first stages"
    }
    lappend chains [list $root $order]
  }
}

# ============================================================================
# Port buffers
# ============================================================================

set buffer_master [$db findMaster $port_buffer]
set core [$block getCoreArea]

# The buffer is dropped at the port and legalized with the rest.
proc port_buffer {bterm name} {
  global block buffer_master core
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ============================================================================
# Stitching
# ============================================================================
# SDFH has only QN, so each flop's QN feeds the next SI and the data is
# inverted at every stage.

set report_lines {}
lappend report_lines "scan chains: $top_module"
lappend report_lines "Each stage inverts: SI of a flop takes QN of the one before it."
lappend report_lines "Flops are listed from scan_in to scan_out."

set tie_nets {}
set chain_indices {}
foreach chain $chains {
  set root [lindex $chain 0]
  if {[info exists scan_domain_ports]} {
    lappend chain_indices [lindex [dict get $scan_domain_ports $root] 0]
    dict set scan_domain_ports $root [lrange [dict get $scan_domain_ports $root] 1 end]
  } else {
    lappend chain_indices [lindex $chain_ports [llength $chain_indices]]
  }
}

foreach chain $chains index $chain_indices {
  lassign $chain root order
  set length [llength $order]
  if {$length > $chain_limit * 1.05} {
    puts "scan: warning, chain $index holds $length flops"
  }

  # scan_in to the first SI
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    error "scan: port scan_in\[$index\] missing"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [port_buffer $in_port scan_input$index]
  set chain_net [odb::dbNet_create $block scan_chain${index}_in]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net

  # flop to flop
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }

  # last QN to scan_out, off the tie net that held the port low
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "scan: port scan_out\[$index\] missing"
  }
  lappend tie_nets [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$index\]_port"]
  $out_port connect $out_net
  set out_buffer [port_buffer $out_port scan_output$index]
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net

  lappend report_lines ""
  lappend report_lines [format "chain %d  clock %s  flops %d  scan_in\[%d\] to scan_out\[%d\]" \
    $index $root $length $index $index]
  set position 0
  foreach flop $order {
    lappend report_lines [format "  %4d  %s" $position [$flop getName]]
    incr position
  }
}

write_report $build_dir/reports/5_1_scan_chains.rpt [join $report_lines "\n"]

# ============================================================================
# Tie nets left by the ports
# ============================================================================
# A tie net that kept a port's name would be written out as that port
# beside the chain's own driver. One that still feeds logic, where
# synthesis shared the constant, is renamed; one that feeds nothing goes
# with its tie cell. The nets are taken in name order, because handles
# sort by address.

set tie_index 0
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    $net rename scan_tie_low$tie_index
    incr tie_index
  } else {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Legalization and checks
# ============================================================================

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_report $build_dir/reports/5_1_scan_area.rpt [area_report scan $macro_halo]
report_timing_summary $build_dir/reports/5_1_scan_timing.rpt

save_checkpoint 5_1_scan
