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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_corner_summary $build_dir/reports/5_4_eco_before.rpt

remove_fillers

# ============================================================================
# Repair
# ============================================================================
# The scan enable is freed for hold, as in the earlier stages.

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer 0.40
set_global_routing_layer_adjustment M3-$max_routing_layer 0.25

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10
read_constraints
set_propagated_clock [all_clocks]
detailed_placement

# ============================================================================
# Routing again
# ============================================================================
# The detailed router does not take the old wires of unchanged nets as
# given: left in place, they clashed with the new routes by the hundred
# thousand. Every signal wire is removed, and the nets are routed again
# along the global routes, which the repair has updated.

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The guides restored from the database leave a few edges over capacity,
# which the detailed router absorbs.
global_route -end_incremental -allow_congestion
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
# Checkpoint and reports
# ============================================================================
# Saved ahead of extraction, which drops the router's patches.

save_checkpoint 5_4_eco
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_report $build_dir/reports/5_4_eco_area.rpt [area_report eco $macro_halo]
report_timing_summary $build_dir/reports/5_4_eco_timing.rpt
write_corner_summary $build_dir/reports/5_4_eco_corners.rpt
