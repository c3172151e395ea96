# ==============================================================================
# extract.tcl  parasitics of a routed database
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
