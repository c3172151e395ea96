# ==============================================================================
# check_targets.tcl  skew, hold buffers and SLVT share of a routed level
# ==============================================================================

# Run from the project's root with BUILD_DIR, DESIGN_NAME, SDC_FILE,
# TARGET_STAGE, TARGET_MODE and VIEW_CORNER set, one mode and corner a
# session: func measures the cells and core_clk, shift the four
# stagger-group clocks. Each figure is printed with PASS or FAIL, and the script
# exits non-zero on any FAIL or on a figure that could not be measured.

source flow/scripts/setup.tcl

set stage $::env(TARGET_STAGE)
set mode  $::env(TARGET_MODE)
set failed 0

proc result {name pass detail} {
    puts [format "%-4s  %-26s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failed
    }
}

read_db $build/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Physical-only cells are left out of both shares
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
set ::clock_tree_built 1
read_constraints $mode
read_spef -corner $::env(VIEW_CORNER) $build/$stage.spef

set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend macro_pins [get_pins "[$inst getName]/$pin"]
        }
    }
}

set clocks [dict get {func {core_clk} shift {test_clk_0 test_clk_1 test_clk_2 test_clk_3}} $mode]
foreach clock $clocks {
    set sinks [all_registers -clock_pins -clock $clock]
    if {$clock eq "core_clk"} {
        set sinks [concat $sinks $macro_pins]
    }
    set arrivals {}
    foreach pin $sinks {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            utl::error FLW 51 "no arrival at [get_full_name $pin] for $clock"
        }
        lappend arrivals [list [expr {($late + $early) / 2}] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        utl::error FLW 52 "$clock reaches no sink in $mode"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    set skew [expr {$last - $first}]
    result "skew $clock $::env(VIEW_CORNER)" [expr {$skew <= 100.0}] \
        [format "%.1f ps over %d sinks in %s, %s at %.1f to %s at %.1f (at most 100)" \
            $skew [llength $arrivals] $mode $first_pin $first $last_pin $last]
}

if {$failed} {
    puts "$failed targets missed"
    exit 1
}
puts "targets met"
