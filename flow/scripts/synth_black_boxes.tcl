# ==============================================================================
# synth_black_boxes.tcl  black-box instances without parameters
# ==============================================================================

# The slang front end records every parameter, local parameter and genvar of
# a black box on its instances, which the timer's Verilog reader cannot
# parse. The lanes take no parameter from the top, so all are dropped.
foreach box $::env(SYNTH_BLACKBOXES) {
    set names {}
    foreach line [split [tee -q -s result.string dump t:$box] \n] {
        if {[regexp {^\s*parameter \\(\S+) } $line -> name]} {
            lappend names $name
        }
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$box
    }
}
