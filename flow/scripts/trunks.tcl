# ==============================================================================
# trunks.tcl  long top nets on reserved stripes and routing strips
# ==============================================================================

# A net that crosses a lane column can only run on the spine's tracks, on
# the lanes' reserved M6 stripes or in the routing strips along the south
# and north edges. The placement puts both ends and every repeater of such
# a net in the spine, and the global router then moves too few of them out
# (run 025). Each long net is therefore buffered again here as a trunk on
# one stripe or strip band, with one repeater at each channel that it
# crosses, standing at the band's height. The trunk nets
# between repeaters are held, so that later repairs size the repeaters but
# do not move them back into the spine. The driver's own net stays free for
# the electrical repair.

# ------------------------------------------------------------------------------
# Stripes and channels
# ------------------------------------------------------------------------------

# Open M6 bands of a lane abstract, in the lane's own frame: gaps of at
# least 2 um between its full-width M6 obstructions
proc stripe_offsets {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set spans {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMin] > 0 || [$box xMax] < $width} continue
        lappend spans [list [$box yMin] [$box yMax]]
    }
    set offsets {}
    set top 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 - $top >= [ord::microns_to_dbu 2.0]} {
            lappend offsets [expr {($top + $y0) / 2}]
        }
        set top [expr {max($top, $y1)}]
    }
    if {$height - $top >= [ord::microns_to_dbu 2.0]} {
        lappend offsets [expr {($top + $height) / 2}]
    }
    return $offsets
}

# Stripe heights in the top, from one lane of each row
proc stripe_heights {} {
    set heights {}
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set rows [$inst getOrient] $inst
    }
    dict for {orient inst} $rows {
        set master [$inst getMaster]
        set y0 [[$inst getBBox] yMin]
        foreach offset [stripe_offsets $master] {
            if {$orient eq "MX"} {
                lappend heights [expr {$y0 + [$master getHeight] - $offset}]
            } else {
                lappend heights [expr {$y0 + $offset}]
            }
        }
    }
    lsort -integer $heights
}

# Band heights in the routing strips between the lane rows and the core's
# south and north edges, one every four rows
proc strip_heights {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set north [expr {$north eq "" ? [$box yMax] : max($north, [$box yMax])}]
        } else {
            set south [expr {$south eq "" ? [$box yMin] : min($south, [$box yMin])}]
        }
    }
    set pitch [ord::microns_to_dbu 1.08]
    set margin [ord::microns_to_dbu 0.6]
    set heights {}
    for {set y [expr {[$core yMin] + $margin}]} {$y < $south - $margin} {incr y $pitch} {
        lappend heights $y
    }
    for {set y [expr {$north + $margin}]} {$y < [$core yMax] - $margin} {incr y $pitch} {
        lappend heights $y
    }
    return $heights
}

# Middle of the spine, between the lane rows
proc spine_centre {} {
    set south 0
    set north {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set north [expr {$north eq "" ? [$box yMin] : min($north, [$box yMin])}]
        } else {
            set south [expr {max($south, [$box yMax])}]
        }
    }
    expr {($south + $north) / 2}
}

# Repeater stations, west to east: the west column's inner edge, the channel
# centres between neighbouring lane columns and the east column's inner edge
proc stations {} {
    set edges [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set edges [$box xMin] [$box xMax]
    }
    set inset [ord::microns_to_dbu 2.5]
    set lefts [lsort -integer [dict keys $edges]]
    concat [expr {[lindex $lefts 0] - $inset}] [channel_centres] \
        [expr {[dict get $edges [lindex $lefts end]] + $inset}]
}

# Channel centres between neighbouring lane columns, west to east
proc channel_centres {} {
    set edges [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set edges [$box xMin] [$box xMax]
    }
    set centres {}
    set previous {}
    foreach x0 [lsort -integer [dict keys $edges]] {
        if {[llength $previous]} {
            lappend centres [expr {($previous + $x0) / 2}]
        }
        set previous [dict get $edges $x0]
    }
    return $centres
}

