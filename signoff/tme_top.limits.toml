# tme_top: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 18000                      # top logic only: twice the 9,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; 1% is left to the partitions

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # longest bound on a crossing or an asynchronous input

# Clocks, functional mode
[[timing.clock]]
name           = "clk_match"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name           = "clk_pass"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_csr"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports, functional mode
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "post_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rxd_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Ports, scan shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the top-level testbench
[[goal]]
figure = "bench_cycles_per_request"
max    = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 17

# Outline fixed at RTL freeze: 54% utilization in each partition, channels of
# 12 um at most, 3:2 landscape (401.760 x 265.680 um)
[[goal]]
figure = "die_area_um2"
max    = 106740

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.45
max    = 1.55
