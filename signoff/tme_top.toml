# ============================================================================
# tme_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tme_top.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- build outputs
[files]
synth = "build/tme_top/1_synth.v"
odb   = "build/tme_top/6_final.odb"
gds   = "build/tme_top/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_top.shift.sdc"]

# ---------------------------------------------------------------- pins in shift
# The specification budgets the functional pins in functional mode only, and
# they keep the same outside shares in shift.
[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "post_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rxd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- scan and test ports
# Outside shares for the pins that the specification leaves open
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "chains are stitched and flops swapped for scan flops after synthesis"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_match_n", "rst_pass_n", "rst_csr_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_match_n", "rst_pass_n", "rst_csr_n"]
modes  = ["shift"]
reason = "in shift the scan mux ahead of each synchronizer's first stage selects the chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request_flag", "u_csr_access.acknowledge_flag"]
reason = "four-phase handshake flags of the register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.hold_we", "u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_csr_access.hold_rdata"]
reason = "held stable across the handshake and loaded only on the synchronized flag"

# ---------------------------------------------------------------- memories and partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tme_slice"
lef  = "build/tme_slice/abstract/tme_slice.lef"
gds  = "build/tme_slice/6_final.gds"
lib  = { slow = "build/tme_slice/abstract/tme_slice_SS.lib", fast = "build/tme_slice/abstract/tme_slice_FF.lib" }

[[macro]]
name = "tme_entry"
lef  = "build/tme_entry/abstract/tme_entry.lef"
gds  = "build/tme_entry/6_final.gds"
lib  = { slow = "build/tme_entry/abstract/tme_entry_SS.lib", fast = "build/tme_entry/abstract/tme_entry_FF.lib" }
