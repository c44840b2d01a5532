# ============================================================================
# cts.tcl
# Clock tree, post-tree timing repair and legalization
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
source flow/mirror.tcl
load_checkpoint 5_1_scan
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

# Clock buffers that the floorplan placed are dont_touch through placement
# only, since the tree builder must connect to them.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# Left on, the builder gives the SRAMs a macro tree of their own that
# arrives well before the flops. They are hung on the register tree after.

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none

# ============================================================================
# Leaf parents towards their leaves
# ============================================================================
# The builder puts a branch's buffer where the branch leaves its parent and
# runs the wire on to the leaf buffers unbuffered. In the slice the plain
# registers' branch reaches the port registers at the crossing this way:
# clkbuf_2_3_0_clk_match_regs stood at (80.7, 17.8) um and its seven leaf
# buffers at x = 120 to 127 um and y = 62 to 86 um. In the tree's own
# estimate on M5 their inputs saw 96.9 ps of slew, and stage_5[23] came
# 54.5 ps after the mean of the registers (73.8 ps with the platform's
# wire), against sign-off's 55.6 ps; after routing such a layout read 65.1
# ps (run S18). In a partition, a buffer whose loads are all leaf buffers,
# one of which sees more slew at its input than sign-off allows at a
# register's clock pin (60 ps), moves halfway to the centroid of its
# leaves, so that it drives half of the run and its parent the other half;
# legalization below gives it a site. On the slice's tree of run L11 this
# moved two buffers and took the worst port register to 39.1 ps after the
# mean in the M5 estimate (31.2 ps with the platform's wire); moved all the
# way, the first read 45.3 ps. The entry has no such buffer.

proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers that a clock buffer drives, or {} where it drives anything
# else; the builder's dummy loads, whose outputs are open, are passed over.
proc leaf_buffers {buffer} {
  set leaves {}
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]] || ![drives_registers $inst]} {
      return {}
    }
    lappend leaves $inst
  }
  return $leaves
}

if {$level_kind eq "partition"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaf_slew_limit 60.0
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set leaves [leaf_buffers $inst]
    if {[llength $leaves] < 2} {
      continue
    }
    set worst_slew 0.0
    set xs {}
    set ys {}
    foreach leaf $leaves {
      set slew [get_property [get_pins "[$leaf getName]/A"] slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      lassign [$leaf getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$worst_slew > $leaf_slew_limit} {
      lassign [$inst getLocation] old_x old_y
      set x [expr {round(($old_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2)}]
      set y [expr {round(($old_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2)}]
      lappend moves [list $inst $x $y $worst_slew]
    }
  }
  foreach move $moves {
    lassign $move inst x y worst_slew
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f), leaf slew %.1f ps" \
      [$inst getName] [expr {$old_x / 1e3}] [expr {$old_y / 1e3}] [expr {$x / 1e3}] [expr {$y / 1e3}] $worst_slew]
  }
  puts "cts: [llength $moves] leaf parents moved"
}

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# The clock pins sit at the far ends of the macros, away from every leaf
# cluster: a leaf net stretched to one arrived 200 ps after the flops. Each
# SRAM gets a strong buffer of its own at the pin, fed from the register
# tree through buffers only, never from a gated branch. The feeding net is
# picked among the ancestors of the nearest branch by the arrival that it
# gives, closest to the registers' mean.

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]

proc buffer_output {inst} {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# Nets that drive leaf buffers, one level above the flops
proc branch_nets {root} {
  set branches {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set out [buffer_output [$iterm getInst]]
        if {$out eq "NULL"} {
          continue
        }
        lappend next $out
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend branches $net
            break
          }
        }
      }
    }
    set front $next
  }
  # Sorted by name rather than by handle, which holds the net's address.
  # Sibling branches whose buffers share a location tie on distance below,
  # and the first one listed is taken.
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap net $branches {$net getName}]] {$block findNet $name}]
}

# The net itself and every net above it, up to the root
proc ancestors {net} {
  set chain [list $net]
  while {1} {
    set up $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set up [[$inst findITerm A] getNet]
        }
      }
    }
    if {$up eq $net} {
      return $chain
    }
    lappend chain $up
    set net $up
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc feed {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

set sram_feeds {}
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest $root
  set nearest_distance -1
  foreach net [branch_nets $root] {
    set location [driver_location $net]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  # Beside the pin, outside the macro; legalization moves it to a site.
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer$index]
  set box [$sram getBBox]
  set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] : [$box xMin] - [$sram_buffer getWidth]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$sram_buffer getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$sram_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block sram_clock$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  lappend sram_feeds [list $pin $buffer [ancestors $nearest]]
  incr index
}
global_connect

