# ==============================================================================
# top_ir.tcl  static IR drop of the top in func
# ==============================================================================

# ------------------------------------------------------------------------------
# Procs
# ------------------------------------------------------------------------------

# The solver joins a block's supply pin to the grid at the centre of each pin
# rectangle. Each of the lane's M6 straps is one rectangle across the lane,
# so its whole current would enter at twelve points on the lane's centre
# line. This copy of the abstract cuts every supply rectangle into abutting
# pieces of at most 5 um, which feeds the lane along its straps. Nothing
# else in the abstract changes.
proc write_spread_abstract {source target} {
    set longest 5.0

    set input [open $source]
    set text [read $input]
    close $input
    if {![regexp {DATABASE\s+MICRONS\s+(\d+)} $text -> units]} {
        utl::error FLW 80 "$source gives no database units"
    }

    set lines   {}
    set pin     ""
    set supply  0
    set layer   ""
    set straps  0
    set pieces  0
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set supply 0
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
            set supply 0
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set supply 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$supply && $layer eq "M6"
                  && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }] x0 y0 x1 y1

            # Cut along the strap, on whole database units
            set along  [expr {$x1 - $x0 >= $y1 - $y0}]
            set start  [expr {$along ? $x0 : $y0}]
            set length [expr {$along ? $x1 - $x0 : $y1 - $y0}]
            set count  [expr {int(ceil($length / ($longest * $units)))}]
            for {set index 0} {$index < $count} {incr index} {
                set from [expr {$start + $length * $index / $count}]
                set to   [expr {$start + $length * ($index + 1) / $count}]
                set box  [expr {$along ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
                set box  [lmap value $box { expr {double($value) / $units} }]
                lappend lines "${indent}RECT  [join $box { }] ;"
            }
            incr straps
            incr pieces $count
            continue
        }
        lappend lines $line
    }
    if {!$straps} {
        utl::error FLW 81 "$source has no M6 supply rectangles to cut"
    }

    file mkdir [file dirname $target]
    set output [open $target.[pid] w]
    puts -nonewline $output [join $lines \n]
    close $output
    file rename -force $target.[pid] $target
    return [list $straps $pieces]
}

# Put the loaded top's lanes on the cut abstract. It is read as a library of
# its own beside the lane's, and each lane keeps its nets and its timing
# view, which is found by the unchanged cell name.
proc spread_lane_supplies {build lane_dir} {
    set abstract $build/ir/ide_lane_spread.lef
    lassign [write_spread_abstract $lane_dir/ide_lane.lef $abstract] straps pieces
    read_lef $abstract

    set library [[ord::get_db] findLib [file rootname [file tail $abstract]]]
    if {$library eq "NULL" || [set spread [$library findMaster ide_lane]] eq "NULL"} {
        utl::error FLW 82 "$abstract gave no ide_lane"
    }
    set lanes 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ide_lane"} continue
        if {![$inst swapMaster $spread]} {
            utl::error FLW 83 "[$inst getName] does not take the cut abstract"
        }
        incr lanes
    }
    puts [format "info  %-28s %d lanes, %d supply straps cut into %d pieces" "lane abstract" \
        $lanes $straps $pieces]
}

# Voltage source file of one net from the bump points of the sign-off
# configuration, each a 1.6 um square on M9
proc write_bump_sources {config net volts file} {
    set input [open $config]
    set lines [split [read $input] \n]
    close $input

    set first [lsearch -regexp $lines "^sources\\.$net\\s*="]
    set last  [lsearch -start [expr {max($first, 0)}] -exact $lines "\]"]
    if {$first < 0 || $last < 0} {
        utl::error FLW 64 "$config lists no sources for $net"
    }
    set entries [join [lrange $lines $first $last]]
    set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $entries]
    if {![llength $points]} {
        utl::error FLW 65 "$config has no M9 points for $net"
    }

    set vsrc [open $file w]
    foreach {match x y} $points {
        puts $vsrc "$x,$y,1.6,$volts"
    }
    close $vsrc
}

# Worst pin of the lanes and of the top's cells in a voltage file of the
# solver, each drop times the given scale
proc report_worst_pins {voltages net supply lane_names scale} {
    set worst [dict create lane {0.0 ""} cell {0.0 ""}]
    set table [open $voltages]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set kind [expr {$inst in $lane_names ? "lane" : "cell"}]
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop "$inst ($x, $y)"]
        }
    }
    close $table
    if {[lindex [dict get $worst lane] 1] eq ""} {
        utl::error FLW 91 "$voltages has no lane pin"
    }

    foreach kind {lane cell} {
        lassign [dict get $worst $kind] drop where
        puts [format "info  %-28s %.2f%%, %.2f mV at %s" "$net worst $kind pin" \
            [expr {100.0 * $scale * $drop / $supply}] [expr {1e3 * $scale * $drop}] $where]
    }
}

