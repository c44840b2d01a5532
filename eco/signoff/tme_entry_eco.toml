# ============================================================================
# tme_entry_eco.toml
# Sign-off configuration of the entry with the scan redirect ECO
# Runs at commit 39eebdf from signoff/ (eco/eco.mk); no build or CI step reads it.
# ============================================================================

include = ["signoff/tme_entry.limits.toml", "signoff/tme_entry_eco.frozen.toml"]
design  = "build/eco/designs/tme_entry.json"

# ---------------------------------------------------------------- build outputs
[files]
synth = "build/eco/tme_entry/1_synth.v"
odb   = "build/eco/tme_entry/6_final.odb"
gds   = "build/eco/tme_entry/6_final.gds"

# ---------------------------------------------------------------- frozen layout
# The [frozen] table is signoff/tme_entry_eco.frozen.toml, written by
# 'make eco-frozen' from the ECO's change report: ports, pins, outline,
# the clock tree and the placement of every released cell are kept, except
# the new flops and the cells that the ECO removed or moved.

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

# ---------------------------------------------------------------- ECO targets
# The case-24 rate and the wait with one receive ahead come from the cycle
# plan of the scan redirect (specification, scan redirect on release). Every
# other bench figure stays as released (run E6) or better.
[[goal]]
figure = "bench_cycles_per_request_compaction"
max    = 16.013

[[goal]]
figure = "bench_post_wait_cycles_first_move"
max    = 58

[[goal]]
figure = "bench_post_wait_cycles_longest_chain"
max    = 14379

[[goal]]
figure = "bench_cycles_per_request"
max    = 2.0

[[goal]]
figure = "bench_cycles_per_request_one_pass"
max    = 1.997

[[goal]]
figure = "bench_latency_cycles"
max    = 13

# ---------------------------------------------------------------- scan
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "chains are stitched and flops swapped for scan flops after synthesis"

# ---------------------------------------------------------------- memories
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- constant and unread ports
# Result bits 13:0 are reserved and read as zero. The status field takes only
# the values 0 and 1, so its bits 20:19 stay zero, and the slot field is 11
# bits wide for 1,024 slots, so its top bit 31 stays zero.
[[allow]]
what   = "constant_output"
names  = [
  "result_data[0]", "result_data[1]", "result_data[2]", "result_data[3]", "result_data[4]", "result_data[5]",
  "result_data[6]", "result_data[7]", "result_data[8]", "result_data[9]", "result_data[10]", "result_data[11]",
  "result_data[12]", "result_data[13]", "result_data[19]", "result_data[20]", "result_data[31]",
]
reason = "reserved result bits, and the unused top values of the status and slot fields (interface, result format)"

# Post bits 13:0 are reserved, and the register address counts bytes of
# 32-bit registers, so its two low bits are ignored.
[[allow]]
what   = "unread_input"
names  = [
  "post_data[0]", "post_data[1]", "post_data[2]", "post_data[3]", "post_data[4]", "post_data[5]",
  "post_data[6]", "post_data[7]", "post_data[8]", "post_data[9]", "post_data[10]", "post_data[11]",
  "post_data[12]", "post_data[13]", "reg_addr[0]", "reg_addr[1]",
]
reason = "reserved post bits, and the byte offset within a 32-bit register (interface, post format and register port)"

# Key words read zero in bits 7:0, so of the write data's low byte only CTRL's
# enable (bit 0) and STATUS's key_refused (bit 2) are stored.
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]"]
reason = "write-data bits that no register stores: the hash keys hold bits 31:8 only (specification, hash; interface, hash keys)"

# ---------------------------------------------------------------- power
# Activity of the workload run up to the end of its one-pass mix, ahead of
# the key loads
[power]
to_ns = "one_pass_end_ns"
