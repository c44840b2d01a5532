# ============================================================================
# tme_entry.budget.tcl
# Entry port budgets, shared by both modes
# ============================================================================

source [file join [file dirname [info script]] tme_common.tcl]

# ---------------------------------------------------------------- port drive
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------- SRAM derate
# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Budgets against the mean clock arrival, in ps outside the entry
# ============================================================================

source /opt/signoff/sdc.tcl
set match [at_mean_arrival clk_match]

# ---------------------------------------------------------------- header, west pins
set_input_delay  {*}$match -max 500 [get_ports {hdr_valid hdr_data*}]
set_input_delay  {*}$match -min 0   [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$match -max 500 [get_ports hdr_ready]
set_output_delay {*}$match -min 0   [get_ports hdr_ready]

# ---------------------------------------------------------------- post, west pins
set_input_delay  {*}$match -max 660 [get_ports {post_valid post_data*}]
set_input_delay  {*}$match -min 0   [get_ports {post_valid post_data*}]
set_output_delay {*}$match -max 660 [get_ports post_ready]
set_output_delay {*}$match -min 0   [get_ports post_ready]

# ---------------------------------------------------------------- command, to the station
set_output_delay {*}$match -max 650 [get_ports cmd_*]
set_output_delay {*}$match -min 0   [get_ports cmd_*]

# ---------------------------------------------------------------- winner, from the merge
set_input_delay  {*}$match -max 350 [get_ports win_*]
set_input_delay  {*}$match -min 0   [get_ports win_*]

# ---------------------------------------------------------------- commit and epoch, to the slices
set_output_delay {*}$match -max 877 [get_ports {commit_* epoch}]
set_output_delay {*}$match -min 0   [get_ports {commit_* epoch}]

# ---------------------------------------------------------------- result, to the result station
set_output_delay {*}$match -max 500 [get_ports {result_valid result_data*}]
set_output_delay {*}$match -min 0   [get_ports {result_valid result_data*}]
set_input_delay  {*}$match -max 500 [get_ports result_credit]
set_input_delay  {*}$match -min 0   [get_ports result_credit]

# ---------------------------------------------------------------- table clear done
set_input_delay  {*}$match -max 500 [get_ports tables_ready]
set_input_delay  {*}$match -min 0   [get_ports tables_ready]

# ---------------------------------------------------------------- register bus
set_input_delay  {*}$match -max 500 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$match -min 0   [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$match -max 500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$match -min 0   [get_ports {reg_ack reg_rdata*}]

# ---------------------------------------------------------------- synchronized reset
set_input_delay  {*}$match -max 450 [get_ports rst_match_n]
set_input_delay  {*}$match -min 0   [get_ports rst_match_n]

# ---------------------------------------------------------------- scan chains
set_input_delay  {*}$match -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$match -min 0            [get_ports scan_in*]
set_output_delay {*}$match -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$match -min 0            [get_ports scan_out*]