# Arrivals are read with the tree's parameters and the constraints as they
# stand after the tree; each trial level is applied to every SRAM at once.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_sum 0.0
set register_count 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && ![string match *u_ram* [get_full_name $clock_pin]]} {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
puts [format "cts: mean register clock arrival %.1f" $register_mean]

set depth [tcl::mathfunc::max 0 {*}[lmap entry $sram_feeds {llength [lindex $entry 2]}]]
set trials {}
for {set level 0} {$level < $depth} {incr level} {
  foreach entry $sram_feeds {
    lassign $entry pin buffer chain
    feed $buffer [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
  }
  estimate_parasitics -placement
  foreach entry $sram_feeds {
    lassign $entry pin buffer chain
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    dict set trials [$buffer getName] $level $arrival
  }
}

foreach entry $sram_feeds {
  lassign $entry pin buffer chain
  set best_level 0
  set best_error -1
  dict for {level arrival} [dict get $trials [$buffer getName]] {
    set error [expr {abs($arrival - $register_mean)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_level $level
      set best_error $error
    }
  }
  set net [lindex $chain [expr {min($best_level, [llength $chain] - 1)}]]
  feed $buffer $net
  puts [format "cts: %s clocked from %s, arrival %.1f" [[$pin getInst] getName] [$net getName] \
    [dict get $trials [$buffer getName] $best_level]]
}

# ============================================================================
# Scan order by clock leaf
# ============================================================================
# Chains were ordered by location before the tree existed, so neighbouring
# flops often sit on different leaves, and at FF nearly every shift path
# missed hold. Within each chain the flops are regrouped by the net that
# clocks them, leaf groups in the order in which the chain first meets them,
# and flops of a group in their placed order. Membership, length and ports
# of each chain stay as stitched.

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set stream [open $build_dir/reports/5_1_scan_chains.rpt]
set stitched_report [read $stream]
close $stream

set chain_lines {}
lappend chain_lines "scan chains: $top_module, regrouped by clock leaf after the tree"
lappend chain_lines "Each stage inverts: SI of a flop takes QN of the one before it."
lappend chain_lines "Flops are listed from scan_in to scan_out."

foreach {line index} [regexp -all -inline {(?n)^chain ([0-9]+) } $stitched_report] {
  set in_net [[[$block findInst scan_input$index] findITerm Y] getNet]
  set out_buffer [$block findInst scan_output$index]
  set order {}
  set net $in_net
  while {[set flop [scan_successor $net]] ne "NULL"} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$net ne [[$out_buffer findITerm A] getNet]} {
    error "cts: chain $index does not end at scan_output$index"
  }

  set groups [dict create]
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set regrouped [concat {*}[dict values $groups]]
  for {set turn 0} {[regexp {sync[^.]*\.stage1} [[lindex $regrouped end] getName]]} {incr turn} {
    if {$turn >= [llength $regrouped]} {
      error "cts: chain $index holds only synchronizer first stages"
    }
    set regrouped [linsert [lrange $regrouped 0 end-1] 0 [lindex $regrouped end]]
  }

  set net $in_net
  foreach flop $regrouped {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net

  if {![regexp "chain $index  clock (\\S+)" $stitched_report -> root]} {
    error "cts: chain $index is not in 5_1_scan_chains.rpt"
  }
  lappend chain_lines ""
  lappend chain_lines [format "chain %d  clock %s  flops %d  scan_in\[%d\] to scan_out\[%d\]" \
    $index $root [llength $regrouped] $index $index]
  set position 0
  foreach flop $regrouped {
    lappend chain_lines [format "  %4d  %s" $position [$flop getName]]
    incr position
  }
  puts "cts: chain $index regrouped over [dict size $groups] clock leaves"
}
write_report $build_dir/reports/5_2_cts_chains.rpt [join $chain_lines "\n"]

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port budgets count from the mean clock arrival, which the SDC takes from
# the tree once it is built, SRAMs included.

read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $build_dir/reports/5_2_cts_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/5_2_cts_skew.rpt

# ============================================================================
# Timing repair
# ============================================================================
# The scan enable is freed for slews and for hold, so that the shift paths
# from QN to SI get their hold buffers. The constraints are read again
# afterwards to restore the functional case analysis.

unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_design
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
mirror_for_wirelength
check_placement -verbose
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports and checkpoint
# ============================================================================

write_report $build_dir/reports/5_2_cts_area.rpt [area_report "clock tree" $macro_halo]
report_timing_summary $build_dir/reports/5_2_cts_timing.rpt
write_corner_summary $build_dir/reports/5_2_cts_corners.rpt

save_checkpoint 5_2_cts
