# ==============================================================================
# final.tcl  fill, final database, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

read_db $build/5_5_eco.odb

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
