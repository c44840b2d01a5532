# ============================================================================
# eco_entry.tcl
# Functional ECO of the entry on its routed database
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
source flow/reroute.tcl
set ::clock_tree_built 1

read_db $::env(ECO_START)
read_constraints
set_layer_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
if {![info exists clock_min_routing_layer]} {
  set clock_min_routing_layer $min_routing_layer
}

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build_dir/logs $build_dir/reports

# New cells are spread over bins of this size so that none holds more than
# this share of its free area, in this many rounds of spreading and
# averaging (placement of the new cells, below).
set spread_bin_um  4.0
set spread_density 0.65
set spread_passes  3
# Nets with low-metal wiring over a placed cell are routed again with the
# patch's nets (rip_over, below).
set rip_over_cells 1
# A second repair on global routes before the first detailed route is
# tried with ECO_ROUTE_REPAIR=1.
set route_repair 0
# Before the first route, the nets with wiring on these layers within this
# margin of a new cell are routed again as well.
set region_margin_um 0.0
set region_layers    M1,M2
# Share of each layer's tracks that the global router keeps back for the
# detailed router, on the lowest signal layer and on M3 and up, in the
# ECO's incremental routes. With the base flow's 0.40 and 0.25, the kept
# nets' guides fill the compaction unit's neighbourhood, and the patch's
# global routes ran 1.59 times their pins' half perimeter, 36 nets over
# four times (run X0); with 0.20 and 0.10, 1.27 and none (X1); with 0.05
# and 0, 1.17 (X2).
set route_adjust_low  0.05
set route_adjust_high 0.0
# ECO_STOP_AT_GLOBAL=1 ends the stage after the first global route of the
# patch, with the database saved and the guides' lengths reported, so that
# a setting can be judged before any detailed route.
set stop_at_global 0
foreach {name variable} {ECO_SPREAD_DENSITY spread_density ECO_SPREAD_PASSES spread_passes ECO_RIP_OVER rip_over_cells
                         ECO_ROUTE_REPAIR route_repair ECO_REGION_MARGIN region_margin_um ECO_REGION_LAYERS region_layers
                         ECO_ROUTE_ADJUST_LOW route_adjust_low ECO_ROUTE_ADJUST_HIGH route_adjust_high
                         ECO_STOP_AT_GLOBAL stop_at_global} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# ============================================================================
# Cells that drive nothing at the start
# ============================================================================

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc output_loads {inst} {
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
  }
  return [list $outputs $loads]
}

set dangling_at_start {}
foreach inst [$block getInsts] {
  lassign [output_loads $inst] outputs loads
  if {$outputs > 0 && $loads == 0} {
    lappend dangling_at_start [$inst getName]
  }
}

# Free area of each bin: the released layout fills every free site with a
# filler, so a bin's cells and fillers together are the area that cells
# may take there.
set spread_bin [expr {int($spread_bin_um * [$block getDbUnitsPerMicron])}]
proc bin_of {x y} {
  global spread_bin
  return [list [expr {int($x) / $spread_bin}] [expr {int($y) / $spread_bin}]]
}
proc bin_areas {with_fillers} {
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}
        || (!$with_fillers && [string match FILLER* [$master getName]])} {
      continue
    }
    set box [$inst getBBox]
    dict incr areas [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $areas
}
set bin_room [bin_areas 1]

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer $route_adjust_low
set_global_routing_layer_adjustment M3-$max_routing_layer $route_adjust_high
global_route -start_incremental

# ============================================================================
# Cones of the changed registers
# ============================================================================
# The patch names layout nets by the pin that drives them, because repair
# renamed many nets but kept the cells. Cone leaves on a register take the
# net at its QN pin, ahead of any repair buffer.

source $::env(ECO_PATCH)

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set tie_nets [dict create]
proc patch_net {reference} {
  global block db tie_nets synth_vts vt_cell_tag
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name of the patch is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[$inst getId]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "eco: port $name has no net"
      }
      return $net
    }
    tie {
      if {![dict exists $tie_nets $name]} {
        set tag [dict get $vt_cell_tag [lindex $synth_vts 0]]
        set master [$db findMaster [expr {$name ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$tag]
        set tie [odb::dbInst_create $block $master eco_tie$name]
        set net [odb::dbNet_create $block eco_tie_net$name]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        dict set tie_nets $name $net
      }
      return [dict get $tie_nets $name]
    }
  }
  error "eco: unknown reference $reference"
}

