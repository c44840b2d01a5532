# ============================================================================
# flat_eco.tcl
# The top's last repair, from flat timing across the levels
# ============================================================================
# The top is built and signed off on the partitions' timing views, whose
# setup and hold checks at each pin are single values, taken with an ideal
# transition at the pin. The flat analysis of both levels (flat_timing.tcl,
# each partition's final netlist and SPEF under every copy) found what those
# views hide (run F4, on the layout of run L17):
#
#   - setup -86.5 ps at SS from scan_in[19] into u_slice2's scan chain: the
#     top net into u_slice2/scan_in[3] is routed round u_slice3, 70.2 fF,
#     and reaches the pin with 958 ps of transition, which slows the slice's
#     first buffer far past what its view assumes;
#   - setup -20.0 ps from u_merge.rsv_index[0] into two entry SRAM
#     addresses, through u_entry/win_slot[2] at 250 ps of transition;
#   - hold -3.9 ps at FF from the entry's result_data registers into
#     u_result_queue.station_data.
#
# Across the top, 81 partition input pins read more than the kit's 320 ps
# limit, which binds the first cell inside. This stage runs the flat
# analysis on the top's routed database, as the check does, in both modes,
# and changes only the top's cells:
#
#   1. each two-pin net into a partition pin over 90% of the kit's slew
#      limit gets repeaters along its routed path, one for each full 100 um;
#   2. each top cell on a path short of the setup target moves to the SLVT
#      cell of the same size, whose layout and pins are the same;
#   3. each path short of the hold target gets buffers in front of its last
#      top-level load pin, as many as its delay needs at FF, within what
#      the setup of the paths through that pin can give at SS.
#
# The nets that changed are routed again with the other wires kept, and
# the analysis is repeated, for at most three rounds. The last analysis
# is reported whether or not it meets the targets; the flat check judges
# the final views.

# Extraction rewrites a database's wires and drops the router's patches
# (12,906 M2 minimum-area markers at sign-off, run S14), and this stage
# keeps every wire that it does not change. Each round is therefore
# extracted by a second OpenROAD process, which runs this script with
# FLAT_ECO_EXTRACT naming a copy of the database.
if {[info exists ::env(FLAT_ECO_EXTRACT)]} {
  source flow/kit.tcl
  read_db $::env(FLAT_ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(FLAT_ECO_SPEF)
  write_verilog $::env(FLAT_ECO_NETLIST)
  exit
}

source flow/corners.tcl
source flow/report.tcl
source flow/reroute.tcl
source flow/lanes.tcl
source flow/routed_paths.tcl
set ::clock_tree_built 1

load_checkpoint 5_5_fix
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
source flow/over_partitions.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set build [file dirname $build_dir]
# ---------------------------------------------------------------- targets
# Flat slack that a repair aims at, in ps. Only the touched nets are routed
# again, so the other paths keep their slack.
set setup_target 15.0
set hold_target  10.0
# Setup in the top's own view on this stage's extraction, which read 0.9 ps
# more than sign-off's on the worst path of run L17 (+2.6 against +1.7).
set top_setup_target 10.0
# 320 ps is the kit's Liberty limit on every input pin; a partition pin
# leads to one within a few microns.
set slew_target  [expr {0.9 * 320.0}]
set max_rounds   3
# Paths written by each flat session: setup below this bound at SS, so that
# a hold buffer's cost can be checked against them, and hold below this one.
set paths_setup_bound 60.0
set paths_hold_bound  20.0

# Instance name prefix of each partition copy
set copy_prefixes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend copy_prefixes [$inst getName]/
  }
}

proc copy_of {name} {
  global copy_prefixes
  foreach prefix $copy_prefixes {
    if {[string match $prefix* $name]} {
      return [string range $prefix 0 end-1]
    }
  }
  return ""
}

# ============================================================================
# Flat analysis
# ============================================================================

set flat_sessions {func SS func FF shift FF}

proc place_fill {} {
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}

