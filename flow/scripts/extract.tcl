# ==============================================================================
# extract.tcl  parasitics of a routed database
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

# A net named like an instance, as the top's clock tree names its buffers'
# outputs, would lose its inner nodes in the SPEF reader, which takes
# name:node for an instance pin. Such a net gets a suffix.
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        if {[[ord::get_db_block] findNet ${name}_net] ne "NULL"} {
            utl::error FLW 48 "cannot rename net $name, ${name}_net exists"
        }
        $net rename ${name}_net
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