# ------------------------------------------------------------------------------
# Nets through their repeaters
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    expr {![string match input* $name] && ![string match output* $name] && ![string match *scan_en_tree* $name]}
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Repeaters and end loads behind a net. An output port, a clock pin or a
# held net makes the tree one that stays as it is.
proc net_tree {net} {
    set repeaters {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[$current isDoNotTouch] || [llength [$current getBTerms]] || [$current getSigType] ne "SIGNAL"} {
            return {}
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                return {}
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $repeaters $sinks
}

# ------------------------------------------------------------------------------
# Planning
# ------------------------------------------------------------------------------

# Trunk candidates: nets driven by a cell or a lane, other than a repeater,
# whose driver and end loads lie more than min_span apart in x and which
# cross at least one channel
proc trunk_candidates {min_span max_sinks} {
    set centres [stations]
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "" || [is_repeater [$driver getInst]]} continue
        set tree [net_tree $net]
        if {![llength $tree]} continue
        lassign $tree repeaters sinks
        if {![llength $sinks] || [llength $sinks] > $max_sinks} continue
        lassign [pin_point $driver] driver_x driver_y
        set xs [list $driver_x]
        foreach sink $sinks {
            lappend xs [lindex [pin_point $sink] 0]
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        if {$x1 - $x0 < [ord::microns_to_dbu $min_span]} continue
        set crossed [lmap centre $centres { expr {$centre > $x0 && $centre < $x1 ? $centre : [continue]} }]
        if {![llength $crossed]} continue
        lappend candidates [list [expr {$x1 - $x0}] $net $driver $repeaters $sinks $x0 $x1]
    }
    lsort -integer -decreasing -index 0 $candidates
}

# Each trunk takes the band with the fewest trunks over its extent, the
# nearest to the spine among equals, and none takes a band that already
# holds its capacity anywhere along it. The rest stay in the spine. A
# stripe takes 24 of its 39 M6 tracks, a strip band of four rows 20 of its
# 37 or so tracks on M4 and M6, the trunks' layers there.
proc assign_stripes {candidates capacities spine_y bin} {
    set bins [expr {int([[[ord::get_db_block] getDieArea] xMax] / $bin) + 1}]
    set load [dict create]
    set heights [dict keys $capacities]
    foreach height $heights {
        dict set load $height [lrepeat $bins 0]
    }
    set assigned {}
    foreach candidate $candidates {
        lassign $candidate span net driver repeaters sinks x0 x1
        set b0 [expr {int($x0 / $bin)}]
        set b1 [expr {int($x1 / $bin)}]
        set best {}
        foreach height $heights {
            set used [tcl::mathfunc::max {*}[lrange [dict get $load $height] $b0 $b1]]
            if {$used >= [dict get $capacities $height]} continue
            set cost [list $used [expr {abs($height - $spine_y)}]]
            if {![llength $best] || [lindex $cost 0] < [lindex $best 0] ||
                ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best [list {*}$cost $height]
            }
        }
        if {![llength $best]} continue
        set height [lindex $best 2]
        set row [dict get $load $height]
        for {set b $b0} {$b <= $b1} {incr b} {
            lset row $b [expr {[lindex $row $b] + 1}]
        }
        dict set load $height $row
        lappend assigned [list $height {*}$candidate]
    }
    return $assigned
}

# ------------------------------------------------------------------------------
# Building
# ------------------------------------------------------------------------------

