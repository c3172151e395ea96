# ==============================================================================
# flat_timing.tcl  flat timing of the top and its lanes
# ==============================================================================

# Run with sta from the project's root, one mode and corner a session, with
# FLAT_MODE (func, shift, capture or mbist) and FLAT_CORNER (slow or fast).
# Both levels' final netlists and parasitics are read, every lane instance
# with the lane's own SPEF, and setup and hold are reported for the mode's
# SDC. The script prints PASS or FAIL and exits non-zero on a miss or on
# any input that it could not read.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set lane_dir build/ide_lane
set top_dir  build/surigao_ide

proc fail {message} {
    puts "FAIL  flat/$::mode/$::corner  $message"
    exit 1
}

foreach file [list $lane_dir/6_final.v $lane_dir/6_final.spef $top_dir/6_final.v $top_dir/6_final.spef] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's ICG view drops the rising clock arc where scan_en holds the
# gate open, which leaves the gated registers untimed in shift. The SEQ
# view is read with that condition taken out, as signoff reads it.
proc read_kit_view {path} {
    if {![string match *_SEQ_* [file tail $path]]} {
        read_liberty $path
        return
    }
    set input [open $path]
    set text [read $input]
    close $input
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        fail "no ICG arc to mend in $path"
    }
    file mkdir $::top_dir/liberty
    set copy $::top_dir/liberty/flat_[file tail $path]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    read_liberty $copy
}

set kit_corner [dict get {slow SS fast FF} $corner]
set parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
           OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
           SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {RVT LVT SLVT} {
    foreach part $parts {
        read_kit_view $platform/lib/NLDM/asap7sc7p5t_[format $part $vt $kit_corner]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog $lane_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design surigao_ide

set lanes [get_cells -filter "ref_name == ide_lane" *]
if {[llength $lanes] != 8} {
    fail "[llength $lanes] lane instances, not 8"
}
read_spef $top_dir/6_final.spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_dir/6_final.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/sdc/surigao_ide.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
set summary [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    fail $summary
}
puts "PASS  flat/$mode/$corner  $summary"
exit 0
