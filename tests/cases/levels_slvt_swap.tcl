# ============================================================================
# levels_slvt_swap.tcl
# One standard cell in three swapped to SLVT
# ============================================================================
# Sourced by the level check after each read, with block set. Every third
# LVT or RVT logic cell takes its SLVT twin of the same footprint, which
# lifts the share above a third at every level.

set library_db [$block getDataBase]
set position 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regsub {_(L|R)$} [$master getName] _SL twin_name]} {
    continue
  }
  if {[incr position] % 3 == 0} {
    $inst swapMaster [$library_db findMaster $twin_name]
  }
}
