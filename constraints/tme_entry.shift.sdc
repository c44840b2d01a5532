# ============================================================================
# tme_entry.shift.sdc
# Entry partition constraints, scan shift
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk_match -period 10000 [get_ports clk_match]
set_clock_uncertainty -setup 300 [get_clocks clk_match]
set_clock_uncertainty -hold  8.0 [get_clocks clk_match]

# ---------------------------------------------------------------- test controls
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- interfaces
set scan_budget 5000
source [file join [file dirname [info script]] tme_entry.budget.tcl]

# ---------------------------------------------------------------- test mode
set_input_delay {*}[at_mean_arrival clk_match] -max 5000 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk_match] -min 0    [get_ports test_mode]
