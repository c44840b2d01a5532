# ============================================================================
# place.tcl
# Timing-driven placement, repair and legalization
# ============================================================================

source flow/common.tcl
source flow/report.tcl
source flow/mirror.tcl
load_checkpoint 3_pdn

set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# ============================================================================
# Global placement
# ============================================================================

remove_buffers
buffer_ports

# Cells that the floorplan placed stay put until legalization.
set preplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_physical_only [$inst getMaster]]} {
    $inst setPlacementStatus FIRM
    lappend preplaced $inst
  }
}

set_dont_use $slvt_cells
global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

foreach inst $preplaced {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Electrical and timing repair
# ============================================================================
# SLVT stays barred while slews and loads are mended, and is allowed only
# for setup repair on critical paths.

# The scan enable is held constant in the functional constraints, which
# would leave its net unbuffered. It is freed for the repair and the
# constraints are read again afterwards.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints
estimate_parasitics -placement

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
mirror_for_wirelength
check_placement -verbose
estimate_parasitics -placement

# Buffers from repair have no supply yet.
global_connect

# ============================================================================
# Reports and checkpoint
# ============================================================================

write_report $build_dir/reports/4_place_area.rpt [area_report placement $macro_halo]
report_timing_summary $build_dir/reports/4_place_timing.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 4_place
