# ============================================================================
# tme_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tme_slice.limits.toml"
design  = "designs/tme_slice.json"

# ---------------------------------------------------------------- build outputs
[files]
synth = "build/tme_slice/1_synth.v"
odb   = "build/tme_slice/6_final.odb"
gds   = "build/tme_slice/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_slice.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Outside shares of the partition, one set for all four copies
[[timing.port]]
name      = "cmd_*"
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "cand_*"
output_ns = [0.0, 0.780]

[[timing.port]]
name      = "rsv_*"
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "commit_*"
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "epoch"
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "init_done"
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rst_match_n"
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- scan
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "chains are stitched and flops swapped for scan flops after synthesis"

# ---------------------------------------------------------------- memories
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- power
# Activity of the workload run up to the end of its one-pass mix, ahead of
# the key loads
[power]
to_ns = "one_pass_end_ns"
