# ============================================================================
# route_tme_top.tcl
# Routing of the top over its partitions
# ============================================================================

# The top has no repair on extracted parasitics, and its input hold into
# station 1 read 15 ps worse at sign-off than on global routes (run S6), so
# hold is repaired here with 20 ps of margin.
set route_hold_margin 20
source flow/over_partitions.tcl
source flow/route.tcl
