# ============================================================================
# route_tme_top.tcl
# Routing of the top over its partitions
# ============================================================================

# The top has no repair on extracted parasitics, and its input hold into
# station 1 read 15 ps worse at sign-off than on global routes (run S6), so
# hold is repaired here with 20 ps of margin.
set route_hold_margin 20
# The top registers' clock runs through long delay chains that match the
# partitions' insertion, and its two subtrees, behind the result queue's
# clock gates and for the plain registers, arrived up to 54 ps apart at FF.
# Hold repair stopped at its 10% share of buffers (2,547) with -54 ps left
# (first routing of run L8), so the top may use up to 30%.
set route_hold_buffer_percent 30
# With the scan enable free, 4,083 endpoints missed hold at FF by up to
# 89.3 ps, most on the stations' scan chains, where the pass-through
# clock's tree leaves up to 90 ps between neighbouring flops of a chain;
# the repair had not ended after 35 minutes (run L8). The top's routing
# repairs hold in the functional mode only, and shift-mode hold at the
# stations stays open until their tree is rebalanced.
set route_hold_in_shift 0
source flow/over_partitions.tcl
source flow/route.tcl
