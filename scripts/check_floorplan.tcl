# ==============================================================================
# check_floorplan.tcl  placed lane or top against floorplan targets
# ==============================================================================

set build $::env(BUILD_DIR)
set failed 0

# Report and geometry helpers
proc result {name pass detail} {
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failed
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc rect_of {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_of {object} {
    rect_of [$object getBBox]
}

read_db $build/$::env(CHECK_STAGE).odb

# The lane's checks follow the top's, and both end alike
proc finish {} {
    if {$::failed} {
        puts "$::failed floorplan checks failed"
        exit 1
    }
    puts "floorplan checks passed"
    exit 0
}

if {[[ord::get_db_block] getName] eq "surigao_ide"} {

    # --------------------------------------------------------------------------
    # Top outline and lanes
    # --------------------------------------------------------------------------

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [rect_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    puts [format "info  %-22s %.3f x %.3f um" outline [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

    # Eight lanes inside the core, on grid, fixed and apart
    set lanes [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "ide_lane"} { set inst } else continue }]
    set grid [$tech getManufacturingGrid]
    set faults {}
    foreach inst $lanes {
        set box [box_of $inst]
        lassign $box x0 y0 x1 y1
        lassign [$inst getLocation] x y
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend faults "[$inst getName] outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "[$inst getName] off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        foreach other $lanes {
            if {$other ne $inst && [overlaps $box [box_of $other]]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    result lanes_legal [expr {[llength $lanes] == 8 && ![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "[llength $lanes] lanes"}]

    # Rows and columns by position
    set rows    [lsort -real -unique [lmap inst $lanes { lindex [box_of $inst] 1 }]]
    set columns [lsort -real -unique [lmap inst $lanes { lindex [box_of $inst] 0 }]]
    result lane_grid [expr {[llength $rows] == 2 && [llength $columns] == 4}] \
        "[llength $rows] rows and [llength $columns] columns of lanes"

    # North row mirrored about x and south row upright, each lane's port
    # edge facing the spine, and lanes n and n + 4 in column n mod 4
    set spine_y0 [expr {[lindex $rows 0] + [um [[[lindex $lanes 0] getMaster] getHeight]]}]
    set spine_y1 [lindex $rows 1]
    set faults {}
    foreach inst $lanes {
        lassign [box_of $inst] x0 y0 x1 y1
        set north  [expr {$y0 == [lindex $rows 1]}]
        set orient [$inst getOrient]
        if {$orient ne ($north ? "MX" : "R0")} {
            lappend faults "[$inst getName] $orient in the [expr {$north ? "north" : "south"}] row"
        }
        regexp {(\d+)$} [$inst getName] -> index
        if {$north != ($index < 4) || [lsearch -real $columns $x0] != $index % 4} {
            lappend faults "[$inst getName] in the wrong row or column"
        }
        set edge [expr {$north ? $y0 : $y1}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [rect_of [$iterm getBBox]] px0 py0 px1 py1
            if {$py0 > $edge + 0.1 || $py1 < $edge - 0.1} {
                lappend faults "[$inst getName] pin [[$iterm getMTerm] getName] away from the spine"
                break
            }
        }
    }
    result lane_orientation [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "north row MX, south row R0, every port edge on the spine"}]

    # Lane pins on the top's M5 tracks, and lane M6 on the top's M6 tracks
    set faults {}
    foreach inst $lanes {
        lassign [box_of $inst] x0 y0 x1 y1
        set m6_phase [expr {[$inst getOrient] eq "MX" ? 0.032 : 0.0}]
        if {abs(fmod($y0 - $m6_phase + 0.064, 0.064)) > 0.0005 && abs(fmod($y0 - $m6_phase + 0.064, 0.064) - 0.064) > 0.0005} {
            lappend faults "[$inst getName] at y $y0 off the M6 tracks"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [rect_of [$iterm getBBox]] px0 py0 px1 py1
            set offset [expr {fmod(($px0 + $px1) / 2 - 0.012 + 0.048, 0.048)}]
            if {$offset > 0.0005 && $offset < 0.0475} {
                lappend faults "[$inst getName] pin [[$iterm getMTerm] getName] off the M5 tracks"
                break
            }
        }
    }
    result lane_tracks [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "lane pins on M5 tracks, lane M6 on M6 tracks"}]

    # --------------------------------------------------------------------------
    # Channels and spine
    # --------------------------------------------------------------------------

    set widths {}
    set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
    for {set column 1} {$column < 4} {incr column} {
        lappend widths [format %.3f [expr {[lindex $columns $column] - [lindex $columns [expr {$column - 1}]] - $lane_width}]]
    }
    set spine [expr {$spine_y1 - $spine_y0}]
    result channels [expr {[lindex [lsort -real $widths] end] <= 12.0}] "between lane columns $widths um (at most 12)"
    result spine [expr {$spine <= 12.0}] [format "%.3f um between the rows (at most 12)" $spine]

    set west [expr {[lindex $columns 0] - $core_x0}]
    set east [expr {$core_x1 - [lindex $columns end] - $lane_width}]
    puts [format "info  %-22s west %.3f um, east %.3f um" columns $west $east]

    # --------------------------------------------------------------------------
    # Placement
    # --------------------------------------------------------------------------

    # Cells only outside the lanes, and region members inside their region
    set inside_lanes 0
    set lane_boxes [lmap inst $lanes { box_of $inst }]
    set cells [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $cells {
        set box [box_of $inst]
        foreach lane $lane_boxes {
            if {[overlaps $box $lane]} {
                incr inside_lanes
                break
            }
        }
    }
    result cells_outside_lanes [expr {!$inside_lanes}] "$inside_lanes cells over a lane"

    # The placement drops the unit regions once the units stand, so they
    # come from the floorplan. The legalizer may nudge a cell out by up to
    # 5.4 um, 20 rows, where a region is full.
    set strays 0
    set nudged 0
    set regions {}
    set floorplan [odb::dbDatabase_create]
    if {[file readable $build/2_floorplan.odb]} {
        odb::read_db $floorplan $build/2_floorplan.odb
        set regions [[[$floorplan getChip] getBlock] getRegions]
    }
    foreach region $regions {
        lassign [rect_of [lindex [$region getBoundaries] 0]] rx0 ry0 rx1 ry1
        set area 0.0
        set members 0
        foreach group [$region getGroups] {
            foreach member [$group getInsts] {
                set inst [$block findInst [$member getName]]
                if {$inst eq "NULL"} continue
                lassign [box_of $inst] x0 y0 x1 y1
                set out [expr {max($rx0 - $x0, $ry0 - $y0, $x1 - $rx1, $y1 - $ry1)}]
                if {$out > 5.4} {
                    incr strays
                } elseif {$out > 0.001} {
                    incr nudged
                }
                set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                incr members
            }
        }
        puts [format "info  %-22s %d cells at %.1f%% of %.0f um2" "region [$region getName]" $members \
            [expr {100.0 * $area / (($rx1 - $rx0) * ($ry1 - $ry0))}] [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]]
    }
    odb::dbDatabase_destroy $floorplan
    if {[llength $regions]} {
        result regions [expr {!$strays}] "$strays unit cells over 5.4 um outside their region, $nudged nudged out less"
    } else {
        result regions 0 "no unit regions in $build/2_floorplan.odb"
    }

    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set lane_area [expr {8 * $lane_width * [um [[[lindex $lanes 0] getMaster] getHeight]]}]
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    puts [format "info  %-22s %.1f%% with the lanes, %.1f%% of the core outside them" placed_utilization \
        [expr {100.0 * ($area + $lane_area) / $core_area}] [expr {100.0 * $area / ($core_area - $lane_area)}]]

    # --------------------------------------------------------------------------
    # Pins and layers
    # --------------------------------------------------------------------------

    # Flits west and east on M4, every other port on the south edge on M5
    set faults {}
    set counts [dict create west 0 east 0 south 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [expr {[string match flit_in_* $name] ? "west" : [string match flit_out_* $name] ? "east" : "south"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lassign [rect_of $box] x0 y0 x1 y1
                switch $side {
                    west  { set edge [expr {$x0 - $die_x0}] }
                    east  { set edge [expr {$die_x1 - $x1}] }
                    south { set edge [expr {$y0 - $die_y0}] }
                }
                if {$edge > 0.001 || $layer ne ($side eq "south" ? "M5" : "M4")} {
                    lappend faults "$name on $layer at ($x0, $y0)"
                }
            }
        }
        dict incr counts $side
    }
    result pin_side [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"}]

    # Signals up to M7, M8 and M9 for the supplies only
    set top_layer [$block getMaxRoutingLayer]
    set top_name  [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
    set above {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
                    lappend above [$net getName]
                }
            }
        }
    }
    result routing_layers [expr {$top_name eq "M7" && ![llength $above]}] \
        "signals up to $top_name, [llength [lsort -unique $above]] signal nets above M7"

    # --------------------------------------------------------------------------
    # Bumps
    # --------------------------------------------------------------------------

    # Every power source that sign-off is given lies on an M9 strap of its net
    set config [open signoff/surigao_ide.toml]
    set text [read $config]
    close $config
    set sources [dict create]
    foreach {all net body} [regexp -all -inline {sources\.(\w+)\s*=\s*(\[(?:[^][]|\[[^][]*\])*\])} $text] {
        foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $body] {
            dict lappend sources $net [list $layer $x $y]
        }
    }
    set faults {}
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                    lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
                }
            }
        }
        set points [expr {[dict exists $sources $net] ? [dict get $sources $net] : {}}]
        if {![llength $points]} {
            lappend faults "no $net sources"
        }
        foreach point $points {
            lassign $point layer x y
            set on 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set on 1
                    break
                }
            }
            if {!$on || $layer ne "M9"} {
                lappend faults "$net source $layer ($x, $y) off its M9 straps"
            }
        }
    }
    result power_sources [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points on M9"}]

    finish
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Synthesized cells and macros, taps aside
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [rect_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - 48.0) <= 1.0}] \
    [format "%.1f%% of %.0f um2 at the floorplan (48 +/- 1)" $utilization $core_area]
