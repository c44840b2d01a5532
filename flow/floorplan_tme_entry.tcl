# ============================================================================
# floorplan_tme_entry.tcl
# Entry outline, facing SRAM pairs and edge pins
# ============================================================================

set srams [order_by_patterns [instances_of $sram_master] $sram_order]
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master_db getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================
# As for the slice: free area at the target utilization, height in double
# rows, width on the site and M5 pitches. Each SRAM sits in a core corner, so
# only its two inner halos count.

set keepout_area [expr {$sram_count * ($sram_width + $macro_halo) * ($sram_height + $macro_halo)}]
set core_area    [expr {$synthesized_area * $placement_growth / $target_utilization + $keepout_area}]
lassign $outline_aspect aspect_width aspect_height
set ratio  [expr {double($aspect_width) / $aspect_height}]
set height [snap_up [expr {sqrt($core_area / $ratio)}] [expr {4 * $row_height}]]
set width  [snap_up [expr {$core_area / $height}] 0.432]
set width  [expr {max($width, [snap_up [expr {2 * $sram_width + 12.0}] 0.432])}]
hold_frozen_outline width height

set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $width}]
set core_y2 [expr {$core_y1 + $height}]
set die_x2  [expr {$core_x2 + $core_margin_x}]
set die_y2  [expr {$core_y2 + $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# SRAM pairs
# ============================================================================
# One facing pair at each end of the column, pins towards the channel
# between them and read data towards the middle band, where the key compare
# and the result register sit.

set corners [list \
  [list $core_x1 $core_y1] \
  [list [expr {$core_x2 - $sram_width}] $core_y1] \
  [list $core_x1 [expr {$core_y2 - $sram_height}]] \
  [list [expr {$core_x2 - $sram_width}] [expr {$core_y2 - $sram_height}]]]
foreach sram $srams orient $sram_orientations corner $corners {
  place_sram $sram {*}$corner $orient $macro_halo
}

# ============================================================================
# Pins
# ============================================================================
# Both sides use the middle band between the SRAM pairs: header and post on
# the west edge, commands, winner, commit, result and register bus on the
# east edge, which faces the channel at the top.

set band_bottom [expr {$core_y1 + $sram_height + $macro_halo}]
set band_top    [expr {$core_y2 - $sram_height - $macro_halo}]
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      lappend ${side}_pins $name
      break
    }
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
