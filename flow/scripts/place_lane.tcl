# ==============================================================================
# place_lane.tcl  lane port buffers, pins and timing-driven placement
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/4_scan.odb
read_constraints func
check_constrained func

# The test straps are constants in func, and the port buffers and the
# electrical repair pass constants by. They stay free for the whole
# placement, since scan_en alone drives every scan flop.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

set_dont_use $::env(DONT_USE)
set_global_routing_layer_adjustment M2-M6 0.25

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports

# A repair by gain builds high-fanout nets such as scan_en as shallow trees,
# where the repair inside placement would chain one buffer after another
repair_design -pre_placement -buffer_gain 4.0

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set density 0.65

global_placement -skip_io -density $density

# One tie cell for every load, placed beside it. Synthesis gives the
# key-zone flops' unused set pins one tie high, 513 pins on one net.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set port     [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$master/$port
}

# Every signal port is on the north edge, the one facing the spine, on M5.
# Pins stand at least four M5 tracks apart. Placed freely they gathered 104
# to 10 um beside the counter and bank logic, where the facing lanes' pins
# meet in the spine, and the top's routing violations gathered there (run
# 030). Four tracks give the 708 pins 136 of the edge's 180 um.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:*

global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Port, repair and tree buffers join the supplies here
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/5_place.odb
