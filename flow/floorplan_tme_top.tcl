# ============================================================================
# floorplan_tme_top.tcl
# Die, partition outlines, pass-through lanes and pins
# ============================================================================

set entry  [$block findInst u_entry]
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $entry] entry_width entry_height
lassign [master_size [lindex $slices 0]] slice_width slice_height

# ============================================================================
# Die
# ============================================================================
# West to east: strip, entry, channel, slice column, crossing channel, slice
# column, east strip. South to north: strip, slice row, channel, slice row,
# strip. Channels are snapped down so that they stay within 12 um.

set channel_x [snap_down $channel 0.432]
set channel_y [snap_down $channel [expr {2 * $row_height}]]

set core_x1 [snap_up $pin_margin 0.432]
set core_y1 [snap_up $pin_margin [expr {2 * $row_height}]]
set core_width  [snap_up [expr {$west_strip + $entry_width + 2 * $channel_x + 2 * $slice_width + $east_strip}] 0.432]
set core_height [snap_up [expr {$south_strip + 2 * $slice_height + $channel_y + $north_strip}] [expr {2 * $row_height}]]
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set die_x2  [expr {$core_x2 + $core_x1}]
set die_y2  [expr {$core_y2 + $core_y1}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================
# Slices stand in two rows and two columns around the crossing, mirrored so
# that each one's pin corner faces it. The entry is centred on the horizontal
# channel, which its east pins face.

set row_south   [expr {$core_y1 + [snap_up $south_strip [expr {2 * $row_height}]]}]
set row_north   [expr {$row_south + $slice_height + $channel_y}]
set column_west [expr {$core_x1 + [snap_up [expr {$west_strip + $entry_width}] 0.432] + $channel_x}]
set column_east [expr {$column_west + $slice_width + $channel_x}]
set crossing_y  [expr {$row_south + $slice_height + $channel_y / 2}]
set entry_y     [expr {$core_y1 + [snap_down [expr {$crossing_y - $core_y1 - $entry_height / 2}] [expr {2 * $row_height}]]}]

set placements [list \
  u_entry  [list [expr {$core_x1 + $west_strip}] $entry_y] \
  u_slice0 [list $column_west $row_north] \
  u_slice1 [list $column_east $row_north] \
  u_slice2 [list $column_west $row_south] \
  u_slice3 [list $column_east $row_south]]

foreach {name location} $placements {
  place_macro -macro_name $name -location $location \
    -orientation [dict get $partition_orientations $name]
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}

# ============================================================================
# Pass-through lanes
# ============================================================================
# Bit i enters at x_i on the north edge and leaves at the same x_i on the
# south edge, both on M5, so that M7 above the partitions carries the lane.
# Lanes skip the M7 power columns of the grid, and every vertical channel
# and strip, so that each lane lies over a partition, where only M7 is
# free (lanes.tcl holds the router to it).

set rxd_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rxd_in*}]]

set blocked {}
set columns {}
lassign [power_columns $block] column_first column_pitch
for {set x $column_first} {$x < $core_x2} {set x [expr {$x + $column_pitch}]} {
  lappend columns $x
  set reach [expr {$power_column_width / 2 + $power_column_keepout}]
  lappend blocked [list [expr {$x - $reach}] [expr {$x + $reach}]]
}
set spans [lmap inst [concat $entry $slices] {
  list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}]
set spans [lsort -real -index 0 [concat [list [list $core_x1 $core_x1] [list $core_x2 $core_x2]] $spans]]
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  set gap_x1 [lindex $left 1]
  set gap_x2 [lindex $right 0]
  if {$gap_x2 <= $gap_x1} {
    continue
  }
  lappend blocked [list [expr {$gap_x1 - $power_column_keepout}] [expr {$gap_x2 + $power_column_keepout}]]
}

proc lane_positions {start count} {
  global blocked lane_pitch
  set lanes {}
  for {set x $start} {[llength $lanes] < $count} {set x [expr {$x + $lane_pitch}]} {
    set free 1
    foreach range $blocked {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend lanes $x
    }
  }
  return $lanes
}

# Centre the field on the die, with every lane on an M5 track.
set lanes [lane_positions [expr {$core_x1 + 0.012}] $rxd_width]
set shift [expr {$die_x2 / 2 - ([lindex $lanes 0] + [lindex $lanes end]) / 2}]
set lanes [lane_positions [expr {$core_x1 + 0.012 + [snap_down $shift 0.048]}] $rxd_width]

