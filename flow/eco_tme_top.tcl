# ============================================================================
# eco_tme_top.tcl
# Timing repair of the routed top over its partitions
# ============================================================================

source flow/over_partitions.tcl
source flow/eco.tcl
