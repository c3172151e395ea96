# ==============================================================================
# scan_chains.tcl  chain and stagger-group description from a database
# ==============================================================================

# Traces every chain from its scan_in port through the SI pins to its
# scan_out port, finds each flop's stagger group from its clock tree, and
# writes the description as reStructuredText. It stops on a chain that
# breaks, crosses groups without a lockup latch or exceeds 400 flops, on
# unequal chain counts per group, and on a scan flop that no chain reaches.
# At the top, a chain may pass through one lane, whose chain is traced in
# the lane's own database (CHAIN_LANE_DB), and leaves through the output
# hold gate.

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

# The scan_out ports that a net reaches through one gate, as the top's
# output hold gates its chains
proc gated_outputs {net} {
    set found {}
    foreach sink [sinks $net] {
        if {[string match *dbBTerm* $sink]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            foreach port [sinks [$pin getNet]] {
                if {[string match *dbBTerm* $port] && [string match scan_out* [$port getName]]} {
                    lappend found $port
                }
            }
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

# Every chain of a block, one row each: chain, groups, flops, lockup
# latches, input, output, first and last flop, and the lane passed. A lane
# chain counts with the group and flops that lane_chains gives it. Faults
# go to errors with the prefix.
proc trace_chains {block lane_chains prefix} {
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} continue
        $bterm getName
    }]]

    set rows {}
    set stitched [dict create]
    foreach port $ports {
        regexp {\[(\d+)\]} $port -> chain
        set net [[$block findBTerm $port] getNet]
        set flops {}
        set latches 0
        set lane_groups {}
        set lane_flops 0
        set lane ""
        set end ""
        while {1} {
            set next [lmap sink [sinks $net] {
                if {[string match *dbBTerm* $sink]} {
                    if {![string match scan_out* [$sink getName]]} continue
                    set sink
                } elseif {[[$sink getMTerm] getName] eq "SI" || [string match DLL* [[[$sink getInst] getMaster] getName]]} {
                    set sink
                } elseif {[[[$sink getInst] getMaster] isBlock] && [string match scan_in* [[$sink getMTerm] getName]]} {
                    set sink
                } else {
                    continue
                }
            }]
            if {![llength $next]} {
                set next [gated_outputs $net]
            }
            if {[llength $next] != 1} {
                lappend ::errors "${prefix}chain $chain breaks after [llength $flops] flops at [$net getName] ([llength $next] scan sinks: [lmap s $next { expr {[string match *dbBTerm* $s] ? [$s getName] : [[$s getInst] getName] } }])"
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

            # Lane n carries port chain 16n + k on its own chain k
            if {[[$inst getMaster] isBlock]} {
                regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> lane_chain
                regexp {(\d+)$} [$inst getName] -> lane_index
                if {$lane ne ""} {
                    lappend ::errors "${prefix}chain $chain passes a second lane at [$inst getName]"
                    break
                }
                set lane "``[$inst getName]`` chain $lane_chain"
                if {![dict exists $lane_chains $lane_chain]} {
                    lappend ::errors "${prefix}chain $chain enters [$inst getName] at lane chain $lane_chain, which the lane lacks"
                    break
                }
                if {$chain != [dict size $lane_chains] * $lane_index + $lane_chain} {
                    lappend ::errors "${prefix}chain $chain passes lane chain $lane_chain of [$inst getName]"
                }
                lassign [dict get $lane_chains $lane_chain] lane_group lane_flops
                lappend lane_groups $lane_group
                set out [$inst findITerm "scan_out\[$lane_chain\]"]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    lappend ::errors "${prefix}chain $chain ends inside [$inst getName]"
                    break
                }
                set net [$out getNet]
                continue
            }

            lappend flops $inst
            dict set stitched [$inst getName] $chain
            set net [[$inst findITerm QN] getNet]
        }

        set groups [lsort -unique [concat [lmap flop $flops { group_of $flop }] $lane_groups]]
        set count [expr {[llength $flops] + $lane_flops}]
        if {$count > $::max_flops} {
            lappend ::errors "${prefix}chain $chain holds $count flops"
        }
        if {[llength $groups] > 1 && $latches == 0} {
            lappend ::errors "${prefix}chain $chain crosses groups $groups without a lockup latch"
        }
        if {"" in $groups} {
            lappend ::errors "${prefix}chain $chain holds a flop on no stagger-group clock"
        }
        if {$end ne "" && $end ne "scan_out\[$chain\]"} {
            lappend ::errors "${prefix}chain $chain ends at $end"
        }
        lappend rows [list $chain [join $groups ", "] $count $latches $port $end \
            [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}] \
            [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}] $lane]
    }

    # Every scan flop on a chain, and its SE pin on scan_en: the shift
    # constraints leave the D pins untimed because scan_en holds every SE
    # high, so each SE pin must be reached from the scan_en port through
    # buffers and an even number of inverters, and from nothing else
    set enabled [dict create]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend ::errors "${prefix}no scan_en port net"
    } else {
        set pending [list [list [$port getNet] 0]]
        while {[llength $pending]} {
            set pending [lassign $pending item]
            lassign $item net inverted
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                    set flip [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend pending [list [$pin getNet] $flip]
                        }
                    }
                } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
                    dict set enabled [$inst getName] 1
                }
            }
        }
    }
    set off_scan_en 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $stitched [$inst getName]]} {
            lappend ::errors "${prefix}scan flop [$inst getName] is on no chain"
        }
        if {![dict exists $enabled [$inst getName]]} {
            incr off_scan_en
            if {$off_scan_en <= 10} {
                lappend ::errors "${prefix}scan flop [$inst getName] has its SE pin off the scan_en net"
            }
        }
    }
    if {$off_scan_en > 10} {
        lappend ::errors "${prefix}[expr {$off_scan_en - 10}] more scan flops have their SE pin off the scan_en net"
    }
    puts "scan_chains: ${prefix}[dict size $enabled] SE pins on the scan_en net"

    return [list $rows [dict size $stitched]]
}

