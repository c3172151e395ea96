# ==============================================================================
# route_lane.tcl  lane detailed routing
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/5_3_grt.odb
read_guides $build/5_3_grt.guide
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $build/reports/5_4_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_4_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 40 "the lane has unrouted nets"
}

write_db $build/5_4_route.odb
