# ============================================================================
# tme_top.shift.sdc
# Top-level constraints, scan shift
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_match -period 10000 [get_ports clk_match]
create_clock -name clk_pass  -period 10000 [get_ports clk_pass]
create_clock -name clk_csr   -period 10000 [get_ports clk_csr]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8.0 [all_clocks]

# ---------------------------------------------------------------- test controls
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- pins and crossings
set scan_budget 4000
source [file join [file dirname [info script]] tme_top.budget.tcl]
source [file join [file dirname [info script]] tme_top.crossings.tcl]

# ---------------------------------------------------------------- test mode
set_input_delay {*}[at_mean_arrival clk_match] -max 4000 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk_match] -min 0    [get_ports test_mode]