proc read_file_text {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

# Extracts the database, writes its netlist and SPEF, times them flat with
# the partitions in every session at once, and returns a dict with each
# session's summary and paths. Any session without its summary or paths
# stops the stage.
proc flat_analysis {round} {
  global build build_dir kit_dir black_boxes top_module flat_sessions
  global paths_setup_bound paths_hold_bound
  set out $build_dir/flat_eco/round$round
  # Development switch: FLAT_ECO_REUSE=1 takes the first round's results
  # from a run before, on the same database.
  set reuse [expr {$round == 1 && [info exists ::env(FLAT_ECO_REUSE)] && $::env(FLAT_ECO_REUSE)}]
  if {$reuse} {
    puts "flat eco: round 1 read from $out (FLAT_ECO_REUSE)"
    read_spef $out/$top_module.spef
    read_constraints
    set_propagated_clock [all_clocks]
  } else {
    file delete -force $out
    file mkdir $out

    write_db $out/$top_module.odb
    exec env FLAT_ECO_EXTRACT=$out/$top_module.odb FLAT_ECO_SPEF=$out/$top_module.spef \
      FLAT_ECO_NETLIST=$out/$top_module.v \
      openroad -no_init -no_splash -threads 4 -exit flow/flat_eco.tcl > $out/extract.log 2>@1
    foreach file [list $out/$top_module.spef $out/$top_module.v] {
      if {![file exists $file]} {
        error "flat eco: no [file tail $file] from the extraction, see $out/extract.log"
      }
    }
    file delete $out/$top_module.odb
    read_spef $out/$top_module.spef
    read_constraints
    set_propagated_clock [all_clocks]

    set commands {}
    foreach {mode corner} $flat_sessions {
      set environment [list BUILD=$build FLAT_DEV=0 FLAT_DEV_DIR=$out FLAT_OUT=$out \
        FLAT_UNANNOTATED_MAX=10 FLAT_MAX_FANOUT=100 DESIGN=$top_module "FLAT_LEVELS=[concat $black_boxes $top_module]" \
        MODE=$mode CORNER=$corner FLAT_TOP_NETLIST=$out/$top_module.v \
        FLAT_TOP_PARASITICS=$out/$top_module.spef FLAT_PATHS=$out/${mode}_$corner.paths \
        FLAT_PATHS_SETUP=$paths_setup_bound FLAT_PATHS_HOLD=$paths_hold_bound]
      set quoted [join [lmap word $environment {format '%s' $word}] " "]
      lappend commands "(env $quoted sta -no_init -no_splash -threads 2 -exit flow/flat_timing.tcl > $out/${mode}_$corner.log 2>&1) &"
    }
    exec bash -c "[join $commands { }] wait"
  }

  set result {}
  foreach {mode corner} $flat_sessions {
    set session ${mode}_$corner
    foreach file [list $out/$session.summary $out/$session.paths] {
      if {![file exists $file]} {
        error "flat eco: $session left no [file tail $file], see $out/$session.log"
      }
    }
    set summary [string trim [read_file_text $out/$session.summary]]
    set paths {}
    foreach line [split [string trim [read_file_text $out/$session.paths]] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 4} {
        error "flat eco: unparsed line in $out/$session.paths: [string range $line 0 200]"
      }
      lappend paths $line
    }
    dict set result $session [dict create summary $summary paths $paths]
    puts [format "flat eco: round %d, %s: setup %.1f ps, hold %.1f ps, %d paths listed, %s" \
      $round $session [dict get $summary setup_wns] [dict get $summary hold_wns] [llength $paths] \
      [dict get $summary verdict]]
  }
  return $result
}

# ============================================================================
# Names across the two netlists
# ============================================================================
# The flat analysis names a top cell as written in the Verilog; the
# database escapes the brackets in the same name.

proc find_top_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A top-level pin as {iterm} or {bterm}, or {} for a partition's inner pin
proc find_top_term {name} {
  global block
  if {[copy_of $name] ne ""} {
    return {}
  }
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "flat eco: no top port $name, left alone"
      return {}
    }
    return [list bterm $bterm]
  }
  set inst [find_top_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "flat eco: no top instance for $name, left alone"
    return {}
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    puts "flat eco: no pin for $name, left alone"
    return {}
  }
  return [list iterm $iterm]
}

proc term_net {term} {
  lassign $term kind object
  return [$object getNet]
}

# ============================================================================
# Repairs
# ============================================================================

