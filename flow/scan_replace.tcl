# ============================================================================
# scan_replace.tcl
# Plain flops swapped for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net of the level's port
set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} {
  error "scan: port $scan_enable_port missing on $top_module"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block $scan_enable_port]
  $scan_port connect $scan_net
}

# Each SI is tied to the flop's own QN until the chains are stitched. That
# needs no tie cell and no shared net, and the stitch step only moves SI.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> family vt]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $family]_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr replaced
}

puts "scan: $replaced flops replaced by scan flops"