# Lane pins are drawn directly, on the M5 track at each lane.
set pin_layer [[[ord::get_db] getTech] findLayer $pin_layer_vertical]
proc lane_pin {name x y1 y2} {
  global block pin_layer
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $pin_layer [dbu [expr {$x - 0.012}]] [dbu $y1] [dbu [expr {$x + 0.012}]] [dbu $y2]
  $bpin setPlacementStatus FIRM
}
for {set bit 0} {$bit < $rxd_width} {incr bit} {
  set x [lindex $lanes $bit]
  lane_pin "rxd_in\[$bit\]"  $x [expr {$die_y2 - 0.288}] $die_y2
  lane_pin "rxd_out\[$bit\]" $x 0 0.288
}
set lane_west [lindex $lanes 0]
set lane_east [lindex $lanes end]

# ============================================================================
# Pass-through stations
# ============================================================================
# Each bit's flops stand on its lane next to its pins: station 1 in the north
# strip under rxd_in, station 2 in the south strip over rxd_out. Left free,
# the placer pulls both stations to the middle of the die, where the wire
# length is the same. A flop is wider than a lane, so neighbouring bits take
# successive rows. Placement holds these cells through global placement and
# then only legalizes them.

set top_row [expr {int(round(($core_y2 - $core_y1) / $row_height)) - 1}]
foreach {station first_row step} [list u_pass_north $top_row -1 u_pass_south 0 1] {
  foreach inst [$block getInsts] {
    if {![string match $station.* [$inst getName]] || ![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set rows  [expr {int(ceil($width / $lane_pitch))}]
    set row   [expr {$first_row + $step * ($bit % $rows)}]
    set x [expr {$core_x1 + [snap_down [expr {[lindex $lanes $bit] - $width / 2 - $core_x1}] $site_width]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu $x] [dbu [expr {$core_y1 + $row * $row_height}]]
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Lane drivers
# ============================================================================
# Between the stations each lane holds one gate, the synchronous reset of
# station 2. Placed by timing, it went to the horizontal channel, and repair
# then put a repeater there for every lane: a thousand via stacks in a
# 12 um channel overflowed M3. The gate is placed under station 1 on its
# lane and doubled in strength, and its net to station 2 is dont_touch, so
# that the lane crosses the partitions on M7 without a repeater.

set lane_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set gate_row [expr {$top_row - int(ceil([[[$block findInst [lindex [lsearch -all -inline -glob \
  [lmap inst [$block getInsts] {$inst getName}] u_pass_north.*] 0]] getMaster] getWidth] / double($dbu) / $lane_pitch))}]
set lane_gates 0
foreach inst [$block getInsts] {
  if {![string match u_pass_south.* [$inst getName]] || ![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set gate ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [string match u_pass_* [$gate getName]]} {
    continue
  }
  set stronger [[ord::get_db] findMaster [string map {x1_ x2_} [[$gate getMaster] getName]]]
  if {$stronger ne "NULL" && $stronger ne [$gate getMaster]} {
    $gate swapMaster $stronger
  }
  set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  set row   [expr {$gate_row - 1 - $bit % int(ceil($width / $lane_pitch))}]
  set x [expr {$core_x1 + [snap_down [expr {[lindex $lanes $bit] - $width / 2 - $core_x1}] $site_width]}]
  $gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $gate setLocation [dbu $x] [dbu [expr {$core_y1 + $row * $row_height}]]
  $gate setPlacementStatus PLACED

  # The gate's strongest size left 647 lanes over the slew limit, up to
  # 1.3 ns (run S6): a strong buffer beside it drives the lane.
  set gate_rows [expr {int(ceil($width / $lane_pitch))}]
  set driver [odb::dbInst_create $block $lane_driver_master lane_driver_$bit]
  set driver_width [expr {[$lane_driver_master getWidth] / double($dbu)}]
  set row [expr {$gate_row - 1 - $gate_rows - $bit % int(ceil($driver_width / $lane_pitch))}]
  set x [expr {$core_x1 + [snap_down [expr {[lindex $lanes $bit] - $driver_width / 2 - $core_x1}] $site_width]}]
  $driver setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $driver setLocation [dbu $x] [dbu [expr {$core_y1 + $row * $row_height}]]
  $driver setPlacementStatus PLACED
  set gate_output [odb::dbNet_create $block lane_gate_$bit]
  set gate_pin [$gate findITerm Y]
  $gate_pin disconnect
  $gate_pin connect $gate_output
  [$driver findITerm A] connect $gate_output
  [$driver findITerm Y] connect $data
  $driver setDoNotTouch 1
  $data setDoNotTouch 1
  incr lane_gates
}
puts "floorplan: $lane_gates lane gates and drivers placed under station 1"

# ============================================================================
# Other pins
# ============================================================================
# Header and post face the entry's own west pins, results leave east at the
# crossing's height. The engine and pass-through clocks enter there too: the
# horizontal channel leads the engine clock to the partitions' clock pins,
# which all face the crossing, and the east strip leads the pass-through
# clock north and south to its stations over equal lengths. On the south
# edge, register, reset and the register clock pins sit west of the lanes,
# under the register port, and scan pins east of them.

set groups {west {} east {} south {} scan {} clock {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match rxd_* $name]} {
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      if {[string match scan_* $name]} {
        set side scan
      }
      if {$name in {clk_match clk_pass}} {
        set side clock
      }
      dict lappend groups $side $name
      break
    }
  }
}

set entry_box [$entry getBBox]
set entry_middle [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [dict get $groups west] \
  -region left:[expr {$entry_middle - 30}]-[expr {$entry_middle + 30}]
set_io_pin_constraint -pin_names [dict get $groups east] \
  -region right:[expr {$crossing_y - 40}]-[expr {$crossing_y + 40}]
set_io_pin_constraint -pin_names [dict get $groups clock] \
  -region right:[expr {$crossing_y - 2}]-[expr {$crossing_y + 2}]
set_io_pin_constraint -pin_names [dict get $groups south] \
  -region bottom:$core_x1-[expr {$lane_west - 1.0}]
set_io_pin_constraint -pin_names [dict get $groups scan] \
  -region bottom:[expr {$lane_east + 1.0}]-$core_x2
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Clock entry
# ============================================================================
# Each clock port drives one strong buffer inside the core at its pin, so
# that the port's driver never sees the trunk. Each partition clock pin gets
# a buffer of its own in the channel beside it, which the tree then feeds:
# on a shared leaf the long wire to a partition pin slowed its edge past
# 200 ps. They are dont_touch until the tree is built, so that buffer
# removal before placement keeps them, and placement holds them and then
# only legalizes them.

set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_width  [expr {[$clock_master getWidth] / double($dbu)}]

proc clock_buffer {name x y input} {
  global block clock_master core_x1 core_y1 core_x2 core_y2 clock_width row_height site_width
  set x [expr {min(max($x, $core_x1), $core_x2 - $clock_width)}]
  set row [expr {int(($y - $core_y1) / $row_height)}]
  set row [expr {min(max($row, 0), int(($core_y2 - $core_y1) / $row_height) - 1)}]
  set buffer [odb::dbInst_create $block $clock_master $name]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation [dbu [expr {$core_x1 + [snap_down [expr {$x - $core_x1}] $site_width]}]] \
    [dbu [expr {$core_y1 + $row * $row_height}]]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return $output
}

proc pin_center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

foreach port {clk_match clk_pass clk_csr} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [pin_center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  set loads [lmap iterm [$port_net getITerms] {set iterm}]
  set root [clock_buffer ${port}_root [expr {$pin_x - 2 * $clock_width}] $pin_y $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }

  # Each pass-through station gets a branch of its own, driven from the
  # middle of its strip: one tree over both strips crossed the partitions
  # with unbuffered branches, and a station's neighbouring flops then
  # differed by over 200 ps. Driven from the east strip, the 200 um wire
  # along the strip to the station's own tree went on M2 at the south and
  # took 159 ps at FF against 73 ps at the north (run S14).
  if {$port eq "clk_pass"} {
    foreach {station y} [list u_pass_north [expr {$core_y2 - $north_strip / 2}] u_pass_south [expr {$core_y1 + $south_strip / 2}]] {
      set flops {}
      foreach iterm [$root getITerms] {
        if {[string match $station.* [[$iterm getInst] getName]]} {
          lappend flops $iterm
        }
      }
      set branch [clock_buffer ${station}_clock [expr {($lane_west + $lane_east) / 2}] $y $root]
      foreach iterm $flops {
        $iterm disconnect
        $iterm connect $branch
      }
      set branches($station) $branch
    }

    # The pass-through reset synchronizer hung on the root net, and its
    # clock pins, placed far from the root buffer, saw 182 ps of slew (run
    # S6). It joins the branch of station 1, whose lane gates it drives.
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match *_clock [$inst getName]] && ![string match ${port}_root [$inst getName]]} {
        $iterm disconnect
        $iterm connect $branches(u_pass_north)
      }
    }
  }

  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [pin_center [$iterm getBBox]] partition_x partition_y
    if {$partition_x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu} {
      set x [expr {[$box xMax] / double($dbu) + $macro_halo + 0.5}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5 - $clock_width}]
    }
    $iterm disconnect
    set feed [clock_buffer [$inst getName]_${port} $x $partition_y $root]
    $iterm connect $feed
  }
}

