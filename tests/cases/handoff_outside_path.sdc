# ============================================================================
# handoff_outside_path.sdc
# Slice SDC that still sources the sign-off helper
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk_match -period 1111 [get_ports {clk_match}]
set_clock_uncertainty -setup 33.4 clk_match
set_clock_uncertainty -hold 8.0 clk_match
set_propagated_clock [get_clocks {clk_match}]

# ---------------------------------------------------------------- command, from the station
# The budget is left against the helper's reference register, which names a
# file outside the hand-off folder and needs the project's Tcl.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_match] -max 300 [get_ports {cmd_*}]
set_input_delay {*}[at_mean_arrival clk_match] -min 0   [get_ports {cmd_*}]
