# ============================================================================
# floorplan_tme_slice.tcl
# Slice outline, SRAM row and crossing-corner pins
# ============================================================================

set srams [order_by_patterns [instances_of $sram_master] $sram_order]
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master_db getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================
# The free area holds the cells at the target utilization, after the growth
# that buffering and repair bring in placement. Height is a whole
# number of double rows so that mirrored copies stay on the row grid, and the
# width is a multiple of the site and M5 pitches.

# Halos of the SRAMs outside the core or between backs that touch do not count.
set keepout_area [expr {$sram_count * ($sram_width + $macro_halo) * ($sram_height + $macro_halo)}]
set core_area    [expr {$synthesized_area * $placement_growth / $target_utilization + $keepout_area}]
lassign $outline_aspect aspect_width aspect_height
set ratio  [expr {double($aspect_width) / $aspect_height}]
set height [snap_up [expr {sqrt($core_area / $ratio)}] [expr {4 * $row_height}]]
set width  [snap_up [expr {$core_area / $height}] 0.432]

# Three facing pairs need room for their pin channels.
set width [expr {max($width, [snap_up [expr {$sram_count * $sram_width + 3 * 12.0}] 0.432])}]
hold_frozen_outline width height

set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $width}]
set core_y2 [expr {$core_y1 + $height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x2 + $core_margin_x}] [expr {$core_y2 + $core_margin_y}]] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# SRAM row
# ============================================================================
# Along the outer (north) edge, in facing pairs: the west SRAM of a pair is
# mirrored so that both pin edges face the channel between them. Read data
# leaves at the south end of each pin edge, next to the logic below the row.

# Slots are whole sites wide, so that no two SRAMs overlap after snapping.
set slot    [snap_up $sram_width $site_width]
set channel [snap_down [expr {($width - $sram_count * $slot) / ($sram_count / 2)}] $site_width]
set sram_y  [expr {$core_y2 - $sram_height}]
set index 0
foreach sram $srams orient $sram_orientations {
  set pair [expr {$index / 2}]
  set x [expr {$core_x1 + $pair * (2 * $slot + $channel)}]
  if {$index % 2} {
    set x [expr {$x + $slot + $channel}]
  }
  place_sram $sram $x $sram_y $orient $macro_halo
  incr index
}

# ============================================================================
# Pins
# ============================================================================
# Every signal pin sits within pin_corner_span of the south-east corner,
# which faces the crossing at the top.

set corner_west  [expr {$core_x2 + $core_margin_x - $pin_corner_span}]
set corner_north $pin_corner_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude top:* \
  -exclude bottom:0-$corner_west -exclude right:$corner_north-[expr {$core_y2 + $core_margin_y}]
