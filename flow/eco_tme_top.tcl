# ============================================================================
# eco_tme_top.tcl
# Timing repair of the routed top on extracted parasitics, then fill
# ============================================================================
# The top's routing stage repairs setup and hold on its global routes, and
# its input hold read 15 ps worse at sign-off (run S6). This stage reads the
# extracted parasitics back from SPEF, as sign-off does, and repairs what
# still fails, then routes every signal net again (reroute.tcl), which
# takes most of an hour at the top. Where nothing fails, it only places the
# fillers.

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1

load_checkpoint 5_3_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# A level may keep its clock nets off the lowest routing layers, whose
# resistance the tree's estimate on M5 leaves out.
if {![info exists clock_min_routing_layer]} {
  set clock_min_routing_layer $min_routing_layer
}

set block [ord::get_db_block]

# ============================================================================
# Fill and checkpoint of the routed database
# ============================================================================
# The fillers go in and the database is saved before any extraction, which
# drops the router's patches: saved after it, the top showed 12,906 M2
# minimum-area markers and 1,198 corner spacing markers (run S14).

proc place_fill {} {
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}
place_fill
save_checkpoint 5_4_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco_routed.spef
read_spef $build_dir/5_4_eco_routed.spef
read_constraints
set_propagated_clock [all_clocks]
write_corner_summary $build_dir/reports/5_4_eco_before.rpt

# Margins as at the partitions: setup for the budget reference that
# sign-off picks one corner at a time, hold for the flat analysis. With 10
# ps the reroute after the repair left +1.3 ps at FF (run L12). Every net is
# routed twice after the repair (below), and the second reroute took the
# res_ready input paths from +17.2 ps to -5.5 ps at SS (run L15), so setup
# keeps 30 ps.
set setup_margin 30
set hold_margin  15

# Hold is judged and repaired in the functional mode, as at the top's
# routing stage (route_tme_top.tcl).
set hold_worst  [sta::worst_slack -min]
set setup_worst [sta::worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_worst $hold_worst $slew_misses $capacitance_misses]

# ============================================================================
# Routed paths
# ============================================================================
# iterm_pin, iterm_center, wire_segments and routed_points (routed_paths.tcl)

source flow/routed_paths.tcl

