# ============================================================================
# floorplan.tcl
# Netlist, scan flops, outline, macros, pins and taps
# ============================================================================

source flow/common.tcl
source flow/report.tcl

read_verilog $build_dir/1_synth.v
link_design $top_module

# Scan twins go in before the constraints, which may name flop pins.
source flow/scan_replace.tcl
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Helpers for the level scripts
# ============================================================================

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Order instances by name patterns, one instance a pattern.
proc order_by_patterns {insts patterns} {
  set ordered {}
  foreach pattern $patterns {
    set found ""
    foreach inst $insts {
      if {[string match $pattern [$inst getName]] && $inst ni $ordered} {
        set found $inst
        break
      }
    }
    if {$found eq ""} {
      error "floorplan: no instance left for $pattern"
    }
    lappend ordered $found
  }
  return $ordered
}

# Place a macro by its lower-left corner, with its M4 pins on track, and
# keep cells out of its halo.
proc place_sram {inst x y orient halo} {
  global block site_width
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
  set pin_y 0.060
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set x [snap_down $x $site_width]
  set y [expr {[snap_down [expr {$y + $pin_y - 0.012}] 0.048] + 0.012 - $pin_y}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Standard-cell area, taps and fill left out
proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set scale [$block getDbUnitsPerMicron]
  return [expr {$area / $scale / $scale}]
}

# ============================================================================
# Level floorplan
# ============================================================================

# The outline was frozen with the RTL, and the locked limits bound the die
# area. The derived core is kept for the report, and the frozen one is used.
proc hold_frozen_outline {width_name height_name} {
  global frozen_die core_margin_x core_margin_y derived_core
  upvar 1 $width_name width $height_name height
  set derived_core [list $width $height]
  if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set width  [expr {round(1000 * ($die_width - 2 * $core_margin_x)) / 1000.0}]
    set height [expr {round(1000 * ($die_height - 2 * $core_margin_y)) / 1000.0}]
  }
}

set synthesized_area [cell_area]
source flow/floorplan_$level.tcl

# ============================================================================
# Taps
# ============================================================================
# A tap every 25 um keeps every cell within the kit's 30 um, and each row
# stub beside a macro gets one at both ends.

set tap_master ${tap_master_prefix}[dict get $vt_cell_tag [lindex $synth_vts 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Routing layers and supplies
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Reports and checkpoint
# ============================================================================

report_floorplan $build_dir/reports/2_floorplan.rpt $synthesized_area
save_checkpoint 2_floorplan
