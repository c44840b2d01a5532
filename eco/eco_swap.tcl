# ============================================================================
# eco_swap.tcl
# Threshold swaps on the routed entry ECO
# ============================================================================

source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1

set layout_dir $::env(ECO_LAYOUT_DIR)
read_db $layout_dir/6_final.odb
read_constraints
set_layer_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# The layout's own extraction is read over placement estimates, so that the
# resizer has estimates for the nets of the cells it swaps.
set spef $layout_dir/6_final.spef
proc read_extraction {} {
  global spef
  estimate_parasitics -placement
  read_spef $spef
  read_constraints
  set_propagated_clock [all_clocks]
}
read_extraction

# ============================================================================
# Checks
# ============================================================================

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

proc passes {state} {
  return [expr {[dict get $state setup] >= 0 && [dict get $state hold] >= 0
                && [dict get $state slew] == 0 && [dict get $state capacitance] == 0}]
}

proc summary {state} {
  return [join [lmap {key value} $state {format {%s %.1f} $key $value}] {, }]
}

proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] \
      [lmap iterm [$inst getITerms] {$iterm getNet}]]
  }
  return $state
}

# ============================================================================
# Margin of the ECO's endpoints
# ============================================================================
# As in the layout stage, the changed and added registers are repaired with
# 40 ps more setup uncertainty than the clock's.

set setup_margin     10
set eco_extra_margin 40.0

set eco_endpoint_pins {}
foreach endpoint $patch_endpoints {
  lappend eco_endpoint_pins "[lindex $endpoint 0]/CLK"
}
foreach register $patch_registers {
  lappend eco_endpoint_pins "[lindex $register 0]/CLK"
}
set eco_endpoint_pins [lsort -unique $eco_endpoint_pins]

set clock_margin ""
foreach file $::env(SDC_FILES) {
  set stream [open $file]
  regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_match\]} [read $stream] -> clock_margin
  close $stream
}
if {$clock_margin eq ""} {
  error "eco: no setup uncertainty of clk_match in $::env(SDC_FILES)"
}

proc eco_margin {on} {
  global eco_endpoint_pins eco_extra_margin clock_margin
  set pins [lmap name $eco_endpoint_pins {get_pins $name}]
  if {[llength [concat {*}$pins]] != [llength $eco_endpoint_pins]} {
    error "eco: [llength $eco_endpoint_pins] endpoint clock pins, [llength [concat {*}$pins]] found by name"
  }
  if {$on} {
    set_clock_uncertainty -setup [expr {$clock_margin + $eco_extra_margin}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

# ============================================================================
# Swaps
# ============================================================================
# Only flavours of the same size are taken, which move no cell and change no
# pin shape, so every wire stays as routed and the layout's extraction stays
# exact. A pin over the slew limit gets the fastest flavour of its driver,
# then setup is repaired by threshold swaps alone.

proc swap_slew_drivers {} {
  global db
  tee -variable report -quiet [list report_check_types -max_slew -violators]
  set swapped 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> family]} {
      continue
    }
    set faster [$db findMaster ${family}_ASAP7_75t_SL]
    if {$faster ne "NULL" && [$faster getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  puts "eco: $swapped drivers of pins over the slew limit swapped to SLVT"
}

# The incremental route is held open around the swaps: the router's
# callbacks on a swapped cell crash without it.
proc threshold_swaps {label} {
  global state setup_margin
  for {set pass 1} {$pass <= 3 && ![passes $state]} {incr pass} {
    swap_slew_drivers
    read_extraction
    eco_margin 1
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
    eco_margin 0
    read_extraction
    set state [misses]
    puts "eco: $label swap pass $pass, [summary $state]"
  }
}

proc check_unchanged {start {movable {}}} {
  global block
  foreach {name before} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: swaps removed $name"
    }
    if {$name in $movable} {
      continue
    }
    set after [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [lmap iterm [$inst getITerms] {$iterm getNet}]]
    if {$after ne $before} {
      error "eco: swaps moved, resized or rewired $name"
    }
  }
}

set state [misses]
puts "eco: routed layout, [summary $state]"
set start [layout_state]
global_route -start_incremental
threshold_swaps first
check_unchanged $start

# ============================================================================
# Sizing in place
# ============================================================================
# Where the swaps leave setup short, cells on the failing paths are sized
# up, each resized cell is legalized with every other cell locked, and only
# the nets of the resized cells are routed again and extracted, before a
# last round of swaps.

if {![passes $state]} {
  remove_fillers
  read_extraction
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  eco_margin 1
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  eco_margin 0

  set resized {}
  foreach inst [$block getInsts] {
    if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "eco: [llength $resized] cells sized up, wires of $rerouted nets removed"
  global_route -end_incremental -allow_congestion

  # As in the layout stage, a stop on a pin without access point reroutes
  # that pin's cell and tries again.
  set routed 0
  for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    set log $build_dir/logs/eco_swap_route$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $build_dir/reports/eco_swap_drc.rpt -verbose 1]} message]} {
      set routed 1
      break
    }
    set stream [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins]} {
      error "eco: detailed route stopped ($message), see $log"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      foreach iterm [[$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: detailed route stopped at $pin, the nets of its cell lose their wires"
    }
    global_route -end_incremental -allow_congestion
  }
  if {!$routed} {
    error "eco: detailed route stopped three times"
  }
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose

  # Extraction drops the router's patches from the database in memory, so
  # the database is saved and extracted in a session of its own.
  save_checkpoint eco_sized
  set ::env(ECO_EXTRACT_DB)   $build_dir/eco_sized.odb
  set ::env(ECO_EXTRACT_SPEF) $build_dir/eco_sized.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/eco_extract.tcl \
    > $build_dir/logs/eco_sized_extract.log 2>@1
  set spef $build_dir/eco_sized.spef
  read_extraction
  set state [misses]
  puts "eco: sized, [summary $state]"

  global_route -start_incremental
  threshold_swaps last
  check_unchanged $start [lmap inst $resized {$inst getName}]
}
global_route -end_incremental -allow_congestion
if {![passes $state]} {
  puts "eco: timing still fails"
}
# ============================================================================
# Final views
# ============================================================================

save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
file copy -force $spef $build_dir/6_final.spef
file mkdir $build_dir/reports
file copy -force $layout_dir/reports/5_2_cts_chains.rpt $build_dir/reports/5_2_cts_chains.rpt

puts "eco: final, [summary $state]"
write_report $build_dir/reports/6_final_area.rpt [area_report final $macro_halo]
report_timing_summary $build_dir/reports/6_final_timing.rpt
write_corner_summary $build_dir/reports/6_final_corners.rpt
report_clock_skew -digits 1 > $build_dir/reports/6_final_skew.rpt
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
