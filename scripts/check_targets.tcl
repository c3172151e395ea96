# ==============================================================================
# check_targets.tcl  skew, hold buffers and SLVT share of a routed level
# ==============================================================================

# Run from the project's root with BUILD_DIR, DESIGN_NAME, SDC_FILE,
# TARGET_STAGE, TARGET_MODE and VIEW_CORNER set, one mode and corner a
# session: func measures the cells and core_clk, shift the four
# stagger-group clocks. Each figure is printed with PASS or FAIL, and the script
# exits non-zero on any FAIL or on a figure that could not be measured.

# In the kit's ICG view the rising arc from CLK to GCLK has a condition that
# OpenSTA drops where scan_en holds it true, so the top's gated registers
# would take no test clock in shift. The SEQ views are read with that
# condition taken out, as signoff and the placed reports do.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    set path [lindex $args end]
    if {[string match *_SEQ_* [file tail $path]]} {
        set input [open $path]
        set text [read $input]
        close $input
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$mended && [string match "*cell (ICG*" $text]} {
            utl::error FLW 54 "no ICG arc to mend in $path"
        }
        file mkdir $::env(BUILD_DIR)/liberty
        set path $::env(BUILD_DIR)/liberty/[file tail $path]
        set output [open $path.[pid] w]
        puts -nonewline $output $text
        close $output
        file rename -force $path.[pid] $path
    }
    read_kit_liberty {*}[lrange $args 0 end-1] $path
}

source flow/scripts/setup.tcl

# setup.tcl asks for eight threads, and this check keeps to two
set_thread_count 2

set stage  $::env(TARGET_STAGE)
set mode   $::env(TARGET_MODE)
set corner $::env(VIEW_CORNER)
set failed 0

proc result {name pass detail} {
    puts [format "%-4s  %-26s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failed
    }
}

# The top's lanes are read as their abstract and the view of this corner.
# setup_top.tcl reads both corners, and a pin's arrival is then the worst
# of the two, so the top keeps to one corner a session here as well.
if {$design eq "surigao_ide"} {
    set lane_dir [file dirname $build]/ide_lane
    read_lef $lane_dir/ide_lane.lef
    read_liberty -corner $corner $lane_dir/ide_lane_$corner.lib
}

read_db $build/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Physical-only cells are left out of both shares, and the top counts its
# own cells only
if {$mode eq "func"} {
    set cells      0
    set slvt       0
    set cell_area  0.0
    set hold_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    if {$cells == 0} {
        utl::error FLW 50 "no cells in $stage"
    }
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    result hold_buffer_area [expr {$hold_share < 10.0}] \
        [format "%.1f%% of %.0f um2 of cells (under 10)" $hold_share $cell_area]
    result slvt_share [expr {$slvt_share <= 35.0}] \
        [format "%.1f%% of %d cells (at most 35)" $slvt_share $cells]
}

# ------------------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------------------

# Skew is the spread of the sinks' clock arrivals, each taken midway
# between its early and late arrival so that the derates do not count as
# skew. The session holds one corner (VIEW_CORNER), macros' clock pins
# count as sinks, and the arrivals come from the extracted parasitics.
# TARGET_PARASITICS=placement estimates them instead, for a stage before
# routing, and its figures are then estimates.
set ::clock_tree_built 1
read_constraints $mode
if {[info exists ::env(TARGET_PARASITICS)] && $::env(TARGET_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    puts "info  parasitics estimated from placement, so every skew is an estimate"
} else {
    read_spef -corner $corner $build/$stage.spef
}

set macro_pins {}
set lanes {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "ide_lane"} {
        lappend lanes $inst
    } elseif {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend macro_pins [get_pins "[$inst getName]/$pin"]
        }
    }
}

proc midpoint {pin clock} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || [string match -nocase *inf* "$late $early"]} {
        utl::error FLW 51 "no arrival at [get_full_name $pin] for $clock"
    }
    expr {($late + $early) / 2}
}