set new_buffers 0
set round_buffers {}
set touched_nets {}
set swapped {}

proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc buffer_at {cell iterm location prefix} {
  global new_buffers units round_buffers
  set name ${prefix}$new_buffers
  incr new_buffers
  dict set round_buffers $name 1
  lassign $location x y
  touch_net [$iterm getNet]
  insert_buffer -buffer_cell $cell -load_pins [iterm_pin $iterm] -buffer_name $name \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  # The buffer now drives the load; the resizer may add to the name given.
  set inst ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
    }
  }
  if {$inst eq "" || ![string match $name* [$inst getName]]} {
    error "flat eco: no buffer $name in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set round_buffers [$inst getName] 1
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      touch_net [$term getNet]
    }
  }
  return $inst
}

# ---------------------------------------------------------------- 1. partition pin transition
# Two-pin nets from a top cell into a partition pin over the target get one
# BUFx6f for each full 100 um of routed path, from the load back to the
# driver, each taking the net's load.
proc repair_partition_slew {} {
  global block units slew_target
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach load [$inst getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set net [$load getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
          || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
        continue
      }
      set pin [iterm_pin $load]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_target} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      set segments [wire_segments $net]
      set length [lindex [routed_points $segments [iterm_center $driver] [iterm_center $load] {}] 1]
      if {$length eq ""} {
        error "flat eco: no routed path on [$net getName]"
      }
      set count_here [expr {max(1, int($length / (100.0 * $units)))}]
      set fractions [lmap k [lsearch -all [lrepeat $count_here x] x] {expr {($k + 1.0) / ($count_here + 1)}}]
      set points [lindex [routed_points $segments [iterm_center $driver] [iterm_center $load] $fractions] 0]
      set name [$net getName]
      set placed {}
      set target $load
      foreach point [lreverse $points] {
        set buffer [buffer_at BUFx6f_ASAP7_75t_R $target $point flat_repeater]
        set target [$buffer findITerm A]
        lappend placed [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($units)}] \
          [expr {[lindex $point 1] / double($units)}]]
        incr count
      }
      puts [format "flat eco: %s into %s/%s, %.0f ps over %.1f um of wire, repeaters at %s um" \
        $name [$inst getName] [[$load getMTerm] getName] $slew [expr {$length / double($units)}] \
        [join [lreverse $placed] {, }]]
    }
  }
  return $count
}

# ---------------------------------------------------------------- 2. setup
# Every top cell on a path short of the setup target moves to its SLVT
# twin, which has the same layout, so no wire changes.
# The top cells among the named pins move to SLVT; returns "name master"
# of each one moved.
proc swap_to_slvt {pins} {
  global swapped
  set db [ord::get_db]
  set changed {}
  foreach name $pins {
    set term [find_top_term $name]
    if {![llength $term] || [lindex $term 0] ne "iterm"} {
      continue
    }
    set inst [[lindex $term 1] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    dict set swapped [$inst getName] [list $master ${base}_ASAP7_75t_SL]
    lappend changed "[$inst getName] $master"
  }
  return $changed
}

proc repair_setup {analysis} {
  global setup_target
  set count 0
  foreach entry [dict get $analysis func_SS paths] {
    lassign $entry side slack endpoint pins
    if {$side ne "max" || $slack >= $setup_target} {
      continue
    }
    set changed [swap_to_slvt $pins]
    incr count [llength $changed]
    puts [format "flat eco: setup %.1f ps at %s, %d cells to SLVT: %s" $slack $endpoint \
      [llength $changed] [join $changed {, }]]
  }
  return $count
}

# The top's own sign-off reads the partitions' views, and there an input
# port's budget counts from the mean arrival at the top's registers alone,
# 21.7 ps later than across both levels (launch of scan_in[19], run F4), so
# a path from a top port can pass flat and fail the top's sign-off. Paths
# short of the target in the top's own view, on this session's extraction,
# move their top cells to SLVT as well: after the first reroute of run L18
# the path from res_ready into u_result_queue.res_data[14] read -0.1 ps.
proc repair_top_setup {} {
  global top_setup_target
  set count 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $top_setup_target] {
    set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    set start [lsearch -exact $pins [get_full_name [get_property $path_end startpoint]]]
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [lrange $pins [expr {max(0, $start)}] end]]
  }
  foreach end $ends {
    lassign $end slack endpoint pins
    set changed [swap_to_slvt $pins]
    incr count [llength $changed]
    puts [format "flat eco: top setup %.1f ps at %s, %d cells to SLVT: %s" $slack $endpoint \
      [llength $changed] [join $changed {, }]]
  }
  return $count
}

