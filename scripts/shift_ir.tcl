# ==============================================================================
# shift_ir.tcl  static IR drop of each stagger slot in shift
# ==============================================================================

source flow/scripts/setup.tcl

# setup.tcl asks for eight threads, and this check keeps to four
set_thread_count 4

set corner $::env(VIEW_CORNER)
set failed 0

proc result {name pass detail} {
    puts [format "%-4s  %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failed
    }
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The 3% at 1.25 times the slot's power is shared between the levels as the
# 2.4% at the measured power is: 0.6 points in a lane, 1.8 in the top
set scale 1.25
set share [dict get {ide_lane 0.6 surigao_ide 1.8} $design]
set limit [expr {$share * $scale}]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set inputs [list $build/6_final.odb $build/6_final.spef]
if {$design eq "surigao_ide"} {
    set lane_dir [file dirname $build]/ide_lane
    set lane_power_file $lane_dir/reports/shift_ir_power.tsv
    lappend inputs $lane_dir/ide_lane.lef $lane_dir/ide_lane_$corner.lib $lane_power_file \
        signoff/$design.toml
}
foreach file $inputs {
    if {![file readable $file]} {
        utl::error FLW 60 "missing $file"
    }
}

if {$design eq "surigao_ide"} {
    read_lef $lane_dir/ide_lane.lef
    read_liberty -corner $corner $lane_dir/ide_lane_$corner.lib
}
read_db $build/6_final.odb
set block [ord::get_db_block]

# The lanes draw their current along their supply straps (top_ir.tcl)
if {$design eq "surigao_ide"} {
    set ir_procs_only 1
    source scripts/top_ir.tcl
    spread_lane_supplies $build $lane_dir
}

set ::clock_tree_built 1
read_constraints shift
read_spef -corner $corner $build/6_final.spef

# The kit gives M8 and M9 no resistance. These are the extraction rules'
# values, as the top's grid script takes them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Register files and lanes
# ------------------------------------------------------------------------------

# Register files draw nothing in shift. Their supply pins are taken off the
# nets in this session only, so that the solver gives them no current.
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile_* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
    } elseif {$master eq "ide_lane"} {
        lappend lanes $inst
    }
}

# A lane draws its own slot's power through its pins, as the lane's run of
# this script measured it
if {$design eq "surigao_ide"} {
    if {[llength $lanes] != 8} {
        utl::error FLW 61 "[llength $lanes] lane instances, not 8"
    }
    set lane_power [dict create]
    set table [open $lane_power_file]
    foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
        dict set lane_power {*}$line
    }
    close $table
    foreach group {0 1 2 3} {
        if {![dict exists $lane_power $group]} {
            utl::error FLW 62 "$lane_power_file has no power for group $group"
        }
    }

    # The solver adds a set power to the one that the timer finds, so the
    # lane's timing view must carry none
    foreach inst $lanes {
        set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
        if {$own > 1e-9} {
            utl::error FLW 63 "the lane view gives [$inst getName] $own W of its own"
        }
    }
}

# ------------------------------------------------------------------------------
# Feed
# ------------------------------------------------------------------------------

