# ============================================================================
# check_floorplan.tcl
# Placed level held to the floorplan and scan targets
# ============================================================================

# CHECK_DB and CHECK_SETTINGS stand in for the level's own files, and
# CHECK_CASE names a script that edits the database after it is read.
set level    $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/4_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.tcl"}]
set case     [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]

# ============================================================================
# Targets
# ============================================================================

set utilization_target    0.54
set utilization_tolerance 0.04
set minimum_halo          1.0
set slvt_limit            0.32

# Top signal and supply layers
set planned_layers {
  tme_slice {M6 M6}
  tme_entry {M6 M6}
  tme_top   {M7 M9}
}

# Pin sides by port prefix, first match wins
set planned_sides {
  tme_slice {
    *        {east south}
  }
  tme_entry {
    hdr_*    west
    post_*   west
    *        east
  }
  tme_top {
    hdr_*     west
    post_*    west
    res_*     east
    clk_match east
    clk_pass  east
    rxd_in*   north
    rxd_out*  south
    *         south
  }
}

# SRAM orientations in row-major order from the south-west, or partition
# orientations by instance
set planned_orientations {
  tme_slice {MY R0 MY R0 MY R0}
  tme_entry {R180 MX MY R0}
  tme_top   {u_entry R0 u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
}

# ============================================================================
# Inputs
# ============================================================================

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach file [concat [list $database $settings] [expr {$case eq "" ? {} : [list $case]}]] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
source $settings
read_db $database

set block [ord::get_db_block]
if {$case ne ""} {
  source $case
}
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend cells $inst
  }
}

# ============================================================================
# Routing layers
# ============================================================================

lassign [dict get $planned_layers $level] signal_layer supply_layer
if {$max_routing_layer ne $signal_layer} {
  fail "settings: top routing layer $max_routing_layer, planned $signal_layer"
}
set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set block_level  [$block getMaxRoutingLayer]
if {$block_level != $signal_level} {
  fail "database: top routing level $block_level, planned $signal_level ($signal_layer)"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
        incr high_pins
        if {$high_pins <= 5} {
          fail "pin [$bterm getName] on [$layer getName], above [expr {$supply ? $supply_layer : $signal_layer}]"
        }
      }
    }
  }
}
if {$high_pins > 5} {
  fail "[expr {$high_pins - 5}] more pin shapes above their layer"
}

# ============================================================================
# Utilization of partitions
# ============================================================================
# Standard-cell area over the core less macros and their halos

if {$level ne "tme_top"} {
  set halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
  set keepout_area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
          set keepout_area [expr {$keepout_area + ($xb - $xa) * double($yb - $ya)}]
          break
        }
      }
    }
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set free_area [expr {[$core dx] * double([$core dy]) - $keepout_area}]
  set utilization [expr {$cell_area / $free_area}]
  puts [format "utilization %.1f %% (target %.0f %% +/- %.0f)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f %% outside %.0f +/- %.0f %%" [expr {100 * $utilization}] \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  }
}

# ============================================================================
# Macro keep-outs
# ============================================================================

if {$macro_halo < $minimum_halo} {
  fail "settings: macro halo $macro_halo um, at least $minimum_halo um"
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# ============================================================================
# Macro orientations
# ============================================================================

set planned [dict get $planned_orientations $level]
if {$level eq "tme_top"} {
  dict for {name orient} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name missing"
    } elseif {[$inst getOrient] ne $orient} {
      fail "partition $name is [$inst getOrient], planned $orient"
    }
  }
} else {
  set ordered [lsort -command {apply {{a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    if {[lindex $pa 1] != [lindex $pb 1]} {
      return [expr {[lindex $pa 1] < [lindex $pb 1] ? -1 : 1}]
    }
    return [expr {[lindex $pa 0] - [lindex $pb 0]}]
  }}} $macros]
  if {[llength $ordered] != [llength $planned]} {
    fail "[llength $ordered] macros, planned [llength $planned]"
  }
  foreach macro $ordered orient $planned {
    if {$macro ne "" && [$macro getOrient] ne $orient} {
      fail "SRAM [$macro getName] is [$macro getOrient], planned $orient"
    }
  }
}

# ============================================================================
# Pin sides
# ============================================================================

set rules [dict get $planned_sides $level]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern sides} $rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {$side ni $sides} {
    fail "pin $name on the [expr {$side eq "" ? "inside" : $side}] edge, planned $sides"
  }
}

# ============================================================================
# Scan flops
# ============================================================================

# Whether a net is the scan enable port's, through the repair buffers
set scan_nets [dict create]
proc from_scan_port {net} {
  global scan_nets scan_enable_port
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $scan_nets $net]} {
    return [dict get $scan_nets $net]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_enable_port} {
      set found 1
    }
  }
  if {!$found} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [from_scan_port [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set scan_nets $net $found
  return $found
}

set plain 0
set scan 0
set unenabled 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
    if {$plain <= 5} {
      fail "flop [$inst getName] ($master) has no scan input"
    }
  } elseif {[string match SDF* $master]} {
    incr scan
    if {![from_scan_port [[$inst findITerm SE] getNet]]} {
      incr unenabled
      if {$unenabled <= 5} {
        fail "scan flop [$inst getName] not enabled by $scan_enable_port"
      }
    }
  }
}
if {$plain > 5} {
  fail "[expr {$plain - 5}] more flops without scan input"
}
if {$unenabled > 5} {
  fail "[expr {$unenabled - 5}] more scan flops not enabled by $scan_enable_port"
}
puts "scan flops $scan, plain flops $plain"

# ============================================================================
# Vt share
# ============================================================================

set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
puts [format "SLVT share %.1f %% of %d cells" [expr {100 * $share}] [llength $cells]]
if {$share > $slvt_limit} {
  fail [format "SLVT share %.1f %% above %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
