# ============================================================================
# flat_netlist.tcl
# Netlist of a placed checkpoint for flat timing
# ============================================================================

read_db $::env(CHECKPOINT_DB)
write_verilog $::env(NETLIST)
