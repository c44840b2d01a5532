# ============================================================================
# route_tme_top.tcl
# Routing of the top over its partitions
# ============================================================================

source flow/over_partitions.tcl
source flow/route.tcl
