# tme_entry: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 36000                    # twice the 18,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; 2% is left to the top

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Each SRAM at full access, an estimate
[power]
macro_mw.fakeram_256x128 = 1.5

# Clock, functional mode
[[timing.clock]]
name           = "clk_match"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0334]

# Clock, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline fixed at RTL freeze from 54% utilization (54.432 x 231.120 um)
[[goal]]
figure = "die_area_um2"
max    = 12581
