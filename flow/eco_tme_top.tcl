# ============================================================================
# eco_tme_top.tcl
# Timing repair of the routed top on extracted parasitics, then fill
# ============================================================================
# The top's routing stage repairs setup and hold on its global routes, and
# its input hold read 15 ps worse at sign-off (run S6). This stage reads the
# extracted parasitics back from SPEF, as sign-off does, and repairs what
# still fails. Unlike the partitions' ECO it reroutes only the nets whose
# pins were added, resized or moved: a full reroute of the top takes most
# of an hour. Where nothing fails, it only places the fillers.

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
write_spef $build_dir/5_4_eco_routed.spef
read_spef $build_dir/5_4_eco_routed.spef
read_constraints
set_propagated_clock [all_clocks]
write_corner_summary $build_dir/reports/5_4_eco_before.rpt

# Margins as at the partitions: setup for the budget reference that
# sign-off picks one corner at a time, hold for the flat analysis.
set setup_margin 20
set hold_margin  10

unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
set hold_worst  [sta::worst_slack -min]
read_constraints
set_propagated_clock [all_clocks]
set setup_worst [sta::worst_slack -max]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]

if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {

  # ==========================================================================
  # Snapshot of every instance and net, to find what the repair touches
  # ==========================================================================

  proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
  }
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set before_insts [instance_state]
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before_nets [$net getName] [net_pins $net]
    }
  }

  # ==========================================================================
  # Repair
  # ==========================================================================

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer 0.40
  set_global_routing_layer_adjustment M3-$max_routing_layer 0.25
  source flow/over_partitions.tcl
  global_route -start_incremental

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 10
  read_constraints
  set_propagated_clock [all_clocks]
  detailed_placement

  # ==========================================================================
  # Nets to route again
  # ==========================================================================
  # A net is rerouted where an instance on it was added, resized or moved,
  # or where its pins changed.

  set after_insts [instance_state]
  set changed {}
  dict for {name state} $after_insts {
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $changed] instances added, resized or moved, $rerouted nets to route again"

  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/5_4_eco_drc.rpt -verbose 1
}

# ============================================================================
# Fill
# ============================================================================

filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint and reports
# ============================================================================
# Saved ahead of extraction, which drops the router's patches.

save_checkpoint 5_4_eco
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
read_spef $build_dir/5_4_eco.spef
read_constraints
set_propagated_clock [all_clocks]
write_report $build_dir/reports/5_4_eco_area.rpt [area_report eco $macro_halo]
report_timing_summary $build_dir/reports/5_4_eco_timing.rpt
write_corner_summary $build_dir/reports/5_4_eco_corners.rpt
