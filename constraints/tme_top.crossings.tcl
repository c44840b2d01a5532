# ============================================================================
# tme_top.crossings.tcl
# Asynchronous resets and register port crossings
# ============================================================================

# ---------------------------------------------------------------- resets
# The reset pins are asserted asynchronously and reach only the first stage of
# their synchronizers, so they carry a bound in place of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_match_n rst_pass_n rst_csr_n}]
# A reset pin has no clock, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_match_n rst_pass_n rst_csr_n}]

# ---------------------------------------------------------------- register port, clk_csr to clk_match
# The request flag is sampled by a two-flop synchronizer on clk_match. The
# bound keeps its wire short, so that the synchronizer has the settling time.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_csr_port.request_flag*] -to [get_clocks clk_match]
# The synchronizer tolerates any arrival, so the flag has no hold check.
set_false_path -hold \
  -from [get_cells u_csr_port.request_flag*] -to [get_clocks clk_match]

# Write enable, address and write data are held from before the request flag
# rises until after it falls, and are loaded on clk_match only once the flag
# has passed the synchronizer, two cycles later.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells {u_csr_port.hold_we* u_csr_port.hold_addr* u_csr_port.hold_wdata*}] \
  -to [get_clocks clk_match]
# Held data is stable while it is loaded, so it has no hold check.
set_false_path -hold \
  -from [get_cells {u_csr_port.hold_we* u_csr_port.hold_addr* u_csr_port.hold_wdata*}] \
  -to [get_clocks clk_match]

# ---------------------------------------------------------------- register port, clk_match to clk_csr
# The acknowledge flag is sampled by a two-flop synchronizer on clk_csr. The
# bound keeps its wire short, so that the synchronizer has the settling time.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_csr_access.acknowledge_flag*] -to [get_clocks clk_csr]
# The synchronizer tolerates any arrival, so the flag has no hold check.
set_false_path -hold \
  -from [get_cells u_csr_access.acknowledge_flag*] -to [get_clocks clk_csr]

# Read data is loaded a cycle before the acknowledge flag rises and is taken
# on clk_csr only once the flag has passed the synchronizer.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_csr_access.hold_rdata*] -to [get_clocks clk_csr]
# Held data is stable while it is loaded, so it has no hold check.
set_false_path -hold \
  -from [get_cells u_csr_access.hold_rdata*] -to [get_clocks clk_csr]
