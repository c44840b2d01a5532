# ============================================================================
# eco_extract.tcl
# Parasitics of a saved ECO database
# ============================================================================

source flow/kit.tcl
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
