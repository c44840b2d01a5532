# ============================================================================
# mirror.tcl
# Cell mirroring for wire length, in a fixed order
# ============================================================================
# Used in place of optimize_mirroring. The command takes nets in the order of
# a hash map keyed by their addresses, and sorts them by HPWL without a tie
# break, so one database can come out with different cells mirrored from one
# run to the next (run E1, 10,882 against 10,883 cells in the slice's clock
# tree stage). This is the same greedy pass, with nets taken by falling HPWL
# and then by id. Nets over 100 pins are left out, as the command does.

proc mirror_for_wirelength {} {
  set block [ord::get_db_block]
  set mirror_y {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

  # Net boxes
  array set hpwl {}
  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl($net) [expr {[$box dx] + [$box dy]}]
    lappend ranked [list $net $hpwl($net) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set total_before [tcl::mathop::+ 0 {*}[lmap entry $ranked {lindex $entry 1}]]

  # Cells with a pin on the edge of a net box
  set candidates {}
  array set listed {}
  foreach entry $ranked {
    lassign $entry net length x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [info exists listed($inst)]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
        lappend candidates $inst
        set listed($inst) 1
      }
    }
  }

  # Greedy pass, a cell kept mirrored unless its nets grow
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists hpwl($net)]} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      incr before $hpwl($net)
    }

    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirror_y $orient]
    set after 0
    set lengths {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      incr after $length
      lappend lengths $net $length
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      array set hpwl $lengths
      incr mirrored
    }
  }

  set total_after 0
  foreach entry $ranked {
    incr total_after $hpwl([lindex $entry 0])
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirror: %d cells mirrored, HPWL %.1f to %.1f um" $mirrored \
    [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
}
