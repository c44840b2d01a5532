# ============================================================================
# lanes.tcl
# Pass-through lanes held to M7 for detailed routing
# ============================================================================
# Global routing sends the lanes within about 13 um of a vertical channel
# down that channel on M3 and M5, where 83 lanes had 4.8 to 8 kohm and up
# to 1.03 ns of slew at station 2 (run S14). Before each detailed route,
# every lane's guides are replaced by a via stack at each end and one M7
# column between them, so that the lane crosses the partitions on M7.

proc lane_gcell {point} {
  global lane_grid
  lassign $lane_grid size origin_x origin_y
  lassign $point x y
  return [list [expr {($x - $origin_x) / $size}] [expr {($y - $origin_y) / $size}]]
}

proc lane_guide {net layer via_layer gx1 gy1 gx2 gy2 term} {
  global lane_grid
  lassign $lane_grid size origin_x origin_y
  set tech [[ord::get_db] getTech]
  set box [odb::new_Rect \
    [expr {$origin_x + min($gx1, $gx2) * $size}] [expr {$origin_y + min($gy1, $gy2) * $size}] \
    [expr {$origin_x + (max($gx1, $gx2) + 1) * $size}] [expr {$origin_y + (max($gy1, $gy2) + 1) * $size}]]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Via stack from M1 to M7 in one global-routing cell
proc lane_stack {net gx gy} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  for {set index 0} {$index < 6} {incr index} {
    lane_guide $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $gx $gy $gx $gy [expr {$index == 0}]
  }
}

proc lane_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell size and origin of the global router's grid, from the grid that it
# leaves in the database
proc lane_grid_of_block {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "lanes: the block has no global routing grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "lanes: the global routing grid has fewer than two columns or rows"
  }
  return [list [expr {[lindex $xs 1] - [lindex $xs 0]}] [lindex $xs 0] [lindex $ys 0]]
}

# The lanes, each the net from a lane driver to its one load in station 2
proc lane_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match lane_driver_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc lane_ends {net} {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    } elseif {[string match lane_driver_* [[$iterm getInst] getName]]} {
      set driver $iterm
    }
  }
  if {[llength $sinks] != 1 || $driver eq ""} {
    error "lanes: [$net getName] has [llength $sinks] loads"
  }
  return [list $driver [lindex $sinks 0]]
}

proc straighten_lanes {} {
  global lane_grid
  set lane_grid [lane_grid_of_block]
  set count 0
  foreach net [lane_nets] {
    lassign [lane_ends $net] output sink
    lassign [lane_gcell [lane_pin_center $output]] driver_x driver_y
    lassign [lane_gcell [lane_pin_center $sink]] sink_x sink_y

    $net clearGuides
    lane_stack $net $driver_x $driver_y
    lane_stack $net $sink_x $sink_y
    lane_guide $net M7 M7 $driver_x $sink_y $driver_x $driver_y 0
    # A sink off the driver's column joins it on M6.
    if {$sink_x != $driver_x} {
      lane_guide $net M6 M6 $sink_x $sink_y $driver_x $sink_y 0
      lane_guide $net M6 M7 $driver_x $sink_y $driver_x $sink_y 0
    }
    incr count
  }
  puts "lanes: guides of $count lanes straightened on M7 (grid $lane_grid)"
}

# ============================================================================
# M7 tracks at twice the pitch
# ============================================================================
# Inside its guide column the detailed router put neighbouring lanes on
# adjacent M7 tracks (lane 0 at x = 33.616 um beside lane 2 at 33.680 um
# for 259 um), 0.032 um apart: 31.3 fF of lane 0's 47.9 fF was coupling to
# lane 2, and with 3.25 kohm of M7 the lanes into station 2 read up to
# 0.551 ns of slew at SS against 0.32 (run S23). The extraction rules give
# M7 at 0.032 um about 1.0e-4 pF/um of coupling, and at 0.096 um 2.4e-5.
# A non-default rule at double width and spacing held the detailed router
# to a sixth of its speed (run T10), and keep-outs beside each lane left it
# at five markers (run T9). Vertical M7 tracks at 0.128 um, twice the
# kit's pitch, keep any two M7 wires at least 0.096 um apart; the lanes
# take 2.4 of the 4.5 tracks in each 0.57 um column of the global router's
# grid, and the top's other nets used a quarter of M7 before (run L11).

set lane_track_pitch 0.128

