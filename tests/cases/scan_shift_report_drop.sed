# ============================================================================
# scan_shift_report_drop.sed
# Chain report copy missing its last flop of chain 4
# ============================================================================
# The dropped flop stays in the netlist and in the chain, so the check must
# find it outside every chain and the chain one flop longer than reported.

/^chain 4 /,/^$/{
  /^ *599  /d
}
