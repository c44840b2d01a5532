# ============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint 5_2_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# ============================================================================
# Global routing
# ============================================================================
# M2 carries the rails' vias and most pin access, so it keeps more spare
# capacity than the layers above.

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer 0.40
set_global_routing_layer_adjustment M3-$max_routing_layer 0.25

global_route -congestion_report_file $build_dir/reports/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
write_corner_summary $build_dir/reports/5_3_groute_corners.rpt

# Timing is not repaired on global routes: repair_timing there stopped
# with GRT-0228 inside the incremental router.

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 3
check_antennas -report_file $build_dir/reports/5_3_antenna_groute.rpt

# ============================================================================
# Detailed routing
# ============================================================================

# Threads come from openroad -threads.
detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt \
  -output_maze $build_dir/reports/5_3_route_maze.log \
  -verbose 1
check_antennas -report_file $build_dir/reports/5_3_antenna.rpt

# ============================================================================
# Fill
# ============================================================================
# Fillers only, no decap: decap placed after routing can break spacing to
# the wires.

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ============================================================================
# Reports and checkpoint
# ============================================================================

estimate_parasitics -global_routing
write_report $build_dir/reports/5_3_route_area.rpt [area_report routing $macro_halo]
report_timing_summary $build_dir/reports/5_3_route_timing.rpt
write_corner_summary $build_dir/reports/5_3_route_corners.rpt

save_checkpoint 5_3_route