odb::dbDatabase_destroy $floorplan

# ------------------------------------------------------------------------------
# Placed lane
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [rect_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

result outline [expr {abs(($die_x1 - $die_x0) - 2 * ($die_y1 - $die_y0)) < 0.001}] \
    [format "%.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  %-22s %.1f%% with taps, buffers and scan flops" placed_utilization [expr {100.0 * $area / $core_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Inside the core, on grid, fixed, apart
set grid   [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set faults {}
foreach inst $macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend faults "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of $other]]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macros_legal [expr {[llength $macros] == 10 && ![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "[llength $macros] macros"}]

# Orientation in the lane's own frame
set faults [lmap inst $macros {
    if {[$inst getOrient] in {R0 MY}} continue
    string cat [$inst getName] " " [$inst getOrient]
}]
result macro_orientation [expr {![llength $faults]}] [expr {[llength $faults] ? [lindex $faults 0] : "R0 or MY"}]

# Standing on the south edge
set faults {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set standing [expr {abs($y0 - $core_y0) < 0.001}]
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {abs($oy1 - $y0) < 0.001 && $ox0 < $x1 && $x0 < $ox1} {
            set standing 1
        }
    }
    if {!$standing} {
        lappend faults [$inst getName]
    }
}
result macros_south_edge [expr {![llength $faults]}] [expr {[llength $faults] ? "[lindex $faults 0] floats" : "all on the south edge"}]

# Keep-out on the pin edge, logic beyond
set keep_out 2.16
set faults {}
set cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    box_of $inst
}]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge      [expr {$pins_east ? $x1 : $x0}]
    set direction [expr {$pins_east ? 1 : -1}]
    set strip [lsort -real [list $edge [expr {$edge + $direction * $keep_out}]]]
    set zone  [list [lindex $strip 0] $y0 [lindex $strip 1] $y1]
    set beyond [lsort -real [list [expr {$edge + $direction * $keep_out}] [expr {$edge + $direction * ($keep_out + 10)}]]]
    set logic [list [lindex $beyond 0] $y0 [lindex $beyond 1] $y1]
    set intruders 0
    set neighbours 0
    foreach cell $cells {
        if {[overlaps $zone $cell]} {
            incr intruders
        }
        if {[overlaps $logic $cell]} {
            incr neighbours
        }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $zone [box_of $other]]} {
            incr intruders
        }
    }
    if {$intruders || !$neighbours || [lindex $zone 0] < $core_x0 || [lindex $zone 2] > $core_x1} {
        lappend faults "[$inst getName] ($intruders in the keep-out, $neighbours cells beyond)"
    }
}
result macro_pin_side [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "pins face logic past a $keep_out um keep-out"}]

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

