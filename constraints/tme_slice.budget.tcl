# ============================================================================
# tme_slice.budget.tcl
# Slice port budgets, shared by both modes
# ============================================================================

source [file join [file dirname [info script]] tme_common.tcl]

# ---------------------------------------------------------------- port drive
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------- SRAM derate
# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Budgets against the mean clock arrival, in ps outside the slice
# ============================================================================

source /opt/signoff/sdc.tcl
set match [at_mean_arrival clk_match]

# ---------------------------------------------------------------- command, from the station
set_input_delay  {*}$match -max 300 [get_ports cmd_*]
set_input_delay  {*}$match -min 0   [get_ports cmd_*]

# ---------------------------------------------------------------- candidates, to the merge
set_output_delay {*}$match -max 780 [get_ports cand_*]
set_output_delay {*}$match -min 0   [get_ports cand_*]

# ---------------------------------------------------------------- reservation, from the merge
set_input_delay  {*}$match -max 300 [get_ports rsv_*]
set_input_delay  {*}$match -min 0   [get_ports rsv_*]

# ---------------------------------------------------------------- commit and epoch, from the entry
set_input_delay  {*}$match -max 500 [get_ports {commit_* epoch}]
set_input_delay  {*}$match -min 0   [get_ports {commit_* epoch}]

# ---------------------------------------------------------------- table clear
set_output_delay {*}$match -max 500 [get_ports init_done]
set_output_delay {*}$match -min 0   [get_ports init_done]

# ---------------------------------------------------------------- synchronized reset
set_input_delay  {*}$match -max 450 [get_ports rst_match_n]
set_input_delay  {*}$match -min 0   [get_ports rst_match_n]

# ---------------------------------------------------------------- scan chains
set_input_delay  {*}$match -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$match -min 0            [get_ports scan_in*]
set_output_delay {*}$match -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$match -min 0            [get_ports scan_out*]
