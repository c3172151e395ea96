# ==============================================================================
# final.tcl  fill, final database, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

# The top's final database comes straight from its detailed route while
# its repair stage stays out of the path (runs/027)
set source 5_5_eco
if {[info exists ::env(FINAL_SOURCE)]} {
    set source $::env(FINAL_SOURCE)
}
read_db $build/$source.odb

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

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps first, then plain fillers, in each flavour that the cells use, so
# that every gap gets the implant of its neighbours
set fillers {}
foreach flavour $flavours {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
