# ============================================================================
# fix.tcl
# Last repair of the routed database on its own extracted parasitics
# ============================================================================
# The ECO stage repairs on the parasitics extracted before it reroutes, and
# the cells it adds are sized on wire-load estimates. After its reroute the
# entry showed 23 pins over the slew limit, up to 0.367 ns, and one input
# path 22 ps short, behind hold buffers (run S7). This stage extracts the
# routed database, reads it back from SPEF as sign-off does, and where
# setup, hold, slew or capacitance still fails it repairs them and routes
# every signal net again (reroute.tcl). Where nothing fails it keeps the
# database as it is.

source flow/corners.tcl
source flow/report.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_checkpoint 5_4_eco
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
if {$level_kind eq "top"} {
  source flow/over_partitions.tcl
}

proc read_extracted {name} {
  global build_dir kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  read_constraints
  set_propagated_clock [all_clocks]
}

# Setup in the functional mode; hold with the scan enable and test mode
# free, as the repairs see it.
proc misses {} {
  global scan_enable_port
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  set hold [sta::worst_slack -min]
  read_constraints
  set_propagated_clock [all_clocks]
  return [list setup $setup hold $hold slew [sta::max_slew_violation_count] \
            capacitance [sta::max_capacitance_violation_count]]
}

define_process_corner -ext_model_index 0 X
read_extracted 5_5_fix_routed
write_corner_summary $build_dir/reports/5_5_fix_before.rpt
set before [misses]
puts "fix: before, [join [lmap {key value} $before {format {%s %.1f} $key $value}] {, }]"

# At the top the ECO stage already repairs on extracted parasitics, and a
# second full reroute of the top would take most of another hour, so there
# this stage only reports.
set repaired [expr {$level_kind ne "top"
                    && ([dict get $before setup] < 0 || [dict get $before hold] < 0
                        || [dict get $before slew] > 0 || [dict get $before capacitance] > 0)}]
if {$repaired} {
  remove_fillers

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer 0.40
  set_global_routing_layer_adjustment M3-$max_routing_layer 0.25
  global_route -start_incremental

  # Slew first, then setup without removing the hold buffers that the ECO
  # placed, then hold only where setup allows it.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  read_constraints
  set_propagated_clock [all_clocks]
  detailed_placement

  reroute_signal_nets $build_dir/reports/5_5_fix_drc.rpt

  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}

# ============================================================================
# Checkpoint and reports
# ============================================================================
# Saved ahead of extraction, which drops the router's patches. Without a
# repair the extraction above has already dropped them from this session's
# database, so the ECO's database is copied as it is: saved from here, the
# slice lost its patches and showed 8,313 M2 minimum-area and 4,500 corner
# spacing markers (run S8).

if {$repaired} {
  save_checkpoint 5_5_fix
} else {
  file copy -force $build_dir/5_4_eco.odb $build_dir/5_5_fix.odb
}
read_extracted 5_5_fix
set after [misses]
puts "fix: after, [join [lmap {key value} $after {format {%s %.1f} $key $value}] {, }]"
write_report $build_dir/reports/5_5_fix_area.rpt [area_report fix $macro_halo]
report_timing_summary $build_dir/reports/5_5_fix_timing.rpt
write_corner_summary $build_dir/reports/5_5_fix_corners.rpt