# shift_ir.tcl takes the procs above and stops here
if {[info exists ::ir_procs_only]} {
    return
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

source flow/scripts/setup.tcl

# setup.tcl asks for eight threads, and this check keeps to two
set_thread_count 2

set corner $::env(VIEW_CORNER)
set failed 0

proc result {name pass detail} {
    puts [format "%-4s  %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failed
    }
}

# The top's share of the 2.4% at the measured power
set limit 1.8

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set lane_dir    [file dirname $build]/ide_lane
set lane_report [file dirname $build]/signoff/ide_lane/report.json
set config      signoff/$design.toml

foreach file [list $build/6_final.odb $build/6_final.spef $lane_dir/ide_lane.lef \
                  $lane_dir/ide_lane_$corner.lib $lane_dir/6_final.odb $lane_report $config] {
    if {![file readable $file]} {
        utl::error FLW 84 "missing $file"
    }
}

# The top comes from its final database. Read from its DEF it would be flat,
# and the SPEF, written with the database's hierarchy, would not annotate.
read_lef $lane_dir/ide_lane.lef
read_liberty -corner $corner $lane_dir/ide_lane_$corner.lib
read_db $build/6_final.odb
set block [ord::get_db_block]
spread_lane_supplies $build $lane_dir

read_constraints func
read_spef -corner $corner $build/6_final.spef

# The kit gives M8 and M9 no resistance. These are the extraction rules'
# values, as the top's grid script takes them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Lane power
# ------------------------------------------------------------------------------

# Each lane draws the func power of the lane's own sign-off run, which
# simulates the workload on the final lane netlist with its extracted
# parasitics at the typical corner. That run is the measured power of the
# limit, and the register files, most of a lane's power, have no better
# source. The run must have passed its power check on the lane database
# on file.
set input [open $lane_report]
set report [read $input]
close $input
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $report -> lane_mw] || $lane_mw <= 0} {
    utl::error FLW 85 "$lane_report gives no lane power"
}
if {![regexp {"power":\s*\{\s*"status":\s*"(\w+)"} $report -> status] || $status ne "pass"} {
    utl::error FLW 86 "$lane_report has no passed power check"
}
set hash [lindex [exec sha256sum $lane_dir/6_final.odb] 0]
if {![regexp "\"[string map {. \\.} $lane_dir/6_final.odb]\":\\s*\"$hash\"" $report]} {
    utl::error FLW 87 "$lane_report was not run on $lane_dir/6_final.odb as it stands"
}
set lane_power [expr {1e-3 * $lane_mw}]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ide_lane"} {
        lappend lanes $inst
    }
}
if {[llength $lanes] != 8} {
    utl::error FLW 61 "[llength $lanes] lane instances, not 8"
}

# The solver adds a set power to the one that the timer finds, so the
# lane's timing view must carry none
foreach inst $lanes {
    set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    if {$own > 1e-9} {
        utl::error FLW 63 "the lane view gives [$inst getName] $own W of its own"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
}

# ------------------------------------------------------------------------------
# Top cells
# ------------------------------------------------------------------------------

# Straps, test clocks and resets hold, the core and management clocks toggle
# at their own period, and every other input toggles 0.1 times a core cycle,
# the timer's default. The timer carries that activity through the cells.
set held {test_mode 0 scan_en 0 mbist_en 0 core_rst_n 1 mgmt_rst_n 1
          test_clk_0 0 test_clk_1 0 test_clk_2 0 test_clk_3 0}
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
set random {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $held $name]} {
        set_power_activity -input_ports $port -activity 0 -duty [dict get $held $name]
    } elseif {$name ni $clocks} {
        lappend random $port
    }
}
set_power_activity -input_ports $random -activity 0.1 -clock core_clk

set top_power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$top_power <= 0} {
    utl::error FLW 88 "the top's cells draw no power"
}
set total [expr {$top_power + [llength $lanes] * $lane_power}]
puts [format "info  %-28s %.1f mW, %.1f mW of it in the top's cells and %.1f mW in each lane" "power" \
    [expr {1e3 * $total}] [expr {1e3 * $top_power}] $lane_mw]

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set lane_names [lmap inst $lanes { $inst getName }]
file mkdir $build/reports
foreach {net volts} [list VDD $supply VSS 0.0] {
    set vsrc $build/reports/top_ir_$net.vsrc
    write_bump_sources $config $net $volts $vsrc
    set voltages $build/reports/top_ir_$net.csv

    utl::teeStringBegin
    analyze_power_grid -net $net -corner $corner -vsrc $vsrc -voltage_file $voltages
    set said [utl::teeStringEnd]
    if {![regexp {Total power\s*:\s*(\S+) W} $said -> watts]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $said -> drop]} {
        utl::error FLW 89 "no IR report for $net"
    }
    if {abs($watts / $total - 1) > 0.01} {
        utl::error FLW 90 "the solver draws [expr {1e3 * $watts}] mW on $net, not [expr {1e3 * $total}] mW"
    }

    set percent [expr {100.0 * $drop / $supply}]
    result "$design func $net" [expr {$percent <= $limit}] \
        [format "%.2f%% at %.1f mW, %.2f mV (at most %.2f)" \
            $percent [expr {1e3 * $watts}] [expr {1e3 * $drop}] $limit]
    report_worst_pins $voltages $net $supply $lane_names 1.0
}

if {$failed} {
    puts "$failed rails over the limit"
    exit 1
}
puts "top IR drop met"
