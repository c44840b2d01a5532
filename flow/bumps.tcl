# ============================================================================
# bumps.tcl
# Supply bump sites on the top's M9 straps
# ============================================================================
# Prints the [power] sources of signoff/tme_top.toml. The bumps form an array
# at a pitch of 43.2 um in both directions, VDD and VSS in alternate columns
# on their own M9 straps, each bump one feed point at the strap's centre.

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set bump_pitch 43.2
set units [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  if {![llength $straps]} {
    error "bumps: $net_name has no M9 strap"
  }
  set straps [lsort -real -index 0 $straps]

  # Every other strap of the net, so that the two nets' columns alternate
  # at the bump pitch.
  set points {}
  set last_x -1e9
  foreach strap $straps {
    lassign $strap x y_low y_high
    if {$x - $last_x < $bump_pitch - 1.0} {
      continue
    }
    set last_x $x
    set first [expr {$y_low + fmod($y_high - $y_low, $bump_pitch) / 2 + $bump_pitch / 4}]
    for {set y $first} {$y < $y_high} {set y [expr {$y + $bump_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
