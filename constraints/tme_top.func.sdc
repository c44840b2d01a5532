# ============================================================================
# tme_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_match -period 1111  [get_ports clk_match]
create_clock -name clk_pass  -period 1000  [get_ports clk_pass]
create_clock -name clk_csr   -period 10000 [get_ports clk_csr]

set_clock_uncertainty -setup 33.4 [get_clocks clk_match]
set_clock_uncertainty -setup 30.0 [get_clocks clk_pass]
set_clock_uncertainty -setup 300  [get_clocks clk_csr]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ---------------------------------------------------------------- test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- pins and crossings
set scan_budget 300
source [file join [file dirname [info script]] tme_top.budget.tcl]
source [file join [file dirname [info script]] tme_top.crossings.tcl]