# ============================================================================
# Partition input drivers
# ============================================================================
# A net that the top sends to several partitions (commands, commit index,
# epoch, test mode, resets) ran round the crossing to every copy's pin with
# one driver, and reached the slices' first cells at up to 526 ps, past
# the kit's 320 ps (flat timing on the layout of run L18). Each partition
# input on such a net gets a buffer of its own outside the partition's halo
# beside its pin, so that only the short stub is left to the pin and
# repair buffers the trunk from the source to the drivers. Each stub net
# is dont_touch, so that buffer removal and repair keep its driver, and
# the drivers themselves are left free: timing-driven placement stops on a
# dont_touch load when it buffers the trunk (RSZ-3006).

set input_driver_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set input_driver_width  [expr {[$input_driver_master getWidth] / double($dbu)}]
set row_count           [expr {int(round(($core_y2 - $core_y1) / $row_height))}]
set driver_rows         {}

# First free site near (row, x): rows step away from the partition by
# row_step, and x moves by x_step, alternately to either side when x_step
# is zero
proc driver_site {row x row_step x_step} {
  global driver_rows input_driver_width site_width core_x1 core_x2
  set x [expr {$core_x1 + [snap_down [expr {$x - $core_x1}] $site_width]}]
  for {set shift 0} {$shift < 24} {incr shift} {
    if {$x_step == 0} {
      set offset [expr {($shift + 1) / 2 * ($shift % 2 ? 1 : -1) * $input_driver_width}]
    } else {
      set offset [expr {$shift * $x_step}]
    }
    for {set away 0} {$away < 8} {incr away} {
      set site_row [expr {$row + $away * $row_step}]
      set site_x [expr {$x + $offset}]
      set taken [expr {[dict exists $driver_rows $site_row] ? [dict get $driver_rows $site_row] : {}}]
      set clear [expr {$site_x >= $core_x1 && $site_x + $input_driver_width <= $core_x2}]
      foreach other $taken {
        if {$site_x < $other + $input_driver_width && $other < $site_x + $input_driver_width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend driver_rows $site_row $site_x
        return [list $site_row $site_x]
      }
    }
  }
  error "floorplan: no site for a partition input driver near row $row, x $x"
}

set input_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set partition_inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_inputs $iterm
    }
  }
  if {[llength $partition_inputs] < 2} {
    continue
  }
  foreach iterm $partition_inputs {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    lassign [pin_center [$iterm getBBox]] pin_x pin_y
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set edge [lindex [lsort -real -index 1 [list \
      [list north [expr {$y2 - $pin_y}]] [list south [expr {$pin_y - $y1}]] \
      [list east  [expr {$x2 - $pin_x}]] [list west  [expr {$pin_x - $x1}]]]] 0 0]
    switch $edge {
      north {
        set row [expr {int(ceil(($y2 + $macro_halo - $core_y1) / $row_height))}]
        lassign [driver_site $row [expr {$pin_x - $input_driver_width / 2}] 1 0] row x
      }
      south {
        set row [expr {int(floor(($y1 - $macro_halo - $core_y1) / $row_height)) - 1}]
        lassign [driver_site $row [expr {$pin_x - $input_driver_width / 2}] -1 0] row x
      }
      east {
        set row [expr {int(($pin_y - $core_y1) / $row_height)}]
        lassign [driver_site $row [expr {$x2 + $macro_halo + 0.2}] 1 $input_driver_width] row x
      }
      west {
        set row [expr {int(($pin_y - $core_y1) / $row_height)}]
        lassign [driver_site $row [expr {$x1 - $macro_halo - 0.2 - $input_driver_width}] 1 [expr {-$input_driver_width}]] row x
      }
    }
    if {$row < 0 || $row >= $row_count} {
      error "floorplan: partition input driver of [$inst getName]/[[$iterm getMTerm] getName] falls outside the rows"
    }
    set name [string map {[ _ ] _ / _ . _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set driver [odb::dbInst_create $block $input_driver_master ${name}_driver]
    $driver setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $driver setLocation [dbu $x] [dbu [expr {$core_y1 + $row * $row_height}]]
    $driver setPlacementStatus PLACED
    set stub [odb::dbNet_create $block ${name}_stub]
    $iterm disconnect
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $stub
    $iterm connect $stub
    $stub setDoNotTouch 1
    incr input_drivers
  }
}
puts "floorplan: $input_drivers partition input drivers placed beside their pins"
