# ============================================================================
# abstract.tcl
# Abstract LEF and timing model of a placed partition
# ============================================================================

source flow/common.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "4_place"}]
set ::clock_tree_built [expr {$checkpoint ne "4_place"}]
read_db $build_dir/$checkpoint.odb

# The model must not carry the port driver into every arc, so the
# constraints are read without set_driving_cell.
read_constraints -no_driving_cell
set_layer_parasitics
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$checkpoint eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# Source latency would be counted into the model's arcs.
set_clock_latency -source 0 [all_clocks]

file mkdir $build_dir/abstract
set view $build_dir/abstract/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view

# ============================================================================
# Input transition limits
# ============================================================================
# The model takes each input's checks with an ideal edge at the pin, so a
# slow top net into the partition is seen only at the first cell inside.
# Each input pin gets the kit's limit less the transition that its own net
# inside adds to an ideal edge, so that the top repairs and judges it.

set kit_max_transition 320.0
set pin_limits {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set degradation 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    set degradation [expr {max($degradation, [get_property $pin slew_max])}]
  }
  dict set pin_limits $name [format %.1f [expr {$kit_max_transition - $degradation}]]
}

# The supplies are written as input pins too.
set supply_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$bterm getName]
  }
}

set stream [open $view r]
set lines [split [read $stream] \n]
close $stream
set limited {}
set pin ""
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {[dict exists $pin_limits $pin]} {
      lappend limited "${indent}max_transition : [dict get $pin_limits $pin];"
      dict unset pin_limits $pin
    } elseif {$pin ni $supply_pins} {
      error "abstract: input pin $pin of the model is not an input port"
    }
    set pin ""
  } elseif {[regexp {^\s*(bus|timing)\(} $line]} {
    set pin ""
  }
}
if {[dict size $pin_limits]} {
  error "abstract: inputs without a pin in the model: [dict keys $pin_limits]"
}
set stream [open $view w]
puts -nonewline $stream [join $limited \n]
close $stream

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$top_module.lef
}
