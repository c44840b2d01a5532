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
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  $build_dir/abstract/${top_module}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$top_module.lef
}
