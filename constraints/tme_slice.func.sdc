# ============================================================================
# tme_slice.func.sdc
# Slice partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk_match -period 1111 [get_ports clk_match]
set_clock_uncertainty -setup 33.4 [get_clocks clk_match]
set_clock_uncertainty -hold  8.0  [get_clocks clk_match]

# ---------------------------------------------------------------- test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- interfaces
set scan_budget 500
source [file join [file dirname [info script]] tme_slice.budget.tcl]
