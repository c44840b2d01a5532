# ============================================================================
# cts_tme_top.tcl
# Clock tree of the top: the shared tree stage, then the top's own clock
# gates and far register clusters, then repair and legalization again
# ============================================================================
# The shared stage (cts.tcl) builds the tree, repairs and saves 5_2_cts.
# Two faults of the top's tree are mended on that database here:
#
# - The result queue's seven clock gates hang on leaves of the clk_match
#   tree at the same depth as the plain registers, so their gated registers
#   arrive one gate and two buffer levels later: 698 to 702 ps at SS in the
#   tree's estimate against 622 to 637 ps for the plain registers beside
#   them, and 688.4 ps against a port-register mean of 628.2 ps at sign-off,
#   over the 55.6 ps allowed (run S23). The same lateness gave the hold
#   miss of -4.9 ps at FF from u_result_queue.station_data into
#   gen_buffer[1].entry_data. Each group of gates on one leaf net is fed
#   from the ancestor net of that leaf whose estimated arrival at the gated
#   registers comes closest to the mean of the plain registers of the same
#   clock, as the SRAMs are fed in the partitions.
#
# - One clk_csr leaf buffer at (48.7, 15.9) um drives register-port flops 50
#   to 90 um away, whose clock pins read 76.5 ps of slew at TT against 60
#   (run S23), and 132 ps at SS in the tree's estimate. Each cluster of
#   register clock pins over 60 ps in the estimate gets a buffer of its own
#   at the cluster, fed from the same leaf net.
#
# Both change clock arrivals, so setup and hold are repaired again, with the
# scan enable free for hold as in the shared stage.

source flow/cts.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

proc is_block_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc icg_instances {} {
  set icgs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend icgs $inst
    }
  }
  return $icgs
}

# Register clock pins below a gate, through its buffers
proc gated_clock_pins {icg} {
  set pins {}
  set front [list [[$icg findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          # The builder's dummy loads have open outputs.
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

# The database escapes the brackets in a name, as a pin pattern wants.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc feed_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ============================================================================
# Clock gates fed by arrival
# ============================================================================

set gated {}
set gate_groups [dict create]
foreach icg [icg_instances] {
  set gated [concat $gated [gated_clock_pins $icg]]
  dict lappend gate_groups [[[$icg findITerm CLK] getNet] getName] $icg
}
set gated_names [lmap iterm $gated {sta::get_full_name [sta_pin $iterm]}]

dict for {leaf_name icgs} $gate_groups {
  set leaf [$block findNet $leaf_name]
  set below {}
  foreach icg $icgs {
    set below [concat $below [gated_clock_pins $icg]]
  }
  set first [sta::get_full_name [sta_pin [lindex $below 0]]]
  set clock ""
  foreach candidate [all_clocks] {
    if {$first in [lmap pin [all_registers -clock $candidate -edge_triggered -clock_pins] {get_full_name $pin}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "cts: no clock reaches $first"
  }
  set plain {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_full_name $pin] ni $gated_names && ![is_block_pin $iterm]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend plain $iterm
    }
  }
  set target 0.0
  foreach iterm $plain {
    set target [expr {$target + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  set target [expr {$target / [llength $plain]}]

  set chain [ancestors $leaf]
  set best_level 0
  set best_error -1
  for {set level 0} {$level < [llength $chain]} {incr level} {
    foreach icg $icgs {
      feed_pin [$icg findITerm CLK] [lindex $chain $level]
    }
    estimate_parasitics -placement
    set sum 0.0
    foreach iterm $below {
      set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    set arrival [expr {$sum / [llength $below]}]
    set gate_slew [tcl::mathfunc::max {*}[lmap icg $icgs {get_property [sta_pin [$icg findITerm CLK]] slew_max}]]
    set error [expr {abs($arrival - $target)}]
    puts [format "cts: gates on %s from %s: gated registers at %.1f, plain mean %.1f, gate clock slew %.1f" \
      $leaf_name [[lindex $chain $level] getName] $arrival $target $gate_slew]
    if {$gate_slew <= 45.0 && ($best_error < 0 || $error < $best_error)} {
      set best_level $level
      set best_error $error
    }
  }
  foreach icg $icgs {
    feed_pin [$icg findITerm CLK] [lindex $chain $best_level]
  }
  estimate_parasitics -placement
  puts [format "cts: %d gates on %s fed from %s, %.1f ps from the plain registers' mean" \
    [llength $icgs] $leaf_name [[lindex $chain $best_level] getName] $best_error]
}
estimate_parasitics -placement

# Buffers left without loads by the new feeds are removed, from the leaf up.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      puts "cts: [$inst getName] left without loads, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# ============================================================================
# Far register clusters
# ============================================================================

proc split_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_block_pin $iterm]} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }

  # Pins within 20 um of a cluster's first pin join that cluster; its
  # buffer stands at the cluster's centroid.
  set added 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set clusters {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) < 20 * [$block getDbUnitsPerMicron]} {
          lset clusters $index [list $seed_x $seed_y [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list $iterm]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set xs {}
      set ys {}
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set buffer [odb::dbInst_create $block $master clock_cluster_buffer$added]
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      set cluster_net [odb::dbNet_create $block clock_cluster$added]
      $cluster_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $cluster_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $cluster_net
      }
      puts [format "cts: %d clock pins of %s behind %s" [llength $members] $net_name [$buffer getName]]
      incr added
    }
  }
  return $added
}

puts "cts: [split_slow_clock_pins 60.0] buffers at far register clusters"
global_connect

# ============================================================================
# Repair and legalization again
# ============================================================================

read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/5_2_cts_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/5_2_cts_skew.rpt

repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
read_constraints
set_propagated_clock [all_clocks]

detailed_placement
mirror_for_wirelength
check_placement -verbose
global_connect
estimate_parasitics -placement

write_report $build_dir/reports/5_2_cts_area.rpt [area_report "clock tree" $macro_halo]
report_timing_summary $build_dir/reports/5_2_cts_timing.rpt
write_corner_summary $build_dir/reports/5_2_cts_corners.rpt

save_checkpoint 5_2_cts
