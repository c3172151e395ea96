# ==============================================================================
# stitch_lane.tcl  stagger groups and scan chains by location
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]

set groups           4
set chains_per_group 4
set max_chain        400

# ------------------------------------------------------------------------------
# Group clocks
# ------------------------------------------------------------------------------

# Synthesis hangs every datapath flop on group 0's multiplexer. The other
# three multiplexers are kept with no load until the flops are shared out.
set group_nets {}
set group_muxes {}
for {set group 0} {$group < $groups} {incr group} {
    set mux [$block findInst "g_group\\\[$group\\\].u_clock_mux/u_mux"]
    if {$mux eq "NULL"} {
        utl::error FLW 30 "no clock multiplexer for stagger group $group"
    }
    set net [[$mux findITerm Y] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block group_clk_$group]
        [$mux findITerm Y] connect $net
    }
    $net setSigType CLOCK
    lappend group_nets $net
    lappend group_muxes $mux
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Tiles of a ninth of the lane's height, about 10 um square, take the four
# groups in a 2 x 2 pattern, so every group is spread evenly under the bumps
set die       [$block getDieArea]
set tile      [expr {[ord::dbu_to_microns [$die dy]] / 9}]
set scan_flops [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    $inst getName
}]]

set members [dict create]
foreach name $scan_flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set tile_x [expr {int([ord::dbu_to_microns $x] / $tile)}]
    set tile_y [expr {int([ord::dbu_to_microns $y] / $tile)}]
    set group  [expr {($tile_x % 2) + 2 * ($tile_y % 2)}]
    dict lappend members $group [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

for {set group 0} {$group < $groups} {incr group} {
    set net [lindex $group_nets $group]
    foreach flop [dict get $members $group] {
        set clock_pin [[$block findInst [lindex $flop 0]] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
}

# Each multiplexer stands at the centre of its group's flops
for {set group 0} {$group < $groups} {incr group} {
    set flops [dict get $members $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set centre_x [ord::microns_to_dbu [expr {$sum_x / [llength $flops]}]]
    set centre_y [ord::microns_to_dbu [expr {$sum_y / [llength $flops]}]]
    set mux [lindex $group_muxes $group]
    $mux setLocation $centre_x $centre_y
    [$block findInst "g_group\\\[$group\\\].u_clock_mux/u_select"] setLocation $centre_x $centre_y
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Port nets inside the port buffers. Until now each scan_out buffer reads
# its scan_in buffer.
proc inner_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set outer [$bterm getNet]
    foreach iterm [$outer getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal]} {
            return [[$buffer findITerm Y] getNet]
        }
        if {[$iterm isOutputSignal]} {
            return [$buffer findITerm A]
        }
    }
    utl::error FLW 31 "port $port has no port buffer"
}

# A group's flops go to its chains in strips west to east. Each chain runs
# south down the west half of its strip and back north up the east half, so
# both ends lie near the ports on the north edge.
set table [open $build/chains.tsv w]
puts $table "chain\tposition\tgroup\tinstance"
set qn_nets {}
for {set group 0} {$group < $groups} {incr group} {
    set flops  [lsort -real -index 1 [dict get $members $group]]
    set count  [llength $flops]
    for {set strip 0} {$strip < $chains_per_group} {incr strip} {
        set first [expr {$strip * $count / $chains_per_group}]
        set last  [expr {($strip + 1) * $count / $chains_per_group - 1}]
        set part  [lrange $flops $first $last]
        set half  [expr {[llength $part] / 2}]
        set order [concat \
            [lsort -real -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]] \
            [lsort -real -index 2 [lrange $part $half end]]]
        if {[llength $order] > $max_chain} {
            utl::error FLW 32 "chain of group $group holds [llength $order] flops"
        }

        set chain    [expr {$group * $chains_per_group + $strip}]
        set previous [inner_net "scan_in\[$chain\]"]
        set out_pin  [inner_net "scan_out\[$chain\]"]
        set position 0
        foreach flop $order {
            set inst [$block findInst [lindex $flop 0]]
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $table "$chain\t$position\t$group\t[lindex $flop 0]"
            incr position
        }
        $out_pin disconnect
        $out_pin connect $previous
    }
}
close $table

# Buffers left behind on the old scan_in to scan_out ties
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

foreach group [lsort [dict keys $members]] {
    utl::info FLW 33 "stagger group $group: [llength [dict get $members $group]] scan flops"
}

write_db $build/5_1_stitch.odb
write_verilog $build/5_1_stitch.v
