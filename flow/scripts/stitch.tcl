# ==============================================================================
# stitch.tcl  stagger groups and scan chains by location
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

read_db $build/5_place.odb
set block [ord::get_db_block]

# Per level: the multiplexers' hierarchy, the first chain of the level's own
# flops, chains per group and the edge that holds the scan ports
set mux_prefix       $::env(STITCH_MUX_PREFIX)
set first_chain      $::env(STITCH_FIRST_CHAIN)
set chains_per_group $::env(STITCH_CHAINS_PER_GROUP)
set port_edge        $::env(STITCH_PORT_EDGE)
set groups           4
set max_chain        400

# ------------------------------------------------------------------------------
# Group clocks
# ------------------------------------------------------------------------------

# Synthesis hangs every datapath flop on group 0's multiplexer. The other
# three multiplexers are kept with no load until the flops are shared out.
set group_nets {}
set group_muxes {}
for {set group 0} {$group < $groups} {incr group} {
    set mux [$block findInst "${mux_prefix}g_group\\\[$group\\\].u_clock_mux/u_mux"]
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

# Tiles of 9.984 um, a ninth of the lane's height, take the four groups in
# a 2 x 2 pattern, so every group is spread evenly under the bumps
set tile 9.984
set tile_origin 0.0

# The top's spine, 10.6 um high, lies nearly all in one row of tiles, which
# gave its 2,212 column registers to two groups and one chain 403 flops
# (run 028). At the top a tile edge runs along the middle of the spine.
if {[info exists ::env(STITCH_TILE_EDGE)] && $::env(STITCH_TILE_EDGE) eq "spine"} {
    set south 0
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] eq "MX"} {
            set north [expr {$north eq "" ? $y0 : min($north, $y0)}]
        } else {
            set south [expr {max($south, $y1)}]
        }
    }
    set tile_origin [expr {fmod(($south + $north) / 2, $tile)}]
}

proc tile_group {inst} {
    lassign [$inst getLocation] x y
    set tile_x [expr {int(floor(([ord::dbu_to_microns $x] - $::tile_origin) / $::tile))}]
    set tile_y [expr {int(floor(([ord::dbu_to_microns $y] - $::tile_origin) / $::tile))}]
    expr {($tile_x % 2) + 2 * ($tile_y % 2)}
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# A flop on group 0's multiplexer takes the group of its own tile. A flop
# behind a clock gate takes the group of the gate, which moves as a whole.
set group_zero [lindex $group_muxes 0]
set members [dict create]
set gates   [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [clock_driver [$inst findITerm CLK]]
    if {$driver eq $group_zero} {
        set group [tile_group $inst]
    } elseif {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]
              && [clock_driver [$driver findITerm CLK]] eq $group_zero} {
        set group [tile_group $driver]
        dict set gates [$driver getName] $group
    } else {
        utl::error FLW 35 "scan flop [$inst getName] is not clocked from group 0's multiplexer"
    }
    lassign [$inst getLocation] x y
    dict lappend members $group [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A group whose tiles hold more flops than its chains take gives the excess
# to the smallest group, those nearest one of its tiles first. Only flops
# on group 0's multiplexer move, since a gate's flops follow the gate.
proc tile_distance {x y group} {
    set distance 0.0
    foreach position [list $x $y] wanted [list [expr {$group % 2}] [expr {$group / 2}]] {
        set offset [expr {($position - $::tile_origin) / $::tile}]
        if {(int(floor($offset)) % 2) == $wanted} continue
        set fraction [expr {$offset - floor($offset)}]
        set distance [expr {$distance + pow(min($fraction, 1.0 - $fraction) * $::tile, 2)}]
    }
    expr {sqrt($distance)}
}

set capacity [expr {$chains_per_group * $max_chain}]
for {set group 0} {$group < $groups} {incr group} {
    set excess [expr {[llength [dict get $members $group]] - $capacity}]
    if {$excess <= 0} continue

    set smallest 0
    for {set other 1} {$other < $groups} {incr other} {
        if {[llength [dict get $members $other]] < [llength [dict get $members $smallest]]} {
            set smallest $other
        }
    }

    set candidates {}
    foreach flop [dict get $members $group] {
        lassign $flop name x y
        if {[clock_driver [[$block findInst $name] findITerm CLK]] ne $group_zero} continue
        lappend candidates [list $name $x $y [tile_distance $x $y $smallest]]
    }
    set moved [lrange [lsort -real -index 3 $candidates] 0 [expr {$excess - 1}]]
    set names [dict create]
    foreach flop $moved {
        dict set names [lindex $flop 0] 1
        dict lappend members $smallest [lrange $flop 0 2]
    }
    dict set members $group [lmap flop [dict get $members $group] {
        if {[dict exists $names [lindex $flop 0]]} continue
        set flop
    }]
    utl::info FLW 38 "stagger group $group gives $excess flops to group $smallest, at most\
        [format %.2f [lindex $moved end 3]] um from its tiles"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

for {set group 0} {$group < $groups} {incr group} {
    set net [lindex $group_nets $group]
    foreach flop [dict get $members $group] {
        set clock_pin [[$block findInst [lindex $flop 0]] findITerm CLK]
        if {[clock_driver $clock_pin] ne $group_zero} continue
        $clock_pin disconnect
        $clock_pin connect $net
    }
}
dict for {name group} $gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $group_nets $group]
}
utl::info FLW 36 "[dict size $gates] clock gates follow the group of their place"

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
    [$block findInst "${mux_prefix}g_group\\\[$group\\\].u_clock_mux/u_select"] setLocation $centre_x $centre_y
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The net inside each scan_in port buffer. Until now it feeds that chain's
# scan_out directly, or through the output hold, and those loads move to the
# chain's last flop.
proc inner_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 31 "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    utl::error FLW 31 "port $port has no port buffer"
}