# A lane counts as one sink, its clock pin's arrival plus the middle of the
# lane's insertion range, so the lanes' own skew is left to the lane's
# check. The slow and fast views give core_clk's range in their clock-tree
# path arcs. The views are written in func mode and carry no test clock, so
# each stagger-group clock takes the range that the lane's final database
# gives it with the views' undriven clock ports (TARGET_INSERTION below).
if {[llength $lanes]} {
    set view [open $lane_dir/ide_lane_$corner.lib]
    set text [read $view]
    close $view
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
    foreach side {min max} {
        if {![regexp $side$pattern $text -> range($side)]} {
            utl::error FLW 55 "no $side clock tree path in the $corner lane view"
        }
    }
    set insertion(core_clk) [expr {($range(min) + $range(max)) / 2}]
    if {$mode eq "shift"} {
        set table_file $lane_dir/reports/clock_insertion_shift_$corner.tsv
        if {![file readable $table_file]} {
            utl::error FLW 56 "missing $table_file, the lane's test clock insertion"
        }
        set table [open $table_file]
        foreach line [split [read $table] \n] {
            if {[regexp {^(test_clk_\d)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> clock low high]} {
                set insertion($clock) [expr {($low + $high) / 2}]
            }
        }
        close $table
    }
}

set clocks [dict get {func {core_clk} shift {test_clk_0 test_clk_1 test_clk_2 test_clk_3}} $mode]
set grouped {}
set ranges {}
foreach clock $clocks {
    set sinks [lmap pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "ide_lane"} continue
        set pin
    }]
    if {$clock eq "core_clk"} {
        set sinks [concat $sinks $macro_pins]
    }
    lappend grouped {*}$sinks
    set arrivals [lmap pin $sinks { list [midpoint $pin $clock] [get_full_name $pin] }]
    if {[llength $lanes]} {
        if {![info exists insertion($clock)]} {
            utl::error FLW 57 "no lane insertion for $clock"
        }
        set own [lsort -real [lmap arrival $arrivals { lindex $arrival 0 }]]
        set lane_arrivals [lmap lane $lanes {
            set pin [get_pins "[$lane getName]/$clock"]
            list [expr {[midpoint $pin $clock] + $insertion($clock)}] [get_full_name $pin]
        }]
        set inside [lsort -real [lmap arrival $lane_arrivals { lindex $arrival 0 }]]
        puts [format "info  %-26s %.1f ps of insertion, lanes at %.1f to %.1f, own registers at %.1f to %.1f" \
            "lanes $clock $corner" $insertion($clock) [lindex $inside 0] [lindex $inside end] \
            [lindex $own 0] [lindex $own end]]
        lappend arrivals {*}$lane_arrivals
    }
    if {![llength $arrivals]} {
        utl::error FLW 52 "$clock reaches no sink in $mode"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    set skew [expr {$last - $first}]
    lappend ranges $clock $first $last
    result "skew $clock $corner" [expr {$skew <= 100.0}] \
        [format "%.1f ps over %d sinks in %s, %s at %.1f to %s at %.1f (at most 100)" \
            $skew [llength $arrivals] $mode $first_pin $first $last_pin $last]
}

# A scan flop that no test clock reaches in shift would drop out of every
# group unseen
if {$mode eq "shift"} {
    set clocked [dict create]
    foreach pin $grouped {
        dict set clocked [sta::sta_to_db_pin $pin] 1
    }
    set missing {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clocked [$inst findITerm CLK]]} {
            lappend missing [$inst getName]
        }
    }
    if {[llength $missing]} {
        utl::error FLW 53 "[llength $missing] scan flops take no test clock in shift, such as [lindex $missing 0]"
    }
}

# Each clock's insertion range for the top's check, relative to its edge,
# when TARGET_INSERTION names the table. The lane's session that writes it
# runs with TIMING_VIEW set, so that its clock ports are undriven as in the
# lane's views.
if {[info exists ::env(TARGET_INSERTION)]} {
    set table [open $::env(TARGET_INSERTION) w]
    puts $table "clock\tlow\thigh"
    foreach {clock first last} $ranges {
        set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
        puts $table [format "%s\t%.1f\t%.1f" $clock [expr {$first - $edge}] [expr {$last - $edge}]]
    }
    close $table
}

if {$failed} {
    puts "$failed targets missed"
    exit 1
}
puts "targets met"
