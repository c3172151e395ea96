# ==============================================================================
# route.tcl  detailed routing
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

read_db $build/5_3_grt.odb
read_guides $build/5_3_grt.guide
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The top stops after DROUTE_END_ITER passes; what is left goes to the stage
# after extraction, whose incremental route works only near its changes.
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)]} {
    set end_iter $::env(DROUTE_END_ITER)
}
detailed_route \
    -output_drc $build/reports/5_4_route_drc.rpt \
    -droute_end_iter $end_iter -verbose 1
check_antennas -report_file $build/reports/5_4_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 40 "unrouted nets"
}

write_db $build/5_4_route.odb
