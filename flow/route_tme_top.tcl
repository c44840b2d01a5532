# ============================================================================
# route_tme_top.tcl
# Routing of the top over its partitions
# ============================================================================

# The top's input hold into station 1 read 15 ps worse at sign-off than on
# global routes (run S6, repaired with 5 ps of margin), so hold is repaired
# here with 10 ps of margin, and the ECO stage repairs what still fails on
# the extracted parasitics.
set route_hold_margin 10
# The top registers' clock runs through long delay chains that match the
# partitions' insertion, and its two subtrees, behind the result queue's
# clock gates and for the plain registers, arrived up to 54 ps apart at FF;
# the stations' scan chains missed hold by up to 89 ps. With 20 ps of
# margin, hold repair stopped at its 10% share of buffers (2,547) with
# -54 ps left (run L8), so the top may use up to 30%.
set route_hold_buffer_percent 30
source flow/over_partitions.tcl
source flow/route.tcl
