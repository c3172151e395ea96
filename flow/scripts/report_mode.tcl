# ==============================================================================
# report_mode.tcl  slack of one mode on a placed database
# ==============================================================================

# In the kit's ICG view the rising arc from CLK to GCLK has no condition,
# and one falling arc holds while ENA is high. OpenSTA drops the rising arc
# wherever that condition is constant true, so a register gate that scan_en
# holds open in shift passes no clock, and its 3,407 registers at the top go
# untimed. The report reads SEQ views with that condition taken out, as
# signoff does, so the gate passes both edges.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    set path [lindex $args end]
    if {[string match *_SEQ_* [file tail $path]]} {
        set input [open $path]
        set text [read $input]
        close $input
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$mended && [string match "*cell (ICG*" $text]} {
            utl::error FLW 5 "no ICG arc to mend in $path"
        }

        # Reports of other modes may write the same copy at once
        file mkdir $::env(BUILD_DIR)/liberty
        set path $::env(BUILD_DIR)/liberty/[file tail $path]
        set output [open $path.[pid] w]
        puts -nonewline $output $text
        close $output
        file rename -force $path.[pid] $path
    }
    read_kit_liberty {*}[lrange $args 0 end-1] $path
}

# A level may name its own setup, as the top does to read the lane views
set setup [expr {[info exists ::env(STAGE_SETUP)] ? $::env(STAGE_SETUP) : "setup"}]
source [file dirname [info script]]/$setup.tcl

set mode  $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)

read_db $build/$stage.odb
read_constraints $mode
check_constrained $mode
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns  [worst_slack -min -corner fast]
set hold_tns  [total_negative_slack -min -corner fast]

set report $build/reports/${stage}_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# One line for the run record, in ns
set summary [open $build/reports/${stage}_$mode.txt w]
puts $summary [format "%-8s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode \
    [expr {$setup_wns / 1000.0}] [expr {$setup_tns / 1000.0}] \
    [expr {$hold_wns / 1000.0}] [expr {$hold_tns / 1000.0}]]
close $summary
