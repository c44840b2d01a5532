# ============================================================================
# handoff_spef.tcl
# Extracted parasitics of one level at one corner
# ============================================================================

source flow/kit.tcl

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set views   $::env(VIEWS)
set out_dir $::env(HANDOFF_DIR)/$level

read_db $views/$level/6_final.odb

# ---------------------------------------------------------------- extraction rules
# The kit's rules hold a single process model (DensityModel 0), so every
# corner is extracted with it and the three SPEF files carry the same R and
# C. Only the Liberty of the corner differs in timing.
set rules       $kit_dir/rcx_patterns.rules
set model_index [dict get {SS 0 TT 0 FF 0} $corner]

set stream [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $stream]]
close $stream
if {$model_index >= $models} {
  error "$rules holds $models process models, none with index $model_index for $corner"
}

define_process_corner -ext_model_index $model_index $corner
extract_parasitics -ext_model_file $rules

file mkdir $out_dir
write_spef $out_dir/${level}_$corner.spef
