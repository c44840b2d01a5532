# ============================================================================
# tme_top.budget.tcl
# Top-level pin budgets, shared by both modes
# ============================================================================

source [file join [file dirname [info script]] tme_common.tcl]

# ---------------------------------------------------------------- port drive
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Budgets against the mean clock arrival, in ps outside the die
# ============================================================================

source /opt/signoff/sdc.tcl
set match [at_mean_arrival clk_match]
set pass  [at_mean_arrival clk_pass]
set csr   [at_mean_arrival clk_csr]

# ---------------------------------------------------------------- header, west
set_input_delay  {*}$match -max 450 [get_ports {hdr_valid hdr_data*}]
set_input_delay  {*}$match -min 0   [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$match -max 450 [get_ports hdr_ready]
set_output_delay {*}$match -min 0   [get_ports hdr_ready]

# ---------------------------------------------------------------- post, west
set_input_delay  {*}$match -max 610 [get_ports {post_valid post_data*}]
set_input_delay  {*}$match -min 0   [get_ports {post_valid post_data*}]
set_output_delay {*}$match -max 610 [get_ports post_ready]
set_output_delay {*}$match -min 0   [get_ports post_ready]

# ---------------------------------------------------------------- result, east
set_input_delay  {*}$match -max 500 [get_ports res_ready]
set_input_delay  {*}$match -min 0   [get_ports res_ready]
set_output_delay {*}$match -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$match -min 0   [get_ports {res_valid res_data*}]

# ---------------------------------------------------------------- pass-through, north to south
set_input_delay  {*}$pass  -max 500 [get_ports rxd_in*]
set_input_delay  {*}$pass  -min 0   [get_ports rxd_in*]
set_output_delay {*}$pass  -max 500 [get_ports rxd_out*]
set_output_delay {*}$pass  -min 0   [get_ports rxd_out*]

# ---------------------------------------------------------------- register port, south
set_input_delay  {*}$csr   -max 4000 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay  {*}$csr   -min 0    [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$csr   -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr   -min 0    [get_ports {csr_ack csr_rdata*}]

# ---------------------------------------------------------------- scan chains, south
# Bits 0 to 42 are clk_match chains, 43 to 46 clk_pass and 47 clk_csr.
set pass_scan_in   [get_ports {scan_in[43] scan_in[44] scan_in[45] scan_in[46]}]
set pass_scan_out  [get_ports {scan_out[43] scan_out[44] scan_out[45] scan_out[46]}]
set csr_scan_in    [get_ports {scan_in[47]}]
set csr_scan_out   [get_ports {scan_out[47]}]
set match_scan_in  [delete_from_list [get_ports scan_in*]  [concat $pass_scan_in $csr_scan_in]]
set match_scan_out [delete_from_list [get_ports scan_out*] [concat $pass_scan_out $csr_scan_out]]

set_input_delay  {*}$match -max $scan_budget $match_scan_in
set_input_delay  {*}$match -min 0            $match_scan_in
set_output_delay {*}$match -max $scan_budget $match_scan_out
set_output_delay {*}$match -min 0            $match_scan_out
set_input_delay  {*}$pass  -max $scan_budget $pass_scan_in
set_input_delay  {*}$pass  -min 0            $pass_scan_in
set_output_delay {*}$pass  -max $scan_budget $pass_scan_out
set_output_delay {*}$pass  -min 0            $pass_scan_out
set_input_delay  {*}$csr   -max $scan_budget $csr_scan_in
set_input_delay  {*}$csr   -min 0            $csr_scan_in
set_output_delay {*}$csr   -max $scan_budget $csr_scan_out
set_output_delay {*}$csr   -min 0            $csr_scan_out
