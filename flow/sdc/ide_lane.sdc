# ==============================================================================
# ide_lane.sdc  lane constraints for every signoff mode
# ==============================================================================

# Times in ps and loads in fF, as the ASAP7 Liberty files give them. The flow
# scripts set SIGNOFF_MODE as signoff does.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture mbist}} {
    error "ide_lane.sdc: SIGNOFF_MODE is '$mode', not func, shift, capture or mbist"
}
set test_timed [expr {$mode in {shift capture}}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# Stagger groups, a quarter period apart in shift
if {$test_timed} {
    foreach group {0 1 2 3} {
        set offset [expr {$mode eq "shift" ? 1250 * $group : 0}]
        create_clock -name test_clk_$group -period 5000 \
            -waveform [list $offset [expr {$offset + 2500}]] [get_ports test_clk_$group]
    }
    set_clock_uncertainty -setup 150 [get_clocks test_clk_*]
    set_clock_uncertainty -hold  10  [get_clocks test_clk_*]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Static test straps select the mode
switch $mode {
    func    { set straps {test_mode 0 scan_en 0 mbist_en 0} }
    shift   { set straps {test_mode 1 scan_en 1 mbist_en 0} }
    capture { set straps {test_mode 1           mbist_en 0} }
    mbist   { set straps {test_mode 0 scan_en 0 mbist_en 1} }
}
foreach {port value} $straps {
    set_case_analysis $value [get_ports $port]
}

# The tester holds its clocks low outside scan
if {!$test_timed} {
    set_case_analysis 0 [get_ports test_clk_*]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The lane's timing views leave the clock port undriven, because the top's
# tree drives it and a driving cell there would enter every arc of the view
set driven [all_inputs]
if {[info exists ::env(TIMING_VIEW)]} {
    set driven [lmap port $driven {
        if {[regexp {^(core_clk|test_clk_\d)$} [get_name $port]]} continue
        set port
    }]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Spine ports
# ------------------------------------------------------------------------------

# Every spine transfer is one cycle from a top register to a lane register.
# The top keeps 350 ps of the cycle for its clock-to-output and spine wire
# into the lane, and 700 ps for the wire and column OR from the lane pin to
# its return register, so a lane input arrives by 350 ps and a lane output
# must leave by 300 ps.
source /opt/signoff/sdc.tcl

# The key zone, the bank clear and the BIST controller stay on core_clk in
# every mode, while the datapath moves to the stagger groups in shift and
# capture. Each port is timed against the clocks of the registers behind it.
set key_inputs  [get_ports {bank_write bank_select* bank_addr* bank_data* mbist_start}]
set key_outputs [get_ports {bank_ready mbist_done mbist_fail}]
set data_inputs [get_ports {slot_in_* step_* hash_req hash_kind hash_addr*}]
set data_outputs [get_ports {slot_out_* hash_valid hash_data* hash_count* hash_poison}]

set data_clocks core_clk
if {$test_timed} {
    set data_clocks {test_clk_0 test_clk_1 test_clk_2 test_clk_3}
}

proc spine_budget {clocks inputs outputs} {
    foreach clock $clocks {
        set outside [at_mean_arrival $clock]
        if {[llength $inputs]} {
            set_input_delay  {*}$outside -add_delay -max 350 $inputs
            set_input_delay  {*}$outside -add_delay -min 0   $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$outside -add_delay -max 700 $outputs
            set_output_delay {*}$outside -add_delay -min 0   $outputs
        }
    }
}

spine_budget core_clk $key_inputs $key_outputs
spine_budget $data_clocks $data_inputs $data_outputs

# The synchronized core reset reaches both
spine_budget [lsort -unique [concat core_clk $data_clocks]] [get_ports core_rst_n] {}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# In shift and capture the top takes 2500 ps of the tester's budget at its
# pins and up to 300 ps more from its south edge to a lane. Chains 4g to 4g+3
# shift on group g.
if {$test_timed} {
    foreach group {0 1 2 3} {
        set outside [at_mean_arrival test_clk_$group]
        set chains  [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
        set inputs  [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
        set outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
        set_input_delay  {*}$outside -max 2800 $inputs
        set_input_delay  {*}$outside -min 0    $inputs
        set_output_delay {*}$outside -max 2800 $outputs
        set_output_delay {*}$outside -min 0    $outputs
    }

    # scan_en switches between the last shift edge and the capture edge, so
    # capture leaves it free and times it from every group
    if {$mode eq "capture"} {
        foreach group {0 1 2 3} {
            set outside [at_mean_arrival test_clk_$group]
            set_input_delay {*}$outside -add_delay -max 2800 [get_ports scan_en]
            set_input_delay {*}$outside -add_delay -min 0    [get_ports scan_en]
        }
    }
}

# In func and mbist the scan ports carry no test data. They are held to a
# core cycle like the spine ports.
if {!$test_timed} {
    set outside [at_mean_arrival core_clk]
    set_input_delay  {*}$outside -max 350 [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
    set_output_delay {*}$outside -max 500 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0   [get_ports scan_out*]
}

# ------------------------------------------------------------------------------
# Key zone against the stagger groups
# ------------------------------------------------------------------------------

# In shift and capture the key registers, bank clear and BIST stay on core_clk
# while the datapath runs on the test clocks. The key zone is cleared and
# static then, so these crossings are bounded to one core cycle for setup and
# carry no hold check.
if {$test_timed} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks test_clk_*]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks test_clk_*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks test_clk_*]
    set_false_path -hold -from [get_clocks test_clk_*] -to [get_clocks core_clk]

    # The synchronized core reset leaves the top's core_clk synchroniser and
    # is steady through shift and capture, which start only after it is
    # released, so one test period bounds it into the stagger groups
    set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks test_clk_*]

    # The datapath's inputs also reach the register files' read controls on
    # core_clk. Bank reads are forced to zero in test mode, so a capture
    # observes nothing through them, and one test period bounds them.
    set_max_delay 5000 -ignore_clock_latency -from $data_inputs -to [get_clocks core_clk]
}