# ---------------------------------------------------------------- 3. hold
# The load pin that a hold buffer goes in front of: the path's endpoint if
# it is a top cell's pin, else the partition pin that the path's last top
# net enters. {} where the path has no top net of its own.
proc hold_load {pins} {
  set last -1
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    if {[copy_of [lindex $pins $index]] eq ""} {
      set last $index
      break
    }
  }
  if {$last < 0} {
    return {}
  }
  set term [find_top_term [lindex $pins $last]]
  if {![llength $term]} {
    return {}
  }
  if {$last == [llength $pins] - 1} {
    if {[lindex $term 0] ne "iterm"} {
      return {}
    }
    return [list [lindex $term 1] [lindex $pins $last]]
  }
  set copy [copy_of [lindex $pins [expr {$last + 1}]]]
  set net [term_net $term]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $copy && [$iterm isInputSignal]} {
      return [list $iterm [lindex $pins $last]]
    }
  }
  return {}
}

proc pin_slack {pin side} {
  set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$value eq "" || $value eq "INF" ? 1e6 : $value}]
}

proc repair_hold {analysis} {
  global hold_target setup_target paths_setup_bound block
  # Worst hold slack for each load pin, from every fast session
  set loads {}
  foreach session [dict keys $analysis] {
    foreach entry [dict get $analysis $session paths] {
      lassign $entry side slack endpoint pins
      if {$side ne "min" || $slack >= $hold_target} {
        continue
      }
      set found [hold_load $pins]
      if {![llength $found]} {
        puts [format "flat eco: hold %.1f ps at %s, no top net on its path" $slack $endpoint]
        continue
      }
      lassign $found iterm top_pin
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $loads $key] || $slack < [lindex [dict get $loads $key] 1]} {
        dict set loads $key [list $iterm $slack $endpoint $top_pin]
      }
    }
  }
  # Setup slack at SS of the paths through each load's last top pin
  set setup_paths [dict get $analysis func_SS paths]
  set count 0
  dict for {key value} $loads {
    lassign $value iterm slack endpoint top_pin
    set headroom [expr {$paths_setup_bound - $setup_target}]
    foreach entry $setup_paths {
      lassign $entry side setup_slack setup_endpoint pins
      if {$side eq "max" && ($top_pin in $pins || $setup_endpoint eq $endpoint)} {
        set headroom [expr {min($headroom, $setup_slack - $setup_target)}]
      }
    }
    set need [expr {$hold_target - $slack}]
    set pin [iterm_pin $iterm]
    set hold_before  [pin_slack $pin min]
    set setup_before [pin_slack $pin max]
    set added 0.0
    set cost 0.0
    set buffers 0
    set location [iterm_center $iterm]
    # At most four buffers a pin; each is added only while the ones before
    # leave room for another at SS.
    while {$added < $need && $buffers < 4} {
      set per_buffer [expr {$buffers ? $cost / $buffers : 25.0}]
      if {$cost + $per_buffer > $headroom} {
        break
      }
      buffer_at BUFx2_ASAP7_75t_R $iterm $location flat_hold
      incr buffers
      incr count
      set added [expr {[pin_slack $pin min] - $hold_before}]
      set cost  [expr {$setup_before - [pin_slack $pin max]}]
    }
    puts [format "flat eco: hold %.1f ps at %s, %d buffers before %s add %.1f ps at FF and cost %.1f ps at SS (room %.1f)" \
      $slack $endpoint $buffers $key $added $cost $headroom]
  }
  return $count
}

# ---------------------------------------------------------------- 4. clock slew at registers
# The tree stage splits off far register clusters by its placement estimate.
# In run E2 the fifteen register-port flops of clk_csr on one leaf net, 44 um
# from its buffer, read 62.8 to 64.6 ps here and up to 61.0 ps at TT in
# sign-off, against its limit of 60 ps. Pins over the target on this stage's
# extraction get a BUFx8 at their centroid, fed from the same leaf net, as the
# tree stage gives a far cluster.
set clock_slew_target 55.0

