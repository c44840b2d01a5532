# ============================================================================
# floorplan_clock_south.tcl
# clk_match pin moved to the south edge
# ============================================================================
# Sourced by the floorplan check after the read, with block set. The pin
# keeps its layer and size and lands on the die's south edge, which the
# top's plan does not allow for a clock.

set bterm [$block findBTerm clk_match]
if {$bterm eq "NULL"} {
  error "floorplan_clock_south: no port clk_match"
}
set die_box [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set boxes [$bpin getBoxes]
  set box   [lindex $boxes 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set depth [$box getDY]
  foreach shape $boxes {
    odb::dbBox_destroy $shape
  }
  set x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [$die_box yMin] [expr {$x + $width}] [expr {[$die_box yMin] + $depth}]
}
