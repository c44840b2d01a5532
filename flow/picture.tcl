# ============================================================================
# picture.tcl
# Dump placed boxes of one level for the layout picture
# ============================================================================

set level  $::env(LEVEL)
set output $::env(OUTPUT)

read_db build/$level/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   [open $output w]

proc put_box {out kind name box} {
  global dbu
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $out die $level [$block getDieArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out block [$inst getName]:[$master getName]:[$inst getOrient] [$inst getBBox]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    put_box $out cell [$inst getName] [$inst getBBox]
  }
}

close $out
exit
