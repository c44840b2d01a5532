# ============================================================================
# report.tcl
# Area, utilization, cell and Vt reports
# ============================================================================

proc um2 {area_dbu2} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area_dbu2 / double($scale) / double($scale)}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

# Area of a union of boxes {x1 y1 x2 y2}, by coordinate compression
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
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

# Utilization: standard-cell area over the core less macros and their halos.
# Taps and fill are not counted as cells.
proc utilization_figures {halo} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]

  set cell_area 0.0
  set cells 0
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list \
        [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
        [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
        [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
    } elseif {![is_physical_only $master]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      incr cells
    }
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set keepout_area [union_area $keepouts]
  set free_area [expr {$core_area - $keepout_area}]
  return [dict create \
    cells        $cells \
    cell_area    [um2 $cell_area] \
    core_area    [um2 $core_area] \
    keepout_area [um2 $keepout_area] \
    free_area    [um2 $free_area] \
    utilization  [expr {$cell_area / $free_area}]]
}

# Count of instances by class and by Vt
proc cell_classes {} {
  set counts [dict create macros 0 flops 0 scan_flops 0 clock_gates 0 taps 0 \
    buffers 0 logic 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[is_physical_only $master]} {
      dict incr counts taps
      continue
    }
    switch -glob $name {
      SDF*          { dict incr counts scan_flops; dict incr counts flops }
      DFF*          { dict incr counts flops }
      ICG*          { dict incr counts clock_gates }
      BUF* - HB*    { dict incr counts buffers }
      default       { dict incr counts logic }
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
  }
  return $counts
}

proc write_report {file text} {
  set stream [open $file w]
  puts $stream $text
  close $stream
  puts $text
}

proc area_report {title halo} {
  global top_module
  set use     [utilization_figures $halo]
  set classes [cell_classes]
  set block   [ord::get_db_block]
  set die     [$block getDieArea]
  set cells   [dict get $use cells]
  set slvt    [expr {$cells ? [dict get $classes SLVT] / double($cells) : 0.0}]

  set lines {}
  lappend lines "$title: $top_module"
  set scale [$block getDbUnitsPerMicron]
  lappend lines [format "%-24s %.3f x %.3f um" outline [expr {[$die dx] / double($scale)}] [expr {[$die dy] / double($scale)}]]
  lappend lines [format "%-24s %d" cells $cells]
  foreach class {macros flops scan_flops clock_gates buffers logic taps} {
    lappend lines [format "%-24s %d" $class [dict get $classes $class]]
  }
  foreach vt {LVT RVT SLVT} {
    set count [dict get $classes $vt]
    lappend lines [format "%-24s %d (%.1f%%)" "cells $vt" $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  lappend lines [format "%-24s %.1f um2" "cell area" [dict get $use cell_area]]
  lappend lines [format "%-24s %.1f um2" "core area" [dict get $use core_area]]
  lappend lines [format "%-24s %.1f um2" "macros with halos" [dict get $use keepout_area]]
  lappend lines [format "%-24s %.1f um2" "free area" [dict get $use free_area]]
  lappend lines [format "%-24s %.1f %%" utilization [expr {100.0 * [dict get $use utilization]}]]
  lappend lines [format "%-24s %.1f %%" "SLVT share" [expr {100.0 * $slvt}]]
  return [join $lines "\n"]
}

proc report_floorplan {file synthesized_area} {
  global macro_halo
  set text [area_report floorplan $macro_halo]
  append text "\n" [format "%-24s %.1f um2 (after scan replacement)" "sized from cell area" $synthesized_area]
  if {[info exists ::frozen_die]} {
    append text "\n" [format "%-24s %.3f x %.3f um core, frozen die %.3f x %.3f um" "derived outline" \
      {*}$::derived_core {*}$::frozen_die]
  }
  if {[info exists ::target_utilization]} {
    append text "\n" [format "%-24s %.1f %% after growth of %.0f %%" "target utilization" \
      [expr {100.0 * $::target_utilization}] [expr {100.0 * ($::placement_growth - 1)}]]
  }
  write_report $file $text
}

proc report_timing_summary {file} {
  set stream [open $file w]
  puts $stream "worst setup paths at SS"
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
