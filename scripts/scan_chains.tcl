# ==============================================================================
# scan_chains.tcl  chain and stagger-group description from a database
# ==============================================================================

# Traces every chain from its scan_in port through the SI pins to its
# scan_out port, finds each flop's stagger group from its clock tree, and
# writes the description as reStructuredText. It stops on a chain that
# breaks, crosses groups without a lockup latch or exceeds 400 flops, on
# unequal chain counts per group, and on a scan flop that no chain reaches.

set database $::env(CHAIN_DB)
set output   $::env(CHAIN_DOC)
set title    $::env(CHAIN_TITLE)
set max_flops 400

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Sink pins reached from a net through buffers and inverters
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[sinks [$pin getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# The instance that drives a net, seen through buffers and inverters; a
# clock gate is seen through by the caller
proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            return $inst
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                return [root_driver [$pin getNet]]
            }
        }
    }
    return NULL
}

proc group_of {flop} {
    set mux [root_driver [[$flop findITerm CLK] getNet]]
    while {$mux ne "NULL" && [string match ICG* [[$mux getMaster] getName]]} {
        set mux [root_driver [[$mux findITerm CLK] getNet]]
    }
    if {$mux eq "NULL" || ![regexp {g_group\\\[(\d)\\\]\.u_clock_mux} [$mux getName] -> group]} {
        return ""
    }
    return $group
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]

set errors {}
set rows {}
set stitched [dict create]
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set latches 0
    set end ""
    while {1} {
        set next [lmap sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {![string match scan_out* [$sink getName]]} continue
                set sink
            } elseif {[[$sink getMTerm] getName] eq "SI" || [string match DLL* [[[$sink getInst] getMaster] getName]]} {
                set sink
            } else {
                continue
            }
        }]
        if {[llength $next] != 1} {
            lappend errors "chain $chain breaks after [llength $flops] flops at [$net getName] ([llength $next] scan sinks: [lmap s $next { expr {[string match *dbBTerm* $s] ? [$s getName] : [[$s getInst] getName] } }])"
            break
        }
        set sink [lindex $next 0]
        if {[string match *dbBTerm* $sink]} {
            set end [$sink getName]
            break
        }
        set inst [$sink getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            incr latches
            set net [[$inst findITerm Q] getNet]
            continue
        }
        lappend flops $inst
        dict set stitched [$inst getName] $chain
        set net [[$inst findITerm QN] getNet]
    }

    set groups [lsort -unique [lmap flop $flops { group_of $flop }]]
    if {[llength $flops] > $max_flops} {
        lappend errors "chain $chain holds [llength $flops] flops"
    }
    if {[llength $groups] > 1 && $latches == 0} {
        lappend errors "chain $chain crosses groups $groups without a lockup latch"
    }
    if {"" in $groups} {
        lappend errors "chain $chain holds a flop on no stagger-group clock"
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend errors "chain $chain ends at $end"
    }
    lappend rows [list $chain [join $groups ", "] [llength $flops] $latches $port $end \
        [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}] \
        [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]]
}

# Every scan flop on a chain, and as many chains in each group
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        lappend errors "scan flop [$inst getName] is on no chain"
    }
}
set per_group [dict create]
foreach row $rows {
    dict incr per_group [lindex $row 1]
}
if {[llength [lsort -unique [dict values $per_group]]] > 1} {
    lappend errors "chains per group differ: $per_group"
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

set rule "====== ====== ====== ======= ================ ================"
set file [open $output w]
puts $file ".. Generated by scripts/scan_chains.tcl from [file tail $database]; do not edit.\n"
puts $file [string repeat = [string length $title]]
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "Each chain is traced from its scan input through the SI pins of its flops"
puts $file "to its scan output. Every scan flop is an SDFH cell, whose only output is"
puts $file "QN, so a chain inverts at every flop. The group is the stagger group whose"
puts $file "clock multiplexer drives the flops' clock tree."
puts $file ""
puts $file $rule
puts $file "chain  group  flops  lockups input            output"
puts $file $rule
foreach row $rows {
    lassign $row chain groups count latches port end
    puts $file [format "%-6s %-6s %-6s %-7s %-16s %-16s" $chain $groups $count $latches "``$port``" "``$end``"]
}
puts $file $rule
puts $file ""
puts $file "The groups hold the flops below."
puts $file ""
puts $file "====== ====== ======"
puts $file "group  chains flops"
puts $file "====== ====== ======"
foreach group [lsort [dict keys $per_group]] {
    set flops 0
    foreach row $rows {
        if {[lindex $row 1] eq $group} {
            incr flops [lindex $row 2]
        }
    }
    puts $file [format "%-6s %-6s %-6s" $group [dict get $per_group $group] $flops]
}
puts $file "====== ====== ======"
close $file

if {[llength $errors]} {
    foreach error $errors {
        puts "scan_chains: $error"
    }
    puts "scan_chains: FAIL, [llength $errors] faults"
    exit 1
}
puts "scan_chains: PASS, [llength $rows] chains, [dict size $stitched] flops"
