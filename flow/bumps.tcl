# ============================================================================
# bumps.tcl
# Supply bump sites on the top's M9 straps
# ============================================================================
# Prints the [power] sources of signoff/tme_top.toml.
#
# The bumps stand in rows 21.6 um apart, centred on the die. Each row holds
# one net's bumps at a pitch of 43.2 um, VDD and VSS in alternate rows, and
# every other row is shifted by 21.6 um, so that each net has a bump every
# 43.2 um in both directions and neighbouring bumps are about 30 um apart.
# Each bump moves by at most 5.4 um to centre on a strap of the other net.
# A bump is a 16 um pad that lands on every M9 strap of its net lying wholly
# under it, two straps 10.8 um apart, so it feeds each along 16 um: the
# sources are points every 2 um along those strap pieces. The script fails
# if a bump finds no strap of its net.

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($units)}]
set die_h [expr {[$die dy] / double($units)}]

set row_pitch  21.6
set bump_pitch 43.2
set pad        16.0
set point_step 2.0

# Straps of each net on M9, as {x_centre half_width y_low y_high}.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box xMax] - [$box xMin]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  if {![llength $straps($net_name)]} {
    error "bumps: $net_name has no M9 strap"
  }
  set points($net_name) {}
}

# The lattice: rows and the finer column grid, centred with the pads
# inside the die.
set rows    [expr {int(floor(($die_h - $pad) / $row_pitch)) + 1}]
set columns [expr {int(floor(($die_w - $pad) / $row_pitch)) + 1}]
set y0 [expr {($die_h - ($rows - 1) * $row_pitch) / 2.0}]
set x0 [expr {($die_w - ($columns - 1) * $row_pitch) / 2.0}]

set bumps(VDD) 0
set bumps(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  set net_name [expr {$row % 2 ? "VSS" : "VDD"}]
  set y [expr {$y0 + $row * $row_pitch}]
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    # The pad is centred on the nearest strap of the other net, so that the
    # two straps of its own net beside it both lie under it.
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $row_pitch}]
    set nearest ""
    foreach strap $straps($other) {
      if {$nearest eq "" || abs([lindex $strap 0] - $x) < abs($nearest - $x)} {
        set nearest [lindex $strap 0]
      }
    }
    set x $nearest
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x half strap_y1 strap_y2
      if {abs($strap_x - $x) + $half > $pad / 2} {
        continue
      }
      for {set py [expr {$y - $pad / 2 + $point_step / 2}]} {$py < $y + $pad / 2} {set py [expr {$py + $point_step}]} {
        if {$py > $strap_y1 && $py < $strap_y2} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $py]
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "bumps: the %s bump at (%.3f, %.3f) lands on no strap of its net" $net_name $x $y]
    }
    incr bumps($net_name)
  }
}

foreach net_name {VDD VSS} {
  puts "# $net_name: $bumps($net_name) bumps, [llength $points($net_name)] feed points"
  puts "sources.$net_name = \["
  foreach point [lrange $points($net_name) 0 end-1] {
    puts "  $point,"
  }
  puts "  [lindex $points($net_name) end]"
  puts "\]"
}
