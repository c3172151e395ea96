# ==============================================================================
# mend_icg.tcl  the kit's ICG view read with its enable condition taken out
# ==============================================================================

# In the kit's ICG view the rising arc from CLK to GCLK has no condition,
# and one falling arc holds while ENA is high. OpenSTA drops the rising arc
# wherever that condition is constant true, so a register gate that scan_en
# holds open in shift passes no clock, and its 3,407 registers at the top go
# untimed. Reports and the top's stitch repair read SEQ views with that
# condition taken out, as signoff does, so the gate passes both edges.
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