set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin reference} $pins {
    reconnect [$inst findITerm $pin] [patch_net $reference]
  }
  lappend new_cells $inst
}

# New registers are scan flops from the start, as the base flow swaps them
# before its floorplan.
set new_registers {}
foreach register $patch_registers {
  lassign $register name master_name pins clock
  regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> family vt
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $family]_ASAP7_75t_$vt] $name]
  foreach {pin reference} $pins {
    reconnect [$inst findITerm $pin] [patch_net $reference]
  }
  lappend new_cells $inst
  lappend new_registers [list $inst $clock]
}

foreach endpoint $patch_endpoints {
  lassign $endpoint name pin reference
  if {$name eq "port"} {
    error "eco: a changed output port needs its buffer rewired, which this script does not do"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the layout"
  }
  reconnect [$inst findITerm $pin] [patch_net $reference]
}
foreach net [dict values $tie_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_cells [$iterm getInst]
    }
  }
}
puts "eco: [llength $patch_cells] cells and [llength $patch_registers] registers added, [llength $patch_endpoints] endpoints rewired"

# ============================================================================
# Sweep of cells that drive nothing
# ============================================================================
# Cells that drove nothing already in the start database are left alone.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set dangling [dict create]
foreach name $dangling_at_start {
  dict set dangling $name 1
}
set candidates {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [driver_of $net] ne "NULL"} {
    lappend candidates [driver_of $net]
  }
}
set swept 0
while {[llength $candidates]} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    lassign [output_loads $inst] outputs loads
    if {$outputs == 0 || $loads > 0 || [dict exists $dangling [$inst getName]]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      touch $net
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } elseif {[driver_of $net] ne "NULL"} {
        lappend next [driver_of $net]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    incr swept
  }
  set candidates $next
}
puts "eco: $swept cells swept"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean of the cells that it connects to, found
# by rounds of averaging, is then spread, and only the new cells are
# legalized.

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core [$block getCoreArea]
set estimates [dict create]
foreach inst $new_cells {
  dict set estimates [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
                                           [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
# The mean puts a cone's cells on top of each other, and legalizing them
# next to their estimates packed bins to 93 to 100% of their area (runs
# L27, L28), where the router could not finish (L32: 387 violations left,
# most of them over the new cells). So each new cell goes to the nearest bin
# that stays within the density limit with it, largest cells first, and the
# means and the spreading alternate a few times so that each cone follows
# its spread neighbours.
proc spread {new_cells estimates} {
  global bin_room spread_bin spread_density core
  set taken [bin_areas 0]
  set order [lsort -decreasing -integer -index 1 [lmap inst $new_cells {
    list $inst [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]}]]
  set moved 0
  foreach entry $order {
    lassign $entry inst area
    lassign [dict get $estimates [$inst getName]] x y
    lassign [bin_of $x $y] bx by
    set best ""
    for {set ring 0} {$ring < 40 && $best eq ""} {incr ring} {
      # The ring after the first fit is searched too, since a bin one ring
      # out can lie nearer to the estimate than a corner of this ring.
      foreach search [list $ring [expr {$ring + 1}]] {
        for {set i [expr {$bx - $search}]} {$i <= $bx + $search} {incr i} {
          for {set j [expr {$by - $search}]} {$j <= $by + $search} {incr j} {
            if {max(abs($i - $bx), abs($j - $by)) != $search || ![dict exists $bin_room [list $i $j]]} {
              continue
            }
            set room [dict get $bin_room [list $i $j]]
            set used [expr {[dict exists $taken [list $i $j]] ? [dict get $taken [list $i $j]] : 0}]
            if {$used + $area > $spread_density * $room} {
              continue
            }
            set cx [expr {min(max($x, $i * $spread_bin + 1), ($i + 1) * $spread_bin - 1)}]
            set cy [expr {min(max($y, $j * $spread_bin + 1), ($j + 1) * $spread_bin - 1)}]
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $i $j $cx $cy]
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "eco: no bin within [expr {$spread_density * 100}]% density near [$inst getName]"
    }
    lassign $best distance i j cx cy
    dict incr taken [list $i $j] $area
    dict set estimates [$inst getName] [list $cx $cy]
    if {$distance > 0} {
      incr moved
    }
  }
  puts "eco: [llength $new_cells] new cells spread to at most [expr {$spread_density * 100}]% of each bin, $moved of them off their estimate"
  return $estimates
}

proc average {new_cells estimates rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $estimates [$neighbour getName]]} {
            lassign [dict get $estimates [$neighbour getName]] x y
          } else {
            lassign [inst_center $neighbour] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set estimates [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $estimates
}

set estimates [average $new_cells $estimates 30]
for {set pass 0} {$pass < $spread_passes} {incr pass} {
  set estimates [spread $new_cells $estimates]
  if {$pass < $spread_passes - 1} {
    set estimates [average $new_cells $estimates 3]
  }
}

foreach inst $new_cells {
  lassign [dict get $estimates [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max(int($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_only {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A new cell sits where the released layout had fillers, under wires of
# nets that the patch does not touch. Those wires would short the cell's
# pins and obstructions, and the router, which keeps a routed net until a
# marker makes it rip one, left such shorts in place (L32). So every
# signal net with wiring on M1 or M2 over a cell that moved or was added
# loses its wires and is routed again with the patch's nets.
proc rip_over {insts {margin 36} {layers M1,M2}} {
  global build_dir block rip_over_cells
  if {!$rip_over_cells || ![llength $insts]} {
    return
  }
  set stream [open $build_dir/eco_overlap_boxes.txt w]
  foreach inst $insts {
    set box [$inst getBBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $stream
  write_def $build_dir/eco_overlap.def
  exec python3 eco/eco_overlap.py --def $build_dir/eco_overlap.def --boxes $build_dir/eco_overlap_boxes.txt \
    --layers $layers --margin $margin --out $build_dir/eco_overlap_nets.txt >@ stdout 2>@ stderr
  file delete $build_dir/eco_overlap.def
  set stream [open $build_dir/eco_overlap_nets.txt]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of the overlap list is not in the layout"
    }
    touch $net
  }
}

place_only $new_cells
rip_over $new_cells [expr {int($region_margin_um * [$block getDbUnitsPerMicron]) + 36}] $region_layers

# ============================================================================
# Clock, scan enable and chain of the new registers
# ============================================================================
# A new register takes the clock leaf and the scan enable branch of the
# nearest register on the same clock, and joins the chain right after it,
# so no chain changes clock and none grows by more than the few flops that
# land near its members.

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![string match {BUF*} $master] && ![string match {CKINV*} $master] && ![string match {INV*} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set chain_file [file join [file dirname $::env(ECO_START)] reports 5_2_cts_chains.rpt]
set stream [open $chain_file]
set chain_text [read $stream]
close $stream
set chains [dict create]
set chain_clocks [dict create]
foreach line [split $chain_text \n] {
  if {[regexp {^chain ([0-9]+)  clock (\S+)} $line -> index clock]} {
    set current $index
    dict set chains $index {}
    dict set chain_clocks $index $clock
  } elseif {[regexp {^\s+[0-9]+\s+(\S+)$} $line -> name]} {
    dict lappend chains $current $name
  }
}

set chain_of [dict create]
dict for {index members} $chains {
  foreach name $members {
    dict set chain_of $name $index
  }
}

set clock_groups [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]]} {
    dict lappend clock_groups [list {*}[clock_source [$inst findITerm CLK]]] $inst
  }
}

foreach entry $new_registers {
  lassign $entry inst clock
  set clock [list {*}$clock]
  if {![dict exists $clock_groups $clock]} {
    error "eco: no scan flop in the layout is clocked from $clock"
  }
  lassign [inst_center $inst] x y
  set nearest ""
  foreach candidate [dict get $clock_groups $clock] {
    lassign [inst_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  set neighbour [$nearest getName]
  set index [dict get $chain_of $neighbour]
  set members [dict get $chains $index]
  set position [lsearch -exact $members $neighbour]
  if {$position == [llength $members] - 1} {
    set next [[$block findInst scan_output$index] findITerm A]
  } else {
    set next [[$block findInst [lindex $members [expr {$position + 1}]]] findITerm SI]
  }

  reconnect [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  reconnect [$inst findITerm SE] [[$nearest findITerm SE] getNet]
  reconnect [$inst findITerm SI] [$next getNet]
  reconnect $next [[$inst findITerm QN] getNet]

  dict set chains $index [linsert $members [expr {$position + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $index
  dict lappend clock_groups $clock $inst
  puts "eco: [$inst getName] follows $neighbour in chain $index"
}

set report_lines [list "scan chains: $top_module, with the ECO's registers beside their nearest neighbours" \
  "Each stage inverts: SI of a flop takes QN of the one before it." \
  "Flops are listed from scan_in to scan_out."]
dict for {index members} $chains {
  lappend report_lines "" [format "chain %d  clock %s  flops %d  scan_in\[%d\] to scan_out\[%d\]" \
    $index [dict get $chain_clocks $index] [llength $members] $index $index]
  set position 0
  foreach name $members {
    lappend report_lines [format "  %4d  %s" $position $name]
    incr position
  }
}
write_report $build_dir/reports/5_2_cts_chains.rpt [join $report_lines "\n"]

# ============================================================================
# Incremental routing
# ============================================================================
# Only nets whose pins changed lose their wires. The detailed router can
# stop on a pin of a cell that the ECO did not touch (DRT-1231, a pin
# without access point). The nets of each such cell then lose their wires
# too, and the route is run again. Only after three such stops is every
# signal net routed again along the guides, as the base flow's repairs do:
# on runs L25 and L26 that full reroute cost more than 150 ps of setup.

proc remove_touched_wires {} {
  global touched block
  set removed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed"
  set touched [dict create]
}

# A route that ends with markers stops the stage. Run L32 went on after 387
# of them, and its next round's reroute did not converge.
proc route_markers {log} {
  set stream [open $log]
  set counts [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} [read $stream]]
  close $stream
  if {![llength $counts]} {
    error "eco: no violation count in $log"
  }
  return [lindex $counts end]
}

# A few markers that the router's own iterations keep (L35's third route
# held one for 35 iterations) are cleared by routing their nets again from
# scratch: the nets and the cells that each marker names lose their wires.
set marker_retries 2

proc touch_marker_sources {drc_report} {
  global block
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set sources 0
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach name $names {
      regsub {^(net|inst|pin|obs):} $name {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
        incr sources
        continue
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
            incr sources
          }
        }
      }
    }
  }
  if {!$sources} {
    error "eco: no net or cell named by the markers in $drc_report"
  }
}

# The released flop below has stopped every first route of this ECO so far
# (runs L25 to L27 and L32), always in the router's third iteration, and the
# retry after the stop found many more violations than the first pass. Its
# nets lose their wires ahead of the first route instead.
set pins_without_access {{u_ring.g_group\[53\].group_bits\[12\]$_SDFF_PP0_}}
set first_route 1

proc route_changes {drc_report} {
  global block build_dir pins_without_access first_route
  if {$first_route} {
    foreach name $pins_without_access {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name is not in the layout"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          touch [$iterm getNet]
        }
      }
    }
    set first_route 0
  }
  remove_touched_wires
  global_route -end_incremental -allow_congestion
  # The global routes of the nets that the ECO changed, against their pins'
  # half perimeter: a detour here is a detour of the detailed route too.
  set name [file rootname [file tail $drc_report]]
  save_checkpoint ${name}_global
  exec openroad -python -no_init -no_splash -exit eco/eco_guides.py --start $::env(ECO_START) \
    --eco $build_dir/${name}_global.odb --report $build_dir/reports/${name}_guides.rpt >@ stdout 2>@ stderr
  file delete $build_dir/${name}_global.odb
  if {$::stop_at_global} {
    puts "eco: stopped after the first global route (ECO_STOP_AT_GLOBAL)"
    exit
  }
  set marker_attempts 0
  set stops 0
  for {set attempt 1} {$stops < 3} {incr attempt} {
    set log $build_dir/logs/[file rootname [file tail $drc_report]]_route$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      set markers [route_markers $log]
      if {$markers == 0} {
        return
      }
      if {$markers > 50 || [incr marker_attempts] > $::marker_retries} {
        error "eco: detailed route ended with $markers violations, see $log"
      }
      puts "eco: detailed route ended with $markers violations, their nets are routed again"
      global_route -start_incremental
      touch_marker_sources $drc_report
      remove_touched_wires
      global_route -end_incremental -allow_congestion
      continue
    }
    set stream [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins]} {
      error "eco: detailed route stopped ($message) with no pin named, see $log"
    }
    incr stops
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      puts "eco: detailed route stopped ($message) at $pin, the nets of its cell lose their wires"
    }
    global_route -start_incremental
    remove_touched_wires
    global_route -end_incremental -allow_congestion
  }
  puts "eco: detailed route stopped three times, every signal net is routed again"
  global_route -start_incremental
  reroute_signal_nets $drc_report
}

# ============================================================================
# Repair
# ============================================================================
# Hold is judged with the scan enable and test mode free, as in the fix
# stage. A repair reads extracted parasitics for the nets it leaves alone
# and placement estimates for the nets it changes or adds: without an
# estimate loaded first, the resizer sized its new cells on wire-load
# models with no wire (EST-0027), and each reroute of run L23 then lost
# about 90 ps that the repair had counted as met. The estimates still
# leave out detours and the lower layers' resistance, so the ECO's own
# endpoints, the changed and the added registers, are repaired with 40 ps
# more setup uncertainty than the clock's. The released paths keep the
# stage's small margin, so the repair does not reach into logic that only
# has to stay met.

set setup_margin     10
set eco_extra_margin 40.0

set eco_endpoint_clocks {}
foreach endpoint $patch_endpoints {
  lappend eco_endpoint_clocks [[$block findInst [lindex $endpoint 0]] findITerm CLK]
}
foreach entry $new_registers {
  lappend eco_endpoint_clocks [[lindex $entry 0] findITerm CLK]
}
set eco_endpoint_clocks [lsort -unique $eco_endpoint_clocks]
puts "eco: [llength $eco_endpoint_clocks] endpoints repaired with $eco_extra_margin ps more setup margin"

proc eco_margin {on} {
  global eco_endpoint_clocks eco_extra_margin
  set pins [lmap iterm $eco_endpoint_clocks {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  if {[llength [concat {*}$pins]] != [llength $eco_endpoint_clocks]} {
    error "eco: [llength $eco_endpoint_clocks] endpoint clock pins, [llength [concat {*}$pins]] found by name"
  }
  if {$on} {
    set clock_margin ""
    foreach file $::env(SDC_FILES) {
      set stream [open $file]
      regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_match\]} [read $stream] -> clock_margin
      close $stream
    }
    if {$clock_margin eq ""} {
      error "eco: no setup uncertainty of clk_match in $::env(SDC_FILES)"
    }
    set_clock_uncertainty -setup [expr {$clock_margin + $eco_extra_margin}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

# Extraction drops the router's patches from the database in memory, and
# an incremental reroute does not restore them on the nets that it keeps. So
# each database is saved and extracted in a session of its own, and only its
# SPEF is read here.
proc read_extracted {name} {
  global build_dir
  save_checkpoint $name
  set ::env(ECO_EXTRACT_DB)   $build_dir/$name.odb
  set ::env(ECO_EXTRACT_SPEF) $build_dir/$name.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/eco_extract.tcl \
    > $build_dir/logs/${name}_extract.log 2>@1
  read_spef $build_dir/$name.spef
  read_constraints
  set_propagated_clock [all_clocks]
}

proc misses {} {
  global scan_enable_port
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  set hold [sta::worst_slack -min]
  read_constraints
  set_propagated_clock [all_clocks]
  return [list setup $setup hold $hold slew [sta::max_slew_violation_count] \
            capacitance [sta::max_capacitance_violation_count]]
}

proc connections {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $state
}

# The resizer can stop on a net whose global route misses a pin (RSZ-0074
# in L33's second round). The changes made until then stand, and the round
# goes on to route them.
proc guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    if {![string match {*RSZ-*} $message]} {
      error $message
    }
    puts "eco: [lindex $args 0] stopped ($message), the round goes on with its changes so far"
  }
}

# One repair: design rules, setup with the margin, then hold. Cells that it
# adds or resizes are legalized with every other cell locked, and each net
# whose pins changed, or that reaches a moved cell, loses its wires.
proc repair_changes {} {
  global block setup_margin scan_enable_port
  set cells_before [cell_state]
  set nets_before  [connections]

  guarded repair_design -slew_margin 20 -cap_margin 20
  eco_margin 1
  guarded repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
  eco_margin 0
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  guarded repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  read_constraints
  set_propagated_clock [all_clocks]

  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend movable $inst
    }
  }
  place_only $movable
  rip_over $movable
  dict for {name pins} [connections] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set ::touched $name 1
    }
  }
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ============================================================================
# First repair, ahead of the first route
# ============================================================================
# The released extraction stands for every net that the patch left alone,
# and the patch's nets are estimated from placement, so the new cones are
# repaired before any of them is routed.

set stream [open $build_dir/eco_touched_nets.txt w]
puts $stream [join [dict keys $touched] \n]
close $stream
exec python3 eco/eco_spef_keep.py --spef $::env(ECO_START_SPEF) --drop $build_dir/eco_touched_nets.txt \
  --out $build_dir/eco_released_kept.spef >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef $build_dir/eco_released_kept.spef
read_constraints
set_propagated_clock [all_clocks]
set before [misses]
puts "eco: placed, [join [lmap {key value} $before {format {%s %.1f} $key $value}] {, }]"
repair_changes
set after [misses]
puts "eco: repaired on estimates, [join [lmap {key value} $after {format {%s %.1f} $key $value}] {, }]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/eco_estimate_paths.rpt

# ============================================================================
# Second repair, on global routes
# ============================================================================
# Placement estimates see no detour and no congestion, and the first routes
# of runs L33 to L35 read 450 to 600 ps worse than their estimates. The
# changed nets are therefore routed globally first, the cones are repaired
# again on those routes with the released extraction for every other net,
# and only then routed in detail.

if {$route_repair} {
  remove_touched_wires
  global_route -end_incremental -allow_congestion
  # Estimated before the incremental route opens again (EST-0005)
  estimate_parasitics -global_routing
  read_spef $build_dir/eco_released_kept.spef
  read_constraints
  set_propagated_clock [all_clocks]
  set before [misses]
  puts "eco: routed globally, [join [lmap {key value} $before {format {%s %.1f} $key $value}] {, }]"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_global_paths.rpt
  global_route -start_incremental
  repair_changes
  set after [misses]
  puts "eco: repaired on global routes, [join [lmap {key value} $after {format {%s %.1f} $key $value}] {, }]"
}

route_changes $build_dir/reports/eco_route_drc.rpt

proc fill {} {
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}
fill

# Each round extracts the routed database, and repairs and reroutes while
# anything fails.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  read_extracted eco_round$round
  write_corner_summary $build_dir/reports/eco_round${round}_corners.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_round${round}_paths.rpt
  set before [misses]
  puts "eco: round $round, [join [lmap {key value} $before {format {%s %.1f} $key $value}] {, }]"
  if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
      && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
    break
  }
  if {$round == $rounds} {
    puts "eco: timing still fails after $rounds rounds"
    break
  }

  # The estimate and the extraction are loaded again after the fillers
  # are removed and the incremental route is opened, since the estimator
  # refuses a repair with changes left from those edits (EST-0104).
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef $build_dir/eco_round$round.spef
  read_constraints
  set_propagated_clock [all_clocks]
  repair_changes
  route_changes $build_dir/reports/eco_round${round}_drc.rpt
  fill
}

# ============================================================================
# Final views
# ============================================================================
# The database is the last round's, unchanged since its extraction.

save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
file copy -force $build_dir/eco_round$round.spef $build_dir/6_final.spef

# ============================================================================
# Reports
# ============================================================================

set after [misses]
puts "eco: final, [join [lmap {key value} $after {format {%s %.1f} $key $value}] {, }]"
write_report $build_dir/reports/6_final_area.rpt [area_report final $macro_halo]
report_timing_summary $build_dir/reports/6_final_timing.rpt
write_corner_summary $build_dir/reports/6_final_corners.rpt
report_clock_skew -digits 1 > $build_dir/reports/6_final_skew.rpt
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