# Pin edges and layers
set faults {}
set signals 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne "M6"} {
                lappend faults "[$bterm getName] on $layer"
            }
            if {!$supply && ($layer ne "M5" || abs([um [$box yMax]] - $die_y1) > 0.001)} {
                lappend faults "[$bterm getName] on $layer at y [um [$box yMax]]"
            }
        }
    }
    if {!$supply} {
        incr signals
    }
}
result pin_side [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "$signals signal ports on M5 at the north edge"}]

# Nothing above M6
set top_layer [$block getMaxRoutingLayer]
set top_name  [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 6} {
                lappend above [$net getName]
            }
        }
    }
}
result routing_layers [expr {$top_name eq "M6" && ![llength $above]}] \
    "signals up to $top_name, [llength [lsort -unique $above]] nets above M6"

# ------------------------------------------------------------------------------
# Reserved M6 stripes
# ------------------------------------------------------------------------------

# A third of the tracks, one stripe to each twelfth
set m6       [$tech findLayer M6]
set pitch    0.064
set stripes  [lsort -real -index 1 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set reserved 0
set faults   {}
set bands    {}
foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    incr reserved [expr {round(($y1 - $y0) / $pitch)}]
    if {$x0 > $die_x0 || $x1 < $die_x1} {
        lappend faults "stripe at $y0 short of the lane's width"
    }
    lappend bands [expr {int(12 * ($y0 + $y1) / 2 / ($die_y1 - $die_y0))}]
}
set tracks [expr {round(($die_y1 - $die_y0) / $pitch)}]
if {[llength [lsort -integer -unique $bands]] != 12 || [llength $stripes] != 12} {
    lappend faults "stripes in bands $bands"
}

