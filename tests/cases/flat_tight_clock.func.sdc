# ============================================================================
# flat_tight_clock.func.sdc
# Top constraints with a match clock too fast to meet
# ============================================================================

# ---------------------------------------------------------------- clocks
# The match clock runs at 700 ps in place of 1111 ps, which no placed or
# routed database of the engine meets.
create_clock -name clk_match -period 700   [get_ports clk_match]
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
set constraints_dir [file join [file dirname [info script]] .. .. constraints]
set scan_budget 300
source [file join $constraints_dir tme_top.budget.tcl]
source [file join $constraints_dir tme_top.crossings.tcl]
