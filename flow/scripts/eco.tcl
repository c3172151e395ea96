# ==============================================================================
# eco.tcl  timing repair on extracted parasitics
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

if {![info exists repair_options]} {
    set repair_options {}
}

# A second pass repairs the lane in shift mode on the first pass's result
# (ECO_MODE, ECO_SOURCE and ECO_OUTPUT): the func pass leaves the test
# modes' paths from core_rst_n to the BIST registers alone, whose max delay
# ignores the capture clock's latency, and its sizing took two of them 9 ps
# past the limit in shift and capture (run 032)
# A third pass in func on the second's wires measures what the first pass's
# slew buffers and rerouting did to func, which its sizing could not see.
set eco_mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_4_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_5_eco"}]

read_db $build/$eco_source.odb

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
set ::clock_tree_built 1
read_constraints $eco_mode
if {$eco_mode eq "func"} {
    unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
    if {$design eq "surigao_ide"} {
        set_false_path -setup -to [get_ports scan_out*]
    }
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Global-route estimates read 20 to 45 ps pessimistic here, so the last
# misses are judged on the router's own wires, extracted in a session of
# their own because extraction drops the router's patches. Sign-off's
# extraction read 23 ps worse than this one (runs/007), hence the 30 ps
# margin.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_source.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Repair and incremental routing
# ------------------------------------------------------------------------------

# Cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Sizing first, while every net still has its extracted wires. A net that
# a buffer splits, or whose pins are swapped, loses its annotation, and the
# repair then times it with no wire at all: run 036's lane repair read
# +30 ps on slot_in_valid's tree behind a new slew buffer, where its route
# read -17 ps, and on run 036's final lane a pin-swapping repair read +30 ps
# where the same wires read again gave -10 ps. Without pin swaps the repair's
# own figure and the wires read again agreed (+29.95 ps after 440 sizes).
# Buffering rebuilds a net from its global route, which no longer matches
# the detailed wires (RSZ-0074), so this repair only sizes cells and swaps
# their threshold flavour.
global_route -start_incremental
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}$repair_options

# What the routed clocks still leave the lanes' test clock pins short, counted
# again in a shift-mode session of its own
if {[info exists ::env(TEST_CLOCK_TABLE)]} {
    set pads [insert_clock_pads $::env(TEST_CLOCK_TABLE) clock_lane_pad]
    utl::info FLW 46 "$pads delay buffers on the lanes' test clock pins"
}

# Slews over the limit less 10 ps, as in the global route's repair: the
# routed wires took four pins of run 032's lane to 324 ps against 320. The
# buffers split long nets after the sizing above, which cannot see them.
# After the sizing the resizer would build each net from its global route,
# which an upsized cell's pin can leave (RSZ-0074), so this repair builds its
# nets from Steiner trees, and the nets that it makes are estimated alike.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10

# Hold on the router's wires. The lane's register files' clock pins come late,
# so their write inputs need most hold, and global routing read some of those
# paths 30 ps slower than they routed (run 011). An endpoint under 6 ps gets
# buffers ahead of its pin, one for each 5 ps and four at most, named like
# the hold buffers. Each costs 20 to 25 ps at the slow corner, so only
# endpoints with 80 ps of setup slack are mended. The top takes up to twelve
# where the setup slack pays for each, as on its scan inputs into the lanes'
# scan pins, which the lane views time in func mode too.
set hold_margin 6
set hold_buffers 0
set hold_most  [dict get {ide_lane 4 surigao_ide 12} $design]
set hold_paths [dict get {ide_lane 100 surigao_ide 2000} $design]
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count $hold_paths -endpoint_path_count 1] {
    lappend short [get_property $path endpoint] [get_property $path slack]
}
foreach {pin slack} $short {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    set count 0
    if {$setup >= 80} {
        set count [expr {min($hold_most, int(ceil(($hold_margin - $slack) / 5.0)))}]
    }
    if {$design eq "surigao_ide"} {
        set count [expr {max(0, min($count, int(($setup - 30) / 25)))}]
    }
    for {set i 0} {$i < $count} {incr i} {
        incr hold_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name hold_eco_$hold_buffers -net_name hold_eco_net_$hold_buffers
        [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] rename hold_eco_$hold_buffers
    }
    puts [format "%s: hold %.1f ps, setup %.1f ps, %d hold buffers" [get_full_name $pin] $slack $setup $count]
}
report_worst_slack -min -digits 3

# Untouched cells are locked, so legalization moves only new and resized
# ones, and only their nets lose their wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement {*}$displacement
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
utl::info FLW 43 "$touched nets lose their wires for the repair"
check_placement -verbose
# At the top, the incremental route starts from the stored guides, whose
# overflow kept its congestion passes going for over 15 minutes (run 027).
# Without those passes it took 10 minutes for 3,642 nets on that database,
# and the detailed router settles what overflow is left.
if {$design eq "surigao_ide"} {
    global_route -end_incremental -allow_congestion -congestion_iterations 0 \
        -congestion_report_file $build/reports/5_5_congestion.rpt
} else {
    global_route -end_incremental -congestion_report_file $build/reports/5_5_congestion.rpt
}

# The top's passes are capped like its routing stage's
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)]} {
    set end_iter $::env(DROUTE_END_ITER)
}

# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that the repair did not touch. The wires of that cell's nets are then
# taken up too and the routing runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -droute_end_iter $end_iter -verbose 1
    } message]
    set said [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $said -> name]} {
        utl::error FLW 44 "routing after the repair: $message"
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 45 "routing again without the wires of $name"
}
if {![design_is_routed]} {
    utl::error FLW 42 "unrouted nets after the repair"
}
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $build/$eco_output.odb