# A repair reroutes every net, most of an hour at the top, so it runs only
# where sign-off would fail, and then repairs with the margins. ECO_REPAIR=0
# in the environment leaves it out, for a quick first look at a layout.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$eco_repair} {
  puts "eco: repair left out (ECO_REPAIR=0)"
}
if {$eco_repair && ($setup_worst < 0 || $hold_worst < 0 || $slew_misses > 0 || $capacitance_misses > 0)} {

  source flow/reroute.tcl
  source flow/lanes.tcl
  remove_fillers

  # ==========================================================================
  # Repair
  # ==========================================================================

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer 0.40
  set_global_routing_layer_adjustment M3-$max_routing_layer 0.25
  source flow/over_partitions.tcl
  global_route -start_incremental

  # With the lanes' M7 tracks at twice the pitch, some of the top's other
  # nets leave M7 over the partitions for longer ways round them, and 40
  # pins came out of the reroute over the slew limit, up to 0.763 ns at
  # place4523/A (run L12). Slew and capacitance are repaired first, with
  # margins as in the partitions' last repair. The lanes are dont_touch.
  repair_design -slew_margin 20 -cap_margin 20
  # Buffer removal crashed the resizer here (RSZ-0075 on _09560_/Y, then a
  # segmentation fault in stitchTrees, run L11), so it is left out, as in
  # the fix stage.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30
  detailed_placement

  reroute_signal_nets $build_dir/reports/5_4_eco_drc.rpt

  # ==========================================================================
  # Repeaters on routed detours
  # ==========================================================================
  # The resizer buffers a net along its Steiner tree, which crosses the
  # partitions, and legalization moves the buffers off them, so a net that
  # the router takes round a partition keeps its whole detour. After the
  # reroute of run L13 three pins stayed over the slew limit, all on
  # two-pin nets routed round the entry or a slice on M2 and M3:
  # u_csr_port.hold_wdata[7] QN to wire10068 (155 um of wire for a 56 um
  # span, 0.452 ns) and wire5268 to wire5267 (207 um for 118 um, 0.424 ns).
  # Each two-pin net whose load reads more than 90% of the slew limit on
  # the extracted wires gets a buffer for each full 100 um of its routed
  # path, at least one, spread evenly along it, so that they lie in the
  # strip or channel of the detour, and every net is routed again. With one
  # buffer halfway, the first half of a 256 um path still read 0.338 ns
  # (run L15).

  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_eco_detours.spef
  read_spef $build_dir/5_4_eco_detours.spef
  read_constraints
  set_propagated_clock [all_clocks]

  # 320 ps is the kit's Liberty limit on every input pin.
  set slew_limit [expr {0.9 * 320.0}]
  set units [$block getDbUnitsPerMicron]
  set detours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    # A partition's abstract sets no slew limit on its pins. Buffered the
    # same way, the net from scan_in[19] to u_slice2's scan_in[3] took its
    # last segment round the slice again and missed setup by 100 ps (run
    # L16), so nets into a partition are left as routed.
    if {$driver eq "" || $load eq "" || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    # Nets held constant by case analysis, such as the scan enable's tree,
    # are not timed for slew, here as at sign-off.
    set pin [iterm_pin $load]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set segments [wire_segments $net]
    set length [lindex [routed_points $segments [iterm_center $driver] [iterm_center $load] {}] 1]
    if {$length eq ""} {
      error "eco: no routed path on [$net getName]"
    }
    # One buffer for each full 100 um of path, at least one, spread evenly.
    set count [expr {max(1, int($length / (100.0 * $units)))}]
    set fractions [lmap k [lsearch -all [lrepeat $count x] x] {expr {($k + 1.0) / ($count + 1)}}]
    set points [lindex [routed_points $segments [iterm_center $driver] [iterm_center $load] $fractions] 0]
    lappend detours [list $net $load $points $length $slew]
  }

  global_route -start_incremental
  set index 0
  foreach detour $detours {
    lassign $detour net load points length slew
    set name [$net getName]
    # From the driver to the load: each buffer goes in front of the load on
    # the net that feeds it at that moment, so the one before drives it.
    # Inserted on the original net's name from the load back, the chain
    # came out in reverse, since that name stays with the load's side: the
    # last buffer, beside the driver, drove the load over 231 um and read
    # 384 ps there (net5121, run L19).
    set placed {}
    foreach point $points {
      lassign $point x y
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [[$load getNet] getName]] \
        -buffer_name detour_buffer$index \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      lappend placed [format "(%.1f, %.1f)" [expr {$x / double($units)}] [expr {$y / double($units)}]]
      incr index
    }
    puts [format "eco: %s, %.3f ns at its load over %.1f um of wire, gets %d buffers at %s um" \
      $name [expr {$slew / 1000.0}] [expr {$length / double($units)}] [llength $points] [join $placed {, }]]
  }
  puts "eco: $index repeaters on routed detours"
  if {$index > 0} {
    # Only the new buffers move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match detour_buffer* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    reroute_signal_nets $build_dir/reports/5_4_eco_drc.rpt
  } else {
    global_route -end_incremental -allow_congestion
  }

  place_fill
  save_checkpoint 5_4_eco
}

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
read_spef $build_dir/5_4_eco.spef
read_constraints
set_propagated_clock [all_clocks]
write_report $build_dir/reports/5_4_eco_area.rpt [area_report eco $macro_halo]
report_timing_summary $build_dir/reports/5_4_eco_timing.rpt
write_corner_summary $build_dir/reports/5_4_eco_corners.rpt
