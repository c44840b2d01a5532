# ============================================================================
# levels_cell_twins.tcl
# Unplaced copy of every standard cell
# ============================================================================
# Sourced by the level check after each read, with block set. The copies
# double the standard-cell area, which takes each partition from about
# 54 % to about 108 %.

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    odb::dbInst_create $block $master [$inst getName]_copy
  }
}