set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A lane is fed over its M6 pins, which the solver takes as sources. The
# top is fed at the bump points of its sign-off configuration.
set feed {}
if {$design eq "surigao_ide"} {
    file mkdir $build/reports
    foreach {net volts} [list VDD $supply VSS 0.0] {
        set file $build/reports/shift_ir_$net.vsrc
        write_bump_sources signoff/$design.toml $net $volts $file
        dict set feed $net [list -vsrc $file -voltage_file $build/reports/shift_ir_$net.csv]
    }
} else {
    dict set feed VDD {}
    dict set feed VSS {}
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Straps and resets hold, clocks toggle at their own period, and every other
# input toggles at random in every slot, because the group of the flop that
# drives it is not known at this level
set held {test_mode 1 scan_en 1 mbist_en 0 core_rst_n 1 mgmt_rst_n 1}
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

# Flops of each group from their test clock. Every other flop holds. A
# lane's output pin is timed on every test clock whose flops in the lane
# reach it, since the lane's view joins its func and capture views, so it
# may stand in several groups and toggles in each of their slots. Any other
# register output in two groups stops the check.
set flops [all_registers -edge_triggered -output_pins]
set lane_names [lmap inst $lanes { $inst getName }]
set seen [dict create]
set group_outputs [dict create]
foreach group {0 1 2 3} {
    dict set group_outputs $group [all_registers -edge_triggered -clock test_clk_$group -output_pins]
    if {![llength [dict get $group_outputs $group]]} {
        utl::error FLW 66 "test_clk_$group reaches no flop"
    }
    foreach pin [dict get $group_outputs $group] {
        set name [get_full_name $pin]
        set owner [file dirname $name]
        if {$owner in $lane_names} {
            continue
        }
        if {[dict exists $seen $name]} {
            utl::error FLW 67 "$name is in groups [dict get $seen $name] and $group"
        }
        dict set seen $name $group
    }
}
puts [format "flops: %d, of which groups 0 to 3 hold %s" [llength $flops] \
    [join [lmap group {0 1 2 3} { llength [dict get $group_outputs $group] }] ", "]]

# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------

# Group g shifts on its own edge every 5 ns and spends that cycle's energy
# within its quarter of the period, so its clock runs at 1.25 ns here. The
# other test clocks get a period of 1 ms, because case analysis on a test
# clock port crashes the timer's activity propagation.
set slot_period 1250.0
set held_period 1e9

# A random scan pattern toggles half the flops on every shift edge, so the
# group's flop outputs and the random inputs change 0.5 times a slot period
set toggle  0.5
set density [expr {$toggle / $slot_period}]
set slot_power [dict create]
foreach group {0 1 2 3} {
    foreach other {0 1 2 3} {
        set period [expr {$other == $group ? $slot_period : $held_period}]
        create_clock -name test_clk_$other -period $period -waveform [list 0 [expr {$period / 2}]] \
            [get_ports test_clk_$other]
    }
    set_propagated_clock [all_clocks]

    set_power_activity -pins $flops -activity 0
    set_power_activity -pins [dict get $group_outputs $group] -density $density
    set_power_activity -input_ports $random -density $density

    # Per second, whatever the library's time unit
    set probe    [lindex [dict get $group_outputs $group] 0]
    set measured [lindex [get_property $probe activity] 0]
    set wanted   [expr {$toggle / ($slot_period * 1e-12)}]
    if {abs($measured / $wanted - 1) > 0.01} {
        utl::error FLW 68 "[get_full_name $probe] toggles $measured times a second, not $wanted"
    }

    if {$design eq "surigao_ide"} {
        foreach inst $lanes {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $lane_power $group]
        }
    }

    foreach net {VDD VSS} {
        utl::teeStringBegin
        analyze_power_grid -net $net -corner $corner {*}[dict get $feed $net]
        set said [utl::teeStringEnd]
        if {![regexp {Total power\s*:\s*(\S+) W} $said -> watts]
            || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $said -> drop]} {
            utl::error FLW 69 "no IR report for $net in slot $group"
        }
        set percent [expr {100.0 * $scale * $drop / $supply}]
        result "$design slot $group $net" [expr {$percent <= $limit}] \
            [format "%.2f%% at %.2f x %.1f mW, %.2f mV (at most %.2f)" \
                $percent $scale [expr {1e3 * $watts}] [expr {1e3 * $scale * $drop}] $limit]
        if {$design eq "surigao_ide"} {
            report_worst_pins $build/reports/shift_ir_$net.csv $net $supply \
                [lmap inst $lanes { $inst getName }] $scale
        }
    }
    dict set slot_power $group $watts
}

# ------------------------------------------------------------------------------
# Lane power for the top
# ------------------------------------------------------------------------------

if {$design eq "ide_lane"} {
    file mkdir $build/reports
    set table [open $build/reports/shift_ir_power.tsv w]
    puts $table "group\tpower_w"
    foreach group {0 1 2 3} {
        puts $table "$group\t[dict get $slot_power $group]"
    }
    close $table
}

if {$failed} {
    puts "$failed slot drops over the limit"
    exit 1
}
puts "shift IR drop met"
