# ============================================================================
# routed_paths.tcl
# Points along a net's routed wire
# ============================================================================
# Used by the top's last repair from flat timing (flat_eco.tcl) to place
# repeaters in the channel that a net is routed through, rather than on its
# Steiner tree, which crosses the partitions.

# The pin of an instance's terminal, found by its exact name: a partition's
# bus pins, such as win_slot[2], keep their brackets unescaped, which a pin
# pattern would take for a character class.
proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  return $pin
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Straight pieces of a net's routed wire, {x1 y1 x2 y2} in database units
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lappend segments [concat $previous $point]
      }
      set previous $point
    }
  }
  return $segments
}

proc nearest_node {adjacent point} {
  lassign $point px py
  set best ""
  set best_distance -1
  foreach node [dict keys $adjacent] {
    lassign [split $node ,] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Points at the given fractions of the routed path between two pins, and
# the path's length: {{x y} ...} length, by a breadth-first search over the
# pieces' ends, joined where they meet; {} where the wire does not join them.
proc routed_points {segments from to fractions} {
  set adjacent [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict lappend adjacent "$x1,$y1" "$x2,$y2"
    dict lappend adjacent "$x2,$y2" "$x1,$y1"
  }
  if {[dict size $adjacent] == 0} {
    return {}
  }
  set start [nearest_node $adjacent $from]
  set goal  [nearest_node $adjacent $to]
  set parent [dict create $start ""]
  set queue [list $start]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$node eq $goal} {
      break
    }
    foreach next [dict get $adjacent $node] {
      if {![dict exists $parent $next]} {
        dict set parent $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $parent $goal]} {
    return {}
  }
  set path [list $goal]
  while {[dict get $parent [lindex $path 0]] ne ""} {
    set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
  }
  set total 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign [split $a ,] x1 y1
    lassign [split $b ,] x2 y2
    incr total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set points {}
  foreach fraction $fractions {
    set target [expr {$fraction * $total}]
    set walked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign [split $a ,] x1 y1
      lassign [split $b ,] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length > 0 && $walked + $length >= $target} {
        set t [expr {($target - $walked) / double($length)}]
        lappend points [list [expr {round($x1 + $t * ($x2 - $x1))}] [expr {round($y1 + $t * ($y2 - $y1))}]]
        break
      }
      incr walked $length
    }
  }
  return [list $points $total]
}
