# ============================================================================
# tme_top.tcl
# Flow settings of the top level
# ============================================================================

set top_module           tme_top
set level_kind           top

# ---------------------------------------------------------------- synthesis
# Partitions are black boxes here and come back as their placed abstracts.
set synth_vts            {LVT RVT}
set black_boxes          {tme_slice tme_entry}

# The shared corner setup finds each file's fast twin by the kit's "_SS_"
# in its name, and so read the partitions' views, which end in "_SS.lib",
# at the fast corner too: hold repair then saw the entry's slow
# clock-to-output at FF, 367.9 ps in place of 212.6 (run S25). While that
# setup reads the libraries, a partition's view is bound to its own corner.
if {[llength [info procs ::read_liberty]] && [string match {*-corner FF*} [info body ::read_liberty]]} {
  rename ::read_liberty ::read_liberty_both_corners
  proc ::read_liberty {file} {
    if {[regexp {^(.*)_SS\.lib$} $file -> stem] && [file exists ${stem}_FF.lib]} {
      sta::read_liberty -corner SS $file
      sta::read_liberty -corner FF ${stem}_FF.lib
    } else {
      read_liberty_both_corners $file
    }
  }
}
set clock_period_ns      1.111

# ---------------------------------------------------------------- scan
set scan_enable_port     scan_en
set scan_domain_ports    {clk_match {40 41 42} clk_pass {43 44 45 46} clk_csr {47}}

# ---------------------------------------------------------------- floorplan
# Strips and channels around the partitions, in um
# The west strip is 0.432 um wider than the 4 um planned so that the pins
# on the east edges of u_slice0 and u_slice2 lie in global-routing cells
# (0.57 um) that reach past the slices' edge: with the edges 0.024 um past
# a cell boundary, those pins fell in cells that the slices' obstruction
# fills, and global routing ended with 80 overflows (run L7).
set west_strip           4.432
set east_strip           18.0
set north_strip          10.0
set south_strip          10.0
set channel              12.0
set pin_margin           1.08
set macro_halo           1.0

set partition_orientations {
  u_entry  R0
  u_slice0 R0
  u_slice1 MY
  u_slice2 MX
  u_slice3 R180
}

set pin_sides {
  hdr_*     west
  post_*    west
  res_*     east
  clk_match east
  clk_pass  east
  rxd_in*   north
  rxd_out*  south
  *         south
}

# Pass-through lanes: one bit every five M5 tracks between the M7 power
# columns (a VDD and a VSS strap each), with rxd_in and rxd_out of a bit at
# the same x.
set lane_pitch           0.240
set power_column_pitch   21.6
set power_column_width   1.6
set power_column_keepout 0.6

# The columns are spread so that one passes over the middle of every slice,
# where sign-off's drop analysis draws a partition's current into the
# middle of each of its M6 pins: with the columns 4.5 and 8.4 um off those
# middles, the slices read 38 and 46 mV of VDD drop (run S6). The pitch is
# the nearest to the nominal one that fits a whole number of columns
# between the two slice columns' middles; it returns the first column's
# centre and the pitch, in um.
proc power_columns {block} {
  global power_column_pitch power_column_width
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set middles [lmap name {u_slice0 u_slice1} {
    set box [[$block findInst $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $units}
  }]
  lassign [lsort -real $middles] west east
  set count [expr {max(1, round(($east - $west) / $power_column_pitch))}]
  set pitch [expr {round(($east - $west) / $count / 0.004) * 0.004}]
  set core_x1 [expr {[$core xMin] / double($units)}]
  set first [expr {$core_x1 + fmod($west - $core_x1, $pitch)}]
  if {$first - $core_x1 < $power_column_width} {
    set first [expr {$first + $pitch}]
  }
  return [list $first $pitch]
}

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set max_routing_layer    M7
# Clock nets on M4 to M7: from M2 up, the south station's branch ran
# 200 um on M2 (run S14).
set clock_min_routing_layer M4
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---------------------------------------------------------------- placement
set place_density        0.55
set repair_vts           {LVT RVT SLVT}
