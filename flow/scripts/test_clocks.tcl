# ==============================================================================
# test_clocks.tcl  delay chains for the lanes' test clock pins
# ==============================================================================

source [file dirname [info script]]/$::env(STAGE_SETUP).tcl

set stage    $::env(TEST_CLOCK_STAGE)
set table    $::env(TEST_CLOCK_TABLE)
set pad_cell BUFx4_ASAP7_75t_L

read_db $build/$stage.odb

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
read_constraints shift
set_propagated_clock [all_clocks]
unset_timing_derate
if {[file exists $build/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Lane insertion
# ------------------------------------------------------------------------------

# A lane's test clocks reach its registers sooner than its core_clk does,
# while the top's test-clock trunks copy the core_clk trunk. Each lane pin
# then gets a chain of buffers that brings the lane's registers to the
# middle of the group's own registers at the slow corner. Chains counted on
# the trees go in before global routing, and what the routed clocks still
# leave short goes in at the repair stage.
set file [open $lane_dir/reports/clock_insertion_shift_slow.tsv]
foreach line [split [read $file] \n] {
    if {[regexp {^(test_clk_\d)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> clock low high]} {
        set insertion($clock) [expr {($low + $high) / 2}]
    }
}
close $file

set block [ord::get_db_block]
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ide_lane"} continue
    set inst
}]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set rows {}
set added {}
foreach group {0 1 2 3} {
    set clock test_clk_$group
    # Registers behind a clock gate whose test enable shift holds high take
    # no rising edge in the timer, and are counted apart
    set own {}
    set unreached 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "ide_lane"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival]} {
            incr unreached
            continue
        }
        lappend own $arrival
    }
    set own [lsort -real $own]
    utl::info FLW 72 "$clock: [llength $own] top clock pins, $unreached without a rising arrival"
    set target [expr {([lindex $own 0] + [lindex $own end]) / 2}]
    foreach lane $lanes {
        set pin [get_pins [$lane getName]/$clock]
        set before [expr {[get_property $pin arrival_max_rise] + $insertion($clock)}]
        set count 0
        set after $before
        while {$target - $after > 12.0 && $count < 12} {
            incr count
            lassign [rect_of [[$lane findITerm $clock] getBBox]] x0 y0 x1 y1
            set name clock_lane_pad_[llength $added]
            insert_buffer -buffer_cell $pad_cell -load_pins $pin \
                -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                -buffer_name $name -net_name ${name}_net
            lappend added $name
            set after [expr {[get_property $pin arrival_max_rise] + $insertion($clock)}]
        }
        lappend rows [list [$lane getName] $clock $count $before $after $target [lindex $own 0] [lindex $own end]]
    }
}

set file [open $table w]
puts $file "lane\tclock\tbuffers\tcell\tbefore\tafter\ttarget\town_low\town_high"
foreach row $rows {
    lassign $row lane clock count before after target low high
    puts $file [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $lane $clock $count $pad_cell $before $after $target $low $high]
}
close $file
utl::info FLW 71 "[llength $added] delay buffers on [llength $rows] lane test clock pins"