set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
            set box [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
            lappend straps $box
            foreach stripe $stripes {
                if {[overlaps $box $stripe]} {
                    lappend faults "[$net getName] strap inside a stripe"
                }
            }
        }
    }
}
for {set index 1} {$index < [llength $stripes]} {incr index} {
    set low  [lindex $stripes [expr {$index - 1}] 3]
    set high [lindex $stripes $index 1]
    set found 0
    foreach strap $straps {
        if {[lindex $strap 1] >= $low && [lindex $strap 3] <= $high} {
            incr found
        }
    }
    if {$found < 2} {
        lappend faults "no strap pair between stripes at $low and $high"
    }
}
result m6_stripes [expr {3 * $reserved == $tracks && ![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "$reserved of $tracks tracks in [llength $stripes] stripes"}]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Scan flops on group clocks only
set core_clock [[$block findBTerm core_clk] getNet]
set plain 0
set scan  0
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|SDFH)x} $master -> kind]} continue
    set on_core [expr {[[$inst findITerm CLK] getNet] eq $core_clock}]
    if {$kind eq "SDFH"} {
        incr scan
    } else {
        incr plain
    }
    if {($kind eq "SDFH") == $on_core} {
        lappend faults "[$inst getName] $master"
    }
}
result scan_flops [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "$scan scan flops, $plain non-scan on core_clk"}]

finish
