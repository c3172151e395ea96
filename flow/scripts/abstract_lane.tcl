# ==============================================================================
# abstract_lane.tcl  lane LEF abstract and the timing view of one corner and mode
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set stage  $::env(ABSTRACT_STAGE)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)

read_db $build/$stage.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The top may route only in the reserved M6 stripes and above the lane.
# The writer gives the lane's own shapes, which leave gaps on every layer,
# so M1 to M4 are closed whole, and M5 and M6 up to the band that holds the
# port stubs at the north edge, M6 wherever there is no stripe and no strap.
# Inside the band both keep the writer's shapes, so the router can reach
# the stubs from M6.
proc m6_open_spans {} {
    set block [ord::get_db_block]
    set spans {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
                lappend spans [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
    lsort -real -index 0 $spans
}

# The writer gives the lane's own wire into a stub as an obstruction that
# touches it, and a via onto the stub would short to it. Such wires end
# 0.1 um short of the stub.
proc below_stubs {x0 x1 y1} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                set pin_x0 [ord::dbu_to_microns [$box xMin]]
                set pin_x1 [ord::dbu_to_microns [$box xMax]]
                set pin_y0 [ord::dbu_to_microns [$box yMin]]
                if {$x0 < $pin_x1 && $x1 > $pin_x0 && $y1 > $pin_y0 - 0.1} {
                    set y1 [expr {$pin_y0 - 0.1}]
                }
            }
        }
    }
    return $y1
}

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $build/ide_lane.written.lef
    set die    [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set band   [expr {$height - 0.5}]

    # Writer's obstructions: other layers kept, M5 and M6 inside the port band
    set input [open $build/ide_lane.written.lef]
    set text  [split [read $input] \n]
    close $input
    set kept {}
    set band_rects [dict create M5 {} M6 {}]
    set in_obstructions 0
    set layer ""
    foreach line $text {
        if {$line eq "  OBS"} {
            set in_obstructions 1
        } elseif {$in_obstructions && $line eq "  END"} {
            set in_obstructions 0
        } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            if {![regexp {^M\d$} $layer]} {
                lappend kept $line
            }
        } elseif {$in_obstructions && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {![regexp {^M\d$} $layer]} {
                lappend kept $line
            } elseif {$layer in {M5 M6} && $y1 > $band} {
                set y0 [expr {max($y0, $band)}]
                if {$layer eq "M5"} {
                    set y1 [below_stubs $x0 $x1 $y1]
                }
                if {$y1 > $y0} {
                    dict lappend band_rects $layer [format "     RECT  %s %.3f %s %.3f ;" $x0 $y0 $x1 $y1]
                }
            }
        }
    }

    # Closed obstructions
    set closed {}
    foreach metal {M1 M2 M3 M4} {
        lappend closed "    LAYER $metal ;" [format "     RECT  0 0 %.3f %.3f ;" $width $height]
    }
    lappend closed "    LAYER M5 ;" [format "     RECT  0 0 %.3f %.3f ;" $width $band] \
        {*}[dict get $band_rects M5]
    lappend closed "    LAYER M6 ;"
    set y 0.0
    foreach span [concat [m6_open_spans] [list [list $band $height]]] {
        lassign $span y0 y1
        if {$y0 > $y} {
            lappend closed [format "     RECT  0 %.3f %.3f %.3f ;" $y $width [expr {min($y0, $band)}]]
        }
        set y [expr {max($y, $y1)}]
    }
    lappend closed {*}[dict get $band_rects M6]

    # Abstract with the writer's obstructions replaced
    set output [open $build/ide_lane.lef w]
    set in_obstructions 0
    foreach line $text {
        if {$line eq "  OBS"} {
            set in_obstructions 1
            puts $output $line
            puts $output [join [concat $closed $kept] \n]
        } elseif {$in_obstructions && $line eq "  END"} {
            set in_obstructions 0
            puts $output $line
        } elseif {!$in_obstructions} {
            puts $output $line
        }
    }
    close $output
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# One corner and one mode in each session: with several corners loaded, the
# fast view takes the slow corner's clock-to-output. The clock ports are
# undriven in this SDC, and the clocks are propagated, so that every arc
# carries the lane's clock insertion. The func view gives the arcs on
# core_clk, the capture view those on the test clocks, which merge_views.py
# joins into the lane's view of the corner.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $mode
if {[file exists $build/$stage.spef]} {
    read_spef -corner $corner $build/$stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -scene $corner -library_name ide_lane_$corner -cell_name ide_lane \
    $build/views/ide_lane_${corner}_$mode.lib
