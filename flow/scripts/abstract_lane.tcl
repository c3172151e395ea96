# ==============================================================================
# abstract_lane.tcl  lane LEF abstract and one timing view
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set stage  $::env(ABSTRACT_STAGE)
set corner $::env(VIEW_CORNER)

read_db $build/$stage.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Obstructions follow the lane's own shapes, so the reserved M6 stripes stay
# open to the top's buses
if {$corner eq "slow"} {
    write_abstract_lef $build/ide_lane.lef
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# One corner in each session: with both loaded, the fast view takes the slow
# corner's clock-to-output. The clock ports are undriven in this SDC.
set ::env(TIMING_VIEW) 1
read_constraints func
if {[file exists $build/$stage.spef]} {
    read_spef -corner $corner $build/$stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -scene $corner -library_name ide_lane_$corner -cell_name ide_lane \
    $build/ide_lane_$corner.lib