# A group's flops go to its chains in strips west to east. Each chain runs
# away from the port edge down the west half of its strip and back up the
# east half, so both ends lie near the ports.
set away [expr {$port_edge eq "north" ? "-decreasing" : "-increasing"}]
set back [expr {$port_edge eq "north" ? "-increasing" : "-decreasing"}]
set table [open $build/chains.tsv w]
puts $table "chain\tposition\tgroup\tinstance"
for {set group 0} {$group < $groups} {incr group} {
    set flops  [lsort -real -index 1 [dict get $members $group]]
    set count  [llength $flops]
    for {set strip 0} {$strip < $chains_per_group} {incr strip} {
        set first [expr {$strip * $count / $chains_per_group}]
        set last  [expr {($strip + 1) * $count / $chains_per_group - 1}]
        set part  [lrange $flops $first $last]
        set half  [expr {[llength $part] / 2}]
        set order [concat \
            [lsort -real $away -index 2 [lrange $part 0 [expr {$half - 1}]]] \
            [lsort -real $back -index 2 [lrange $part $half end]]]
        if {[llength $order] > $max_chain} {
            utl::error FLW 32 "chain of group $group holds [llength $order] flops"
        }

        set chain    [expr {$first_chain + $group * $chains_per_group + $strip}]
        set previous [inner_net "scan_in\[$chain\]"]
        set ends     [lmap iterm [$previous getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {![llength $ends]} {
            utl::error FLW 33 "scan_in\[$chain\] reaches no scan_out"
        }
        foreach iterm $ends {
            $iterm disconnect
        }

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
        foreach iterm $ends {
            $iterm connect $previous
        }
    }
}
close $table

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

detailed_placement {*}$displacement
check_placement -verbose
global_connect
check_supplies

foreach group [lsort [dict keys $members]] {
    utl::info FLW 34 "stagger group $group: [llength [dict get $members $group]] scan flops"
}

write_db $build/5_1_stitch.odb
write_verilog $build/5_1_stitch.v