set errors {}

# The lanes' chains, traced once in the lane's database
set lanes [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "ide_lane"} { set inst } else continue }]
set lane_chains [dict create]
set lane_database ""
if {[llength $lanes]} {
    if {![info exists ::env(CHAIN_LANE_DB)] || ![file readable $::env(CHAIN_LANE_DB)]} {
        puts "scan_chains: FAIL, the top holds lanes and CHAIN_LANE_DB names no readable lane database"
        exit 1
    }
    set lane_database $::env(CHAIN_LANE_DB)
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_database
    set lane_rows [lindex [trace_chains [[$lane_db getChip] getBlock] {} "lane "] 0]
    foreach row $lane_rows {
        dict set lane_chains [lindex $row 0] [list [lindex $row 1] [lindex $row 2]]
    }
    odb::dbDatabase_destroy $lane_db
}

lassign [trace_chains $block $lane_chains ""] rows flop_count

# As many chains in each group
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

# Columns widen to their longest entry
set header {chain group flops lockups input output}
set widths {6 6 6 7 16 16}
set table {}
foreach row $rows {
    lassign $row chain groups count latches port end first last lane
    set fields [list $chain $groups $count $latches "``$port``" "``$end``"]
    if {[llength $lanes]} {
        lappend fields [expr {$lane eq "" ? "top" : $lane}]
    }
    lappend table $fields
}
if {[llength $lanes]} {
    lappend header lane
    lappend widths 6
}
foreach fields $table {
    set widths [lmap width $widths field $fields { expr {max($width, [string length $field])} }]
}
set rule [join [lmap width $widths { string repeat = $width }]]
set row_format [join [lmap width $widths { string cat %- $width s }]]

set file [open $output w]
if {[llength $lanes]} {
    puts $file ".. Generated by scripts/scan_chains.tcl from [file tail $database] and the lane's [file tail $lane_database]; do not edit.\n"
} else {
    puts $file ".. Generated by scripts/scan_chains.tcl from [file tail $database]; do not edit.\n"
}
puts $file [string repeat = [string length $title]]
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "Each chain is traced from its scan input through the SI pins of its flops"
puts $file "to its scan output. Every scan flop is an SDFH cell, whose only output is"
puts $file "QN, so a chain inverts at every flop. The group is the stagger group whose"
puts $file "clock multiplexer drives the flops' clock tree."
puts $file ""
if {[llength $lanes]} {
    puts $file "Chain ``16n + k`` passes through chain ``k`` of lane ``n``, which is traced in"
    puts $file "the lane's own database and counted with its group and flops here. The"
    puts $file "top's own chains start at 128. Every chain leaves through the output hold"
    puts $file "gate in test control."
    puts $file ""
}
puts $file $rule
puts $file [string trimright [format $row_format {*}$header]]
puts $file $rule
foreach fields $table {
    puts $file [format $row_format {*}$fields]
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
if {[llength $lanes]} {
    puts "scan_chains: PASS, [llength $rows] chains, $flop_count flops of the top, [llength $lanes] lanes of [dict size $lane_chains] chains"
} else {
    puts "scan_chains: PASS, [llength $rows] chains, $flop_count flops"
}
