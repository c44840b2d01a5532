# ============================================================================
# tme_entry.toml
# Sign-off configuration of the entry partition
# ============================================================================

include = "signoff/tme_entry.limits.toml"
design  = "designs/tme_entry.json"

# ---------------------------------------------------------------- build outputs
[files]
synth = "build/tme_entry/1_synth.v"
odb   = "build/tme_entry/6_final.odb"
gds   = "build/tme_entry/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tme_entry.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_entry.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Outside shares of the partition
[[timing.port]]
name      = "hdr_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "post_*"
input_ns  = [0.0, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name      = "cmd_*"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "win_*"
input_ns  = [0.0, 0.350]

[[timing.port]]
name      = "commit_*"
output_ns = [0.0, 0.877]

[[timing.port]]
name      = "epoch"
output_ns = [0.0, 0.877]

[[timing.port]]
name      = "result_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "tables_ready"
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "reg_*"
input_ns  = [0.0, 0.500]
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