proc repair_clock_slew {} {
  global block units clock_slew_target round_buffers
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }

  set count 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set buffer [odb::dbInst_create $block $master clock_slew_buffer$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set cluster_net [odb::dbNet_create $block clock_slew$count]
    $cluster_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $cluster_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $cluster_net
    }
    dict set round_buffers [$buffer getName] 1
    touch_net $net
    touch_net $cluster_net
    puts [format "flat eco: clock slew, %d register clock pins of %s behind %s at (%.1f, %.1f) um" \
      [llength $iterms] $net_name [$buffer getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr count
  }
  if {$count} {
    global_connect
  }
  return $count
}

# ============================================================================
# Routing the changed nets
# ============================================================================
# Only the new cells move in legalization. The touched nets lose their
# wires and are routed again along new global routes, with every other wire
# kept.

proc route_changes {round} {
  global block build_dir touched_nets new_buffers round_buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $round_buffers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set removed 0
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "flat eco: round $round, wires of $removed touched nets removed, [dict size $touched_nets] nets to route"
  global_route -end_incremental -allow_congestion
  # Should the router stop on the kept wires, every signal net is routed
  # again, as the ECO stage does.
  if {[catch {detailed_route -output_drc $build_dir/reports/5_6_flat_drc_$round.rpt -verbose 1} message]} {
    puts "flat eco: round $round, detailed routing of the touched nets stopped ($message); every net is routed again"
    global_route -start_incremental
    reroute_signal_nets $build_dir/reports/5_6_flat_drc_$round.rpt
  }
  set touched_nets {}
  set round_buffers {}
}

# ============================================================================
# Rounds
# ============================================================================

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [expr {[info exists clock_min_routing_layer] ? $clock_min_routing_layer : $min_routing_layer}]-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer 0.40
set_global_routing_layer_adjustment M3-$max_routing_layer 0.25

set rounds {}
set clock_buffers 0
for {set round 1} {1} {incr round} {
  set analysis [flat_analysis $round]
  lappend rounds $round $analysis
  if {$round == $max_rounds} {
    break
  }
  global_route -start_incremental
  set repeaters [expr {$round == 1 ? [repair_partition_slew] : 0}]
  set swaps     [expr {[repair_setup $analysis] + [repair_top_setup]}]
  set holds     [repair_hold $analysis]
  set clocks    [expr {$round == 1 ? [repair_clock_slew] : 0}]
  incr clock_buffers $clocks
  puts "flat eco: round $round, $repeaters repeaters, $swaps cells to SLVT, $holds hold buffers, $clocks clock buffers"
  if {$repeaters + $holds + $clocks == 0} {
    # SLVT twins change no wire.
    global_route -end_incremental -allow_congestion
    if {$swaps == 0} {
      break
    }
    continue
  }
  route_changes $round
}

place_fill
save_checkpoint 5_6_flat

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_6_flat.spef
read_spef $build_dir/5_6_flat.spef
read_constraints
set_propagated_clock [all_clocks]

set lines [list "Flat slack by round (ps), top database of each round against the partitions' final netlists and SPEF" ""]
lappend lines [format "%-6s %-10s %10s %10s %s" round session setup hold verdict]
foreach {round analysis} $rounds {
  dict for {session data} $analysis {
    set summary [dict get $data summary]
    lappend lines [format "%-6s %-10s %10.1f %10.1f %s" $round $session \
      [dict get $summary setup_wns] [dict get $summary hold_wns] [dict get $summary verdict]]
  }
}
lappend lines "" "Cells moved to SLVT: [dict size $swapped]; repeaters and hold buffers added: $new_buffers; clock buffers added: $clock_buffers"
set stream [open $build_dir/reports/5_6_flat.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

write_report $build_dir/reports/5_6_flat_area.rpt [area_report flat $macro_halo]
report_timing_summary $build_dir/reports/5_6_flat_timing.rpt
write_corner_summary $build_dir/reports/5_6_flat_corners.rpt
