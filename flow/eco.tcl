# ============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint 5_3_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_corner_summary $build_dir/reports/5_4_eco_before.rpt

# ============================================================================
# Snapshot
# ============================================================================
# Every instance's master, place and pin nets, so that the nets of cells
# that the repair adds, removes, moves or resizes can be found afterwards.

proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# ============================================================================
# Repair
# ============================================================================
# The scan enable is freed for hold, as in the earlier stages.

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 5
read_constraints
set_propagated_clock [all_clocks]
detailed_placement

# ============================================================================
# Nets to route again
# ============================================================================

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach {pin net} [lindex $state 2] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 2] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net} [lindex $state 2] {
      dict set touched $net 1
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_4_eco_drc.rpt -verbose 1

# ============================================================================
# Fill
# ============================================================================
# Fillers only, no decap: decap placed after routing can break spacing to
# the wires. Each threshold voltage needs its own fillers for the implant.

filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# ============================================================================
# Reports and checkpoint
# ============================================================================

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_report $build_dir/reports/5_4_eco_area.rpt [area_report eco $macro_halo]
report_timing_summary $build_dir/reports/5_4_eco_timing.rpt
write_corner_summary $build_dir/reports/5_4_eco_corners.rpt

save_checkpoint 5_4_eco