proc widen_m7_tracks {} {
  global lane_track_pitch
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set layer [$tech findLayer M7]
  set grid  [$block findTrackGrid $layer]
  set units [$block getDbUnitsPerMicron]
  if {$grid ne "NULL"} {
    set pitch 0
    if {[$grid getNumGridPatternsX] == 1} {
      set pitch [lindex [$grid getGridPatternX 0] 2]
    }
    if {$pitch == round($lane_track_pitch * $units)} {
      return
    }
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks M7 -x_offset 0.016 -x_pitch $lane_track_pitch -y_offset 0.016 -y_pitch 0.064
  puts "lanes: vertical M7 tracks every $lane_track_pitch um"
}

# ============================================================================
# M7 over the lanes kept for the lanes
# ============================================================================
# The global router planned the lanes along its own routes, which the guides
# above then replace, so it counted M7 over the lanes as partly free and gave
# it to the top's other nets: ten lane columns of run E4 also held a
# repeater net on M7. Where net5428 and net5101 took a track at
# x = 272.912 um among lanes 769 and 770, the detailed router moved the lanes
# east of it across their neighbours' tracks, lanes 778 and 779 changed
# tracks through M6 in the channel and over u_slice1, and three M6 and M7
# shorts stayed after 60 iterations and five after the ECO's reroute
# (run E4). Run E3, whose routed top had no other net in x = 272.4 to
# 277 um, routed clean.
#
# While routes are planned, each lane therefore holds a straight M7 wire,
# marked as its own, from its driver's row to its load's row on the track
# nearest its driver: the global router routes no net that has a wire and
# counts the wire as a blockage. M7 in the columns of the lane field is also
# taken from the other nets, with one column of margin on each side of
# every run of lanes, so that they cross the partitions in the power
# columns' free tracks or take a channel. The wires go as soon as the
# routes are planned, the lanes take the guides above, and the detailed
# router routes them along those.

set lane_trunk_property lane_trunk

proc hold_lanes_out_of_global_route {} {
  global lane_track_pitch lane_trunk_property
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set pitch  [expr {round($lane_track_pitch * $units)}]
  set offset [expr {round(0.016 * $units)}]
  set count 0
  foreach net [lane_nets] {
    if {[$net getWire] ne "NULL"} {
      continue
    }
    lassign [lane_ends $net] output sink
    lassign [lane_pin_center $output] driver_x driver_y
    lassign [lane_pin_center $sink] sink_x sink_y
    set x [expr {$offset + round(double($driver_x - $offset) / $pitch) * $pitch}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer FIXED
    $encoder addPoint $x $sink_y
    $encoder addPoint $x $driver_y
    $encoder end
    $net setWireType FIXED
    odb::dbBoolProperty_create $net $lane_trunk_property 1
    incr count
  }
  if {$count > 0} {
    puts "lanes: $count lanes hold an M7 wire while routes are planned"
  }
}

proc release_lanes {} {
  global lane_trunk_property
  set count 0
  foreach net [lane_nets] {
    set property [odb::dbBoolProperty_find $net $lane_trunk_property]
    if {$property eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setWireType ROUTED
    odb::dbProperty_destroy $property
    incr count
  }
  if {$count > 0} {
    puts "lanes: M7 wires of $count lanes removed"
  }
}

# Runs of lanes, each as the least and greatest x in um of its lane pins
# on the north edge and its drivers' outputs. A lane's M7 guide stands in its
# driver's column, up to half a driver's width from the lane pin, where
# two repeater nets came through the margin of a run drawn from the lane
# pins alone (net5428 at x = 306.66 um, beside the run ending at 306.588).
proc lane_runs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match rxd_in* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
  foreach net [lane_nets] {
    lassign [lane_ends $net] output sink
    lappend xs [expr {[lindex [lane_pin_center $output] 0] / double($units)}]
  }
  if {[llength $xs] == 0} {
    error "lanes: no rxd_in pins"
  }
  set xs [lsort -real $xs]
  set runs {}
  set first [lindex $xs 0]
  set last $first
  foreach x [lrange $xs 1 end] {
    if {$x - $last > 1.0} {
      lappend runs [list $first $last]
      set first $x
    }
    set last $x
  }
  lappend runs [list $first $last]
  return $runs
}

# Global routing cell size that the margin is drawn for (0.57 um in run E4)
set lane_column_margin 0.6
set lane_columns_reserved 0

proc reserve_lane_columns {} {
  global lane_columns_reserved lane_column_margin
  if {$lane_columns_reserved} {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y1 [expr {[$die yMin] / double($units)}]
  set y2 [expr {[$die yMax] / double($units)}]
  set runs [lane_runs]
  foreach run $runs {
    lassign $run x1 x2
    set_global_routing_region_adjustment \
      [list [expr {$x1 - $lane_column_margin}] $y1 [expr {$x2 + $lane_column_margin}] $y2] \
      -layer M7 -adjustment 1.0
  }
  set lane_columns_reserved 1
  puts "lanes: M7 kept for the lanes in [llength $runs] runs of lanes"
}

# Non-lane nets whose M7 guides run vertically in a lane's guide column
proc report_lane_column_sharing {} {
  global lane_grid
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set lane_grid [lane_grid_of_block]
  set columns {}
  foreach net [lane_nets] {
    lassign [lane_ends $net] output sink
    dict set columns [lindex [lane_gcell [lane_pin_center $output]] 0] 1
  }
  set lanes {}
  foreach net [lane_nets] {
    dict set lanes [$net getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $lanes [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box dy] <= [$box dx]} {
        continue
      }
      set column [lindex [lane_gcell [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]] 0]
      if {[dict exists $columns $column]} {
        lappend shared [$net getName]
      }
    }
  }
  puts "lanes: [llength [lsort -unique $shared]] other nets planned on M7 in lane columns: [lrange [lsort -unique $shared] 0 9]"
}

rename ::global_route ::global_route_free
proc ::global_route {args} {
  widen_m7_tracks
  reserve_lane_columns
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    hold_lanes_out_of_global_route
  }
  uplevel 1 [list ::global_route_free {*}$args]
  # Every net then has guides, as the antenna check on global routes needs
  # (ANT-0008 where the lanes had none).
  if {"-start_incremental" ni $args} {
    release_lanes
    straighten_lanes
    report_lane_column_sharing
  }
}

rename ::detailed_route ::detailed_route_free
proc ::detailed_route {args} {
  release_lanes
  straighten_lanes
  uplevel 1 [list ::detailed_route_free {*}$args]
}
