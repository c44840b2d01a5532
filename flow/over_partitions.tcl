# ============================================================================
# over_partitions.tcl
# Global routes over the partitions at the top
# ============================================================================
# The global router takes a BLOCK master as an obstruction on every routing
# layer, M7 included, although the partitions' abstracts block only M1 to
# M6. The pass-through lanes and every net that crosses a partition were
# then planned on M3 over the partitions, at zero capacity. While routes are
# planned, the partitions' masters are given class RING, which the router
# blocks only on the layers that their obstructions name, and they are
# BLOCK again as soon as each call returns, for placement, repair and
# detailed routing.

proc partition_class {type} {
  foreach name {tme_slice tme_entry} {
    [[ord::get_db] findMaster $name] setType $type
  }
}

rename ::global_route ::global_route_over_blocks
proc ::global_route {args} {
  partition_class RING
  set failed [catch {uplevel 1 [list ::global_route_over_blocks {*}$args]} result options]
  partition_class BLOCK
  return -options $options $result
}
