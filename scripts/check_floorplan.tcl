# ==============================================================================
# check_floorplan.tcl  placed lane against its floorplan targets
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

if {$failed} {
    puts "$failed floorplan checks failed"
    exit 1
}
puts "floorplan checks passed"
