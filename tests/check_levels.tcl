# ============================================================================
# check_levels.tcl
# Utilization and SLVT share of every level
# ============================================================================

# ============================================================================
# Limits
# ============================================================================
# The outline is sized for 54 % at placement, and later stages add cells.
# 70 % is taken as the routability ceiling of a partition, which routes on
# M2 to M6 only. The top is not held to it, because its free area is the
# channels and strips.

set utilization_ceiling 0.70
set slvt_limit          0.32

# Master classes counted as standard cells, and those left out as
# physical-only (taps, fill, decap, end caps, diodes) or as macros
set logic_types      {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_pattern {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$}

# ============================================================================
# Inputs
# ============================================================================
# DATABASES holds level and file pairs. HOOK is a script sourced after each
# read, with level and block set, to alter the copy in memory.

foreach name {LEVELS PARTITIONS DATABASES OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CANNOT RUN $name not set"
    exit 2
  }
}
set levels     $::env(LEVELS)
set partitions $::env(PARTITIONS)
set databases  $::env(DATABASES)
set output     $::env(OUTPUT)
set hook       [expr {[info exists ::env(HOOK)] ? $::env(HOOK) : ""}]

proc cannot_run {message} {
  global output
  set text "CANNOT RUN $message"
  puts $text
  file mkdir [file dirname $output]
  set stream [open $output w]
  puts $stream $text
  close $stream
  exit 2
}

# ============================================================================
# Measurement
# ============================================================================

# Area of a union of boxes {x1 y1 x2 y2}, by coordinate compression
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * double($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Halos are clipped to the core, so a macro against the core edge loses the
# halo on that side, as in the floorplan's own sizing.
proc measure {block halo} {
  global logic_types physical_pattern
  set dbu      [$block getDbUnitsPerMicron]
  set core     [$block getCoreArea]
  set halo_dbu [expr {round($halo * $dbu)}]

  set cells     0
  set slvt      0
  set cell_area 0.0
  set keepouts  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list \
        [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
        [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
        [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
    } elseif {$type in $logic_types} {
      incr cells
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    } elseif {![regexp $physical_pattern $type]} {
      error "[$inst getName] has master [$master getName] of class $type, neither logic nor physical-only"
    }
  }

  set core_area [expr {[$core dx] * double([$core dy])}]
  set free_area [expr {$core_area - [union_area $keepouts]}]
  if {$cells == 0} {
    error "no standard cells"
  }
  if {$free_area <= 0} {
    error "no core area outside the macros"
  }
  set scale [expr {double($dbu) * $dbu}]
  return [dict create \
    cells       $cells \
    slvt        $slvt \
    slvt_share  [expr {double($slvt) / $cells}] \
    cell_area   [expr {$cell_area / $scale}] \
    free_area   [expr {$free_area / $scale}] \
    utilization [expr {$cell_area / $free_area}]]
}

# ============================================================================
# Levels
# ============================================================================

foreach partition $partitions {
  if {$partition ni $levels} {
    cannot_run "partition $partition is not among the levels"
  }
}
if {$hook ne "" && ![file exists $hook]} {
  cannot_run "missing hook $hook"
}

set figures [dict create]
foreach level $levels {
  if {![dict exists $databases $level]} {
    cannot_run "$level: no database named"
  }
  set file [dict get $databases $level]
  if {![file exists $file]} {
    cannot_run "$level: missing $file"
  }
  set settings flow/$level.tcl
  if {![file exists $settings]} {
    cannot_run "$level: missing $settings"
  }

  # Settings are read in an interpreter of their own, so that one level's
  # values never stand in for a setting that another level lacks.
  set reader [interp create]
  set status [catch {$reader eval [list source $settings]; $reader eval {set macro_halo}} halo]
  interp delete $reader
  if {$status} {
    cannot_run "$level: no macro_halo from $settings ($halo)"
  }

  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    cannot_run "$level: $file unreadable ($message)"
  }
  set block [[$db getChip] getBlock]

  if {$hook ne "" && [catch {source $hook} message]} {
    cannot_run "$level: hook $hook failed ($message)"
  }

  if {[catch {measure $block $halo} result]} {
    cannot_run "$level: $result"
  }
  dict set result database $file
  dict set result halo $halo
  dict set figures $level $result
  odb::dbDatabase_destroy $db
}

# ============================================================================
# Table and verdict
# ============================================================================

set lines {}
lappend lines [format "%-10s %7s %6s %7s %10s %10s %7s %7s" \
  level cells SLVT "SLVT %" "cell um2" "free um2" "util %" "ceiling"]
set failures {}
dict for {level result} $figures {
  dict with result {
    set partition [expr {$level in $partitions}]
    lappend lines [format "%-10s %7d %6d %7.1f %10.1f %10.1f %7.1f %7s" \
      $level $cells $slvt [expr {100 * $slvt_share}] $cell_area $free_area \
      [expr {100 * $utilization}] [expr {$partition ? [format %.0f [expr {100 * $utilization_ceiling}]] : "-"}]]
    if {$slvt_share > $slvt_limit} {
      lappend failures [format "FAIL %s: SLVT share %.1f %% above %.0f %%" \
        $level [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    }
    if {$partition && $utilization > $utilization_ceiling} {
      lappend failures [format "FAIL %s: utilization %.1f %% above the %.0f %% ceiling" \
        $level [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
    }
  }
}

lappend lines ""
lappend lines "cells: standard cells without taps, fill, decap or end caps"
lappend lines "free: core area less macros and their halos, clipped to the core"
lappend lines [format "SLVT limit %.0f %% at every level, utilization ceiling for partitions only" \
  [expr {100 * $slvt_limit}]]
dict for {level result} $figures {
  lappend lines [format "%-10s %s, halo %s um" $level [dict get $result database] [dict get $result halo]]
}
if {$hook ne ""} {
  lappend lines "altered in memory by $hook"
}
lappend lines ""
lappend lines {*}$failures
lappend lines [expr {[llength $failures] ? "check_levels: [llength $failures] failures" : "check_levels: pass"}]

set text [join $lines "\n"]
puts $text
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream $text
close $stream

exit [expr {[llength $failures] ? 1 : 0}]
