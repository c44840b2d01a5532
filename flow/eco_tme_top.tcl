# ============================================================================
# eco_tme_top.tcl
# Fill and checkpoint of the routed top
# ============================================================================
# The top's routing stage repairs setup and hold on its global routes. A
# repair on extracted parasitics, as the partitions have it, reroutes every
# net of the top and is not run here: the stage places the fillers and
# keeps the routed database.

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint 5_3_route
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint and reports
# ============================================================================

save_checkpoint 5_4_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
read_spef $build_dir/5_4_eco.spef
read_constraints
set_propagated_clock [all_clocks]
write_report $build_dir/reports/5_4_eco_area.rpt [area_report eco $macro_halo]
report_timing_summary $build_dir/reports/5_4_eco_timing.rpt
write_corner_summary $build_dir/reports/5_4_eco_corners.rpt