# The old repeaters go, and the end loads join the driver's net again
proc dissolve {net repeaters sinks} {
    foreach sink $sinks {
        if {[$sink getNet] ne $net} {
            $sink disconnect
            $sink connect $net
        }
    }
    set outputs [lmap repeater $repeaters { [$repeater findITerm Y] getNet }]
    foreach repeater $repeaters {
        odb::dbInst_destroy $repeater
    }
    foreach output $outputs {
        if {$output ne "NULL" && $output ne $net && ![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
}

# One side of a trunk: the stations between the driver and the farthest
# load, nearest first, less any within 15 um of the driver. Each load hangs
# on the last repeater short of it.
proc build_side {net driver_x direction centres sinks height cell slots held} {
    upvar $slots slot
    upvar $held held_nets
    set far [tcl::mathfunc::max {*}[lmap sink $sinks { expr {$direction * ([lindex [pin_point $sink] 0] - $driver_x)} }]]
    set near [ord::microns_to_dbu 15]
    set stations [lmap centre $centres {
        set distance [expr {$direction * ($centre - $driver_x)}]
        expr {$distance < $far && $distance > $near ? [list $distance $centre] : [continue]}
    }]
    set stations [lsort -integer -index 0 $stations]
    set groups [lrepeat [expr {[llength $stations] + 1}] {}]
    foreach sink $sinks {
        set distance [expr {$direction * ([lindex [pin_point $sink] 0] - $driver_x)}]
        set group 0
        foreach station $stations {
            if {[lindex $station 0] < $distance} {
                incr group
            }
        }
        lset groups $group [concat [lindex $groups $group] [list $sink]]
    }

    # From the far end back, each repeater takes its loads and the next one
    set next {}
    for {set index [llength $stations]} {$index >= 1} {incr index -1} {
        set loads [lmap sink [lindex $groups $index] { get_pins [$sink getName] }]
        if {$next ne ""} {
            lappend loads $next
        }
        if {![llength $loads]} continue
        set centre [lindex $stations [expr {$index - 1}] 1]
        set key $centre,$height
        set count [expr {[dict exists $slot $key] ? [dict get $slot $key] : 0}]
        dict set slot $key [expr {$count + 1}]
        set x [expr {[ord::dbu_to_microns $centre] - 3.5 + ($count % 6) * 1.2}]
        set y [expr {[ord::dbu_to_microns $height] - 1.0 + ($count / 6) * 0.54}]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name trunk -net_name trunk_net
        set first [sta::sta_to_db_pin [lindex $loads 0]]
        set buffer [[[$first getNet] getFirstOutput] getInst]
        $buffer setPlacementStatus PLACED
        lappend held_nets [[$buffer findITerm Y] getNet]
        set next [get_pins [[$buffer findITerm A] getName]]
    }
}

# A strip band has rows along its whole length, so its trunks also get a
# repeater halfway between stations. A hop across a whole lane column
# (191 um, with the drops to the lane pins) took 120 to 175 ps at placement
# in run 032, and a half hop about 60 ps in run 033.
proc halved {centres} {
    set halved {}
    set previous {}
    foreach centre $centres {
        if {$previous ne ""} {
            lappend halved [expr {($previous + $centre) / 2}]
        }
        lappend halved $centre
        set previous $centre
    }
    return $halved
}

proc build_trunks {assigned cell strips} {
    set centres [stations]
    set strip_centres [halved $centres]
    set slots [dict create]
    set held {}
    foreach trunk $assigned {
        lassign $trunk height span net driver repeaters sinks x0 x1
        dissolve $net $repeaters $sinks
        lassign [pin_point $driver] driver_x
        set east [lmap sink $sinks { expr {[lindex [pin_point $sink] 0] > $driver_x ? $sink : [continue]} }]
        set west [lmap sink $sinks { expr {[lindex [pin_point $sink] 0] > $driver_x ? [continue] : $sink} }]
        set band_centres [expr {$height in $strips ? $strip_centres : $centres}]
        foreach side [list $east $west] direction {1 -1} {
            if {[llength $side]} {
                build_side $net $driver_x $direction $band_centres $side $height $cell slots held
            }
        }
    }
    foreach net $held {
        $net setDoNotTouch 1
    }
    return [llength $held]
}

proc plan_trunks {args} {
    array set option {-min_span 60 -max_sinks 24 -stripe_capacity 24 -strip_capacity 20
        -cell BUFx8_ASAP7_75t_R}
    array set option $args
    set block [ord::get_db_block]
    set capacities [dict create]
    foreach height [stripe_heights] {
        dict set capacities $height $option(-stripe_capacity)
    }
    set strips [strip_heights]
    foreach height $strips {
        dict set capacities $height $option(-strip_capacity)
    }
    set heights [dict keys $capacities]
    set candidates [trunk_candidates $option(-min_span) $option(-max_sinks)]
    set spine_y [spine_centre]
    set assigned [assign_stripes $candidates $capacities $spine_y [ord::microns_to_dbu 10]]
    set removed 0
    foreach trunk $assigned {
        incr removed [llength [lindex $trunk 4]]
    }
    set nets [build_trunks $assigned $option(-cell) $strips]
    utl::info FLW 70 [format "Trunks: %d of %d long nets on %d stripes and strip bands, %d repeaters replaced, %d trunk nets held" \
        [llength $assigned] [llength $candidates] [llength $heights] $removed $nets]
}
