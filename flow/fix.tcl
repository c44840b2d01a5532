# ============================================================================
# fix.tcl
# Last repair of the routed database on its own extracted parasitics
# ============================================================================
# The ECO stage repairs on the parasitics extracted before it reroutes, and
# the cells it adds are sized on wire-load estimates. After its reroute the
# entry showed 23 pins over the slew limit, up to 0.367 ns, and one input
# path 22 ps short, behind hold buffers (run S7). This stage extracts the
# routed database, reads it back from SPEF as sign-off does, and where
# setup, hold, slew or capacitance still fails it repairs them and routes
# every signal net again (reroute.tcl). Where nothing fails it keeps the
# database as it is.
#
# In a partition it also gives each constant output port a tie cell of its
# own (below), which is followed by the same repair and reroute.

source flow/corners.tcl
source flow/report.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_checkpoint 5_4_eco
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# A level may keep its clock nets off the lowest routing layers, whose
# resistance the tree's estimate on M5 leaves out.
if {![info exists clock_min_routing_layer]} {
  set clock_min_routing_layer $min_routing_layer
}
if {$level_kind eq "top"} {
  source flow/over_partitions.tcl
}

proc read_extracted {name} {
  global build_dir kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  read_constraints
  set_propagated_clock [all_clocks]
}

# Setup in the functional mode; hold with the scan enable and test mode
# free, as the repairs see it.
proc misses {} {
  global scan_enable_port
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  set hold [sta::worst_slack -min]
  read_constraints
  set_propagated_clock [all_clocks]
  return [list setup $setup hold $hold slew [sta::max_slew_violation_count] \
            capacitance [sta::max_capacitance_violation_count]]
}

# ============================================================================
# One tie cell for each constant output port
# ============================================================================
# Synthesis maps every constant bit to one tie cell (hilomap -singleton).
# Where several output ports hang on that net, the layout joins them: the
# top's layout-versus-schematic trace reported the entry's always-zero
# result bits as one short through the entry's tie net (run S15). Each port
# past the first gets a tie cell and a net of its own, at its pin.

proc port_tie_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [list $net [$iterm getInst]]
      }
    }
  }
  return $nets
}

proc split_port_ties {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set added 0
  foreach entry [port_tie_nets] {
    lassign $entry net tie
    set master [$tie getMaster]
    set bterms [lsort -dictionary -index 0 [lmap bterm [$net getBTerms] {list [$bterm getName] $bterm}]]
    foreach pair [lrange $bterms 1 end] {
      lassign $pair name bterm
      set cell [odb::dbInst_create $block $master port_tie$added]
      set own  [odb::dbNet_create $block port_tie_net$added]
      $bterm disconnect
      $bterm connect $own
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $own
        }
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      puts "fix: $name gets tie cell [$cell getName] of its own"
      incr added
    }
  }
  global_connect
  return $added
}

define_process_corner -ext_model_index 0 X
read_extracted 5_5_fix_routed
write_corner_summary $build_dir/reports/5_5_fix_before.rpt
set before [misses]
puts "fix: before, [join [lmap {key value} $before {format {%s %.1f} $key $value}] {, }]"

set ties [llength [port_tie_nets]]
puts "fix: $ties shared port tie nets"

# At the top the ECO stage already repairs on extracted parasitics, and a
# second full reroute of the top would take most of another hour, so there
# this stage only reports.
set repaired [expr {$level_kind ne "top"
                    && ([dict get $before setup] < 0 || [dict get $before hold] < 0
                        || [dict get $before slew] > 0 || [dict get $before capacitance] > 0
                        || $ties > 0)}]
if {$repaired} {
  remove_fillers

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer 0.40
  set_global_routing_layer_adjustment M3-$max_routing_layer 0.25
  global_route -start_incremental

  split_port_ties

  # The entry's clock-gate enables and SRAM read paths run on long wires
  # that the reroute lengthens. At the compaction change they came out of
  # it 21 ps worse than the repair left them (run E4), so the entry repairs
  # setup with 30 ps of margin.
  set setup_margin [dict get {tme_slice 5 tme_entry 30 tme_top 5} $level]

  # Slew first, then setup without removing the hold buffers that the ECO
  # placed, then hold only where setup allows it. With 10% of slew margin,
  # four of the entry's pins came out of the reroute at 0.3203 ns against
  # 0.32 (run S16).
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  read_constraints
  set_propagated_clock [all_clocks]
  detailed_placement

  reroute_signal_nets $build_dir/reports/5_5_fix_drc.rpt

  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}

# ============================================================================
# Checkpoint and reports
# ============================================================================
# Saved ahead of extraction, which drops the router's patches. Without a
# repair the extraction above has already dropped them from this session's
# database, so the ECO's database is copied as it is: saved from here, the
# slice lost its patches and showed 8,313 M2 minimum-area and 4,500 corner
# spacing markers (run S8).

if {$repaired} {
  save_checkpoint 5_5_fix
} else {
  file copy -force $build_dir/5_4_eco.odb $build_dir/5_5_fix.odb
}
read_extracted 5_5_fix
set after [misses]
puts "fix: after, [join [lmap {key value} $after {format {%s %.1f} $key $value}] {, }]"
write_report $build_dir/reports/5_5_fix_area.rpt [area_report fix $macro_halo]
report_timing_summary $build_dir/reports/5_5_fix_timing.rpt
write_corner_summary $build_dir/reports/5_5_fix_corners.rpt
