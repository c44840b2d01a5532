# ============================================================================
# tme_common.tcl
# Port load and on-chip variation of every level
# ============================================================================

# ---------------------------------------------------------------- port load
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
