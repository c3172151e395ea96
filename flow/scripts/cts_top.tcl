# ==============================================================================
# cts_top.tcl  balanced clock trunks and taps of the top
# ==============================================================================

set block       [ord::get_db_block]
set mux_name    {u_test_control/g_group\[%d\].u_clock_mux/%s}
set root_cell   BUFx16f_ASAP7_75t_L
set trunk_cell  BUFx12f_ASAP7_75t_L
set branch_cell BUFx4_ASAP7_75t_L
set lane_cell   BUFx16f_ASAP7_75t_L
set pad_cell    BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Top registers stand in the west column, the spine and the east column.
# The spine is cut into halves of the lane columns, the columns into their
# north and south halves, and each region has a trunk node in the middle of
# the spine.
set lanes  {}
set lane_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ide_lane"} continue
    lappend lanes $inst
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    lappend lane_x [list $x0 $x1]
    if {[$inst getOrient] eq "MX"} {
        set spine_top $y0
    } else {
        set spine_bottom $y1
    }
}
set lane_x  [lsort -unique -real -index 0 $lane_x]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set west_x  [lindex $lane_x 0 0]
set east_x  [lindex $lane_x end 1]
lassign [rect_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [rect_of [[$block findBTerm core_clk] getBBox]] port_x0 port_y0 port_x1
set root_x [expr {($port_x0 + $port_x1) / 2}]

set segments {}
foreach span $lane_x {
    lassign $span x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    lappend segments [list $x0 $middle] [list $middle $x1]
}

# Trunk tree, the same for every domain. Every spine segment is a leaf at
# the same depth and wire length from the centre: two stages out to the
# channel between the lane columns of one half, one back to the middle of a
# lane column, one to the middle of the segment. Each column hangs one stage
# beyond the outer segment of its side.
set middles [lmap span $lane_x { expr {([lindex $span 0] + [lindex $span 1]) / 2} }]
set west_channel [expr {([lindex $middles 0] + [lindex $middles 1]) / 2}]
set east_channel [expr {([lindex $middles 2] + [lindex $middles 3]) / 2}]
set tree [dict create]
dict set tree centre     [list $root_x {}]
dict set tree west_1     [list [expr {($root_x + $west_channel) / 2}] centre]
dict set tree east_1     [list [expr {($root_x + $east_channel) / 2}] centre]
dict set tree west_2     [list $west_channel west_1]
dict set tree east_2     [list $east_channel east_1]
foreach index {0 1 2 3} {
    dict set tree column_$index [list [lindex $middles $index] [expr {$index < 2 ? "west_2" : "east_2"}]]
}
set index 0
foreach segment $segments {
    dict set tree spine_$index [list [expr {([lindex $segment 0] + [lindex $segment 1]) / 2}] column_[expr {$index / 2}]]
    incr index
}
dict set tree west_north [list [expr {($core_x0 + $west_x) / 2}] spine_0]
dict set tree east_north [list [expr {($east_x + $core_x1) / 2}] spine_[expr {[llength $segments] - 1}]]

proc region_of {x y} {
    if {$x < $::west_x} {
        return [expr {$y > $::spine_y ? "west_north" : "west_south"}]
    }
    if {$x > $::east_x} {
        return [expr {$y > $::spine_y ? "east_north" : "east_south"}]
    }
    set index 0
    foreach segment $::segments {
        if {$x < [lindex $segment 1]} break
        incr index
    }
    return spine_[expr {min($index, [llength $::segments] - 1)}]
}

# ------------------------------------------------------------------------------
# Procs
# ------------------------------------------------------------------------------

proc location {x y} {
    list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

proc iterm_xy {iterm} {
    lassign [rect_of [$iterm getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[location $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer between a net and some of its loads, by default all
proc buffer_loads {net name master x y {loads {}}} {
    if {![llength $loads]} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    }
    set inst [new_buffer $name $master $x $y]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $inst
}

# A buffer taken out, its loads back on its input net
proc remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Clock pins of registers and lanes below a net, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $::sink_pins $iterm]} {
                lappend sinks $iterm
                continue
            }
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $sinks
}

# Mean arrival of the sinks below a net at the slow corner. A lane counts
# its own insertion delay, the middle of its view's range.
proc mean_arrival {net} {
    set sum 0.0
    set count 0
    foreach sink [sinks_below $net] {
        set arrival [get_property [dict get $::sink_pins $sink] arrival_max_rise]
        if {[[[$sink getInst] getMaster] isBlock]} {
            set arrival [expr {$arrival + $::lane_insertion}]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

proc arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Delay of a chain of buffers up to the input of the one that follows it
proc stage_of {buffers next default} {
    if {![llength $buffers]} {
        return $default
    }
    set delay [expr {[arrival $next A] - [arrival [lindex $buffers 0] A]}]
    expr {max($delay / [llength $buffers], 5.0)}
}

proc legalize {} {
    detailed_placement {*}$::displacement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
unset_clock_latency [lane_clock_pins]

set sink_pins [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
    dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
foreach lane $lanes {
    set pin [get_pins [$lane getName]/core_clk]
    dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}

# The lanes' insertion delay comes from the slow view (setup_top.tcl)
utl::info FLW 61 [format "lane insertion delay %.1f to %.1f ps (slow)" $insertion(min) $insertion(max)]

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# The root buffer stands at the clock port. Its net runs up the middle
# channel to the spine, where the group multiplexers and the trunk roots of
# core_clk's own registers (the key zone, the key gates and the
# synchronisers) and of the lanes stand side by side. The trunk of each
# group starts at its multiplexer, so that the test clock takes the same
# path.
set core_net [[$block findBTerm core_clk] getNet]
set root     [buffer_loads $core_net clock_root $root_cell $root_x [expr {$core_y0 + 1.0}]]
set root_net [[$root findITerm Y] getNet]

set domains [dict create core $root_net lanes $root_net]
for {set group 0} {$group < 4} {incr group} {
    foreach cell {u_mux u_select} {
        [$block findInst [format $mux_name $group $cell]] setLocation {*}[location $root_x $spine_y]
    }
    set mux [$block findInst [format $mux_name $group u_mux]]
    dict set domains group_$group [[$mux findITerm Y] getNet]
}

# Each test clock gets a root of its own at its port in the same way. Its
# net feeds the group's multiplexer and a lane trunk like core_clk's, so
# the lanes' test clock pins arrive as their core_clk pins do, and the
# group's registers as in func mode.
for {set group 0} {$group < 4} {incr group} {
    set port_net [[$block findBTerm test_clk_$group] getNet]
    lassign [rect_of [[$block findBTerm test_clk_$group] getBBox]] x0 y0 x1
    set test_root [buffer_loads $port_net clock_test_root_$group $root_cell \
        [expr {($x0 + $x1) / 2}] [expr {$core_y0 + 1.0}]]
    dict set domains test_$group [[$test_root findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# A domain's registers in one region hang on a tap buffer at their centre,
# whose tree the tree builder makes. Each clock gate keeps its own tree.
set tap_nets  {}
set gate_nets {}
set loads     {}
dict for {domain net} $domains {
    if {$domain eq "lanes" || [string match test_* $domain]} continue
    set regions [dict create]
    set gates   {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match *u_clock_mux/u_mux [$inst getName]]} continue
        if {[dict exists $sink_pins $iterm]} {
            dict lappend regions [region_of {*}[iterm_xy $iterm]] $iterm
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $iterm
            lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
        } else {
            utl::error FLW 62 "[$inst getName] is neither a register nor a clock gate on $domain"
        }
    }

    dict for {region pins} $regions {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [iterm_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set end [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        set tap [buffer_loads $net clock_tap_${domain}_$region $branch_cell {*}$end $pins]
        lappend tap_nets [[[$tap findITerm Y] getNet] getName]
        lappend loads [dict create domain $domain region $region pins [list [$tap findITerm A]] end $end cell $branch_cell]
    }
    foreach iterm $gates {
        set end [iterm_xy $iterm]
        lappend loads [dict create domain $domain region [region_of {*}$end] pins [list $iterm] end $end cell $branch_cell]
    }
}

# Lanes by pairs across the spine
foreach {domain pin} {lanes core_clk test_0 test_clk_0 test_1 test_clk_1 test_2 test_clk_2 test_3 test_clk_3} {
    set pairs [dict create]
    foreach lane $lanes {
        set iterm [$lane findITerm $pin]
        dict lappend pairs [format %.3f [lindex [iterm_xy $iterm] 0]] $iterm
    }
    dict for {x pins} $pairs {
        lappend loads [dict create domain $domain region [region_of $x $spine_y] pins $pins end [list $x $spine_y] cell $lane_cell]
    }
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# Each domain gets the part of the tree that reaches its loads. Each load
# hangs on its region's node through a branch buffer there.
proc node_of {region} {
    string map {_south _north} $region
}

set centres [dict create]
set nodes   [dict create]
dict for {domain net} $domains {
    set used {}
    foreach load $loads {
        if {[dict get $load domain] ne $domain} continue
        set node [node_of [dict get $load region]]
        while {$node ne "" && $node ni $used} {
            lappend used $node
            set node [lindex [dict get $tree $node] 1]
        }
    }
    dict for {node place} $tree {
        if {$node ni $used} continue
        lassign $place x parent
        set inst [new_buffer clock_trunk_${domain}_$node $trunk_cell $x $spine_y]
        [$inst findITerm A] connect [expr {$parent eq "" ? $net : [dict get $nodes $domain $parent]}]
        set output [odb::dbNet_create $block clock_trunk_${domain}_${node}_net]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        dict set nodes $domain $node $output
        if {$parent eq ""} {
            dict set centres $domain $inst
        }
    }
}

# The loads that stay on the domain's input net, the multiplexers and the
# key zone's registers and gates among them, move behind the centre buffer
dict for {domain net} $domains {
    set centre [dict get $centres $domain]
    foreach load $loads {
        if {[dict get $load domain] ne $domain} continue
        foreach iterm [dict get $load pins] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
                $iterm connect [[$centre findITerm Y] getNet]
            }
        }
    }
}

set index 0
set built {}
foreach load $loads {
    set domain [dict get $load domain]
    set node   [list [lindex [dict get $tree [node_of [dict get $load region]]] 0] $spine_y]
    set pins   [dict get $load pins]
    set branch [buffer_loads [[lindex $pins 0] getNet] clock_branch_[incr index] [dict get $load cell] {*}$node $pins]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect [dict get $nodes $domain [node_of [dict get $load region]]]
    if {[dict get $load cell] eq $lane_cell} {
        $branch setLocation {*}[location {*}[dict get $load end]]
    }
    dict set load node $node
    dict set load branch $branch
    dict set load pads {}
    lappend built $load
}
utl::info FLW 63 "[llength $built] trunk loads in [dict size $domains] domains"

# The test clocks' trunks match core_clk's lane trunk by their shape and
# are left out of the balance, since func mode holds the test clocks
set loads [lmap load $built { if {[string match test_* [dict get $load domain]]} continue ; set load }]

legalize

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -clk_nets [join [concat $tap_nets $gate_nets mgmt_clk]]
legalize

# A register whose clock pin is over 45 ps at the slow corner, one that the
# tree builder left far from its leaf buffer, gets a buffer of its own
# beside it, fed from the leaf buffer's input. It keeps its number of
# stages. The limit leaves a margin on sign-off's 60 ps at the typical
# corner.
set far 0
dict for {iterm pin} $sink_pins {
    if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max_rise] <= 45.0} continue
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
    }
    buffer_loads [$input getNet] clock_far_[incr far] $branch_cell {*}[iterm_xy $iterm] [list $iterm]
}
utl::info FLW 66 "$far registers far from their leaf buffer"
legalize

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Every trunk load is brought to the latest load's mean arrival by delay
# buffers: those common to a domain ahead of its centre buffer, the rest
# ahead of the load's branch buffer. The target stays that of the first
# round, and later rounds settle the rounding to whole buffers.
#
# The test clock nets are repaired later, and until then a free test_mode
# lends their slew to the group multiplexers' outputs. Arrivals are taken
# without the derates, so that they compare with the middle of the lane
# view's range, which runs from the lane's early to its late arrivals.
set_case_analysis 0 [get_ports test_mode]
unset_timing_derate

# First guesses of a buffer's delay with its wire at the slow corner
set trunk_stage 20.0
set pad_stage   25.0

set pads 0
for {set round 1} {$round <= 5} {incr round} {
    set arrivals [lmap load $loads { mean_arrival [[[dict get $load branch] findITerm Y] getNet] }]
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}$arrivals]
    }
    set early [dict create]
    set worst 0.0
    foreach load $loads arrival $arrivals {
        set domain [dict get $load domain]
        set lag [expr {$target - $arrival}]
        set worst [expr {max($worst, abs($lag))}]
        if {![dict exists $early $domain] || $lag < [dict get $early $domain]} {
            dict set early $domain $lag
        }
    }
    utl::info FLW 64 [format "round %d: loads from %.1f to %.1f ps, target %.1f ps" \
        $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    if {$worst < $pad_stage / 2} break

    # Common delay of each domain, once. It leaves every load a stage of its
    # own delay, so that later rounds can still take some out.
    dict for {domain lag} $early {
        if {$round > 1} {
            dict set early $domain 0.0
            continue
        }
        set count [expr {max(int(($lag - $pad_stage) / $trunk_stage), 0)}]
        dict set early $domain [expr {$count * $trunk_stage}]
        set input [[dict get $centres $domain] findITerm A]
        for {set index 0} {$index < $count} {incr index} {
            set input [[buffer_loads [$input getNet] clock_delay_${domain}_$index $trunk_cell \
                $root_x $spine_y [list $input]] findITerm A]
        }
    }

    # Own delay of each load
    set updated {}
    foreach load $loads arrival $arrivals {
        set branch [dict get $load branch]
        set list   [dict get $load pads]
        set lag    [expr {$target - $arrival - [dict get $early [dict get $load domain]]}]
        set count  [expr {round($lag / [stage_of $list $branch $pad_stage])}]
        for {} {$count > 0} {incr count -1} {
            set first [[lindex [concat $list $branch] 0] findITerm A]
            set list [linsert $list 0 [buffer_loads [$first getNet] clock_pad_[incr pads] $pad_cell \
                {*}[dict get $load node] [list $first]]]
        }
        for {} {$count < 0 && [llength $list]} {incr count} {
            remove_buffer [lindex $list 0]
            set list [lrange $list 1 end]
        }
        dict set load pads $list
        lappend updated $load
    }
    set loads $updated
    legalize
}

# The branch buffer's size takes up what is left of each load's lag, or for
# a lane pair, whose branch is sized for its pins, the first delay buffer's
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
           BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trimmed 0
foreach load $loads {
    set inst [dict get $load branch]
    if {[dict get $load domain] eq "lanes"} {
        if {![llength [dict get $load pads]]} continue
        set inst [lindex [dict get $load pads] 0]
    }
    set net  [[[dict get $load branch] findITerm Y] getNet]
    set best {}
    foreach master $sizes {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set lag [expr {abs($target - [mean_arrival $net])}]
        if {![llength $best] || $lag < [lindex $best 0]} {
            set best [list $lag $master]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    incr trimmed
}
legalize
set arrivals [lmap load $loads { mean_arrival [[[dict get $load branch] findITerm Y] getNet] }]
utl::info FLW 65 [format "%d loads trimmed: from %.1f to %.1f ps, target %.1f ps" \
    $trimmed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

unset_case_analysis [get_ports test_mode]

# The trees' cells stay where they stand now. The repairs that follow fill
# the spine, and the legalizer would otherwise spread the delay chains
# along it, whose wires then add up to 250 ps.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
}
set held 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $registers $iterm]} continue
        $inst setPlacementStatus FIRM
        incr held
        break
    }
}
utl::info FLW 67 "$held clock tree cells held in place"
