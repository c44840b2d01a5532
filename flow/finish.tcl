# ============================================================================
# finish.tcl
# Final database, DEF, netlist and extracted timing
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
# The top's last repair (flat_eco.tcl) follows its fix stage.
load_checkpoint [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_5_fix"}]
set_propagated_clock [all_clocks]

# ============================================================================
# Final views
# ============================================================================
# Written before extraction, which drops the router's patches.

save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of extraction rules, used at both corners.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

write_report $build_dir/reports/6_final_area.rpt [area_report final $macro_halo]
report_timing_summary $build_dir/reports/6_final_timing.rpt
write_corner_summary $build_dir/reports/6_final_corners.rpt
report_clock_skew -digits 1 > $build_dir/reports/6_final_skew.rpt
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
