# ==============================================================================
# surigao_ide.sdc  top-level constraints for every signoff mode
# ==============================================================================

# Times in ps and loads in fF, as the ASAP7 Liberty files give them. The flow
# scripts set SIGNOFF_MODE as signoff does.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture mbist}} {
    error "surigao_ide.sdc: SIGNOFF_MODE is '$mode', not func, shift, capture or mbist"
}
set test_timed [expr {$mode in {shift capture}}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  10  [get_clocks mgmt_clk]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports flit_out_*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Flit ports
# ------------------------------------------------------------------------------

# In shift and capture the tester drives and strobes them on group 0, where
# the datapath runs, with the scan ports' budget
set flit_inputs  [get_ports {flit_in_* flit_out_ready}]
set flit_outputs [get_ports {flit_out_valid flit_out_data* flit_out_stream*}]

if {$test_timed} {
    set outside [at_mean_arrival test_clk_0]
    set_input_delay  {*}$outside -max 2500 $flit_inputs
    set_input_delay  {*}$outside -min 0    $flit_inputs
    set_output_delay {*}$outside -max 2500 $flit_outputs
    set_output_delay {*}$outside -min 0    $flit_outputs
} else {
    set outside [at_mean_arrival core_clk]
    set_input_delay  {*}$outside -max 400 [get_ports flit_in_*]
    set_input_delay  {*}$outside -min 0   [get_ports flit_in_*]
    set_input_delay  {*}$outside -max 500 [get_ports flit_out_ready]
    set_input_delay  {*}$outside -min 0   [get_ports flit_out_ready]
    set_output_delay {*}$outside -max 500 $flit_outputs
    set_output_delay {*}$outside -min 0   $flit_outputs
}

# ------------------------------------------------------------------------------
# Register and key ports
# ------------------------------------------------------------------------------

set mgmt_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* key_req key_addr* key_wdata*}]
set mgmt_outputs [get_ports {reg_ack reg_rdata* key_ack}]

set outside [at_mean_arrival mgmt_clk]
set_input_delay  {*}$outside -max 1800 $mgmt_inputs
set_input_delay  {*}$outside -min 0    $mgmt_inputs
set_output_delay {*}$outside -max 1800 $mgmt_outputs
set_output_delay {*}$outside -min 0    $mgmt_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 4g to 4g+3 of each lane and chains 128+8g to 135+8g of the top
# shift on group g
if {$test_timed} {
    set early_outputs {}
    foreach group {0 1 2 3} {
        set chains {}
        for {set lane 0} {$lane < 8} {incr lane} {
            for {set chain 0} {$chain < 4} {incr chain} {
                lappend chains [expr {16 * $lane + 4 * $group + $chain}]
            }
        }
        for {set chain 0} {$chain < 8} {incr chain} {
            lappend chains [expr {128 + 8 * $group + $chain}]
        }
        set outside [at_mean_arrival test_clk_$group]
        set inputs  [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
        set outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
        set_input_delay  {*}$outside -max 2500 $inputs
        set_input_delay  {*}$outside -min 0    $inputs
        set_output_delay {*}$outside -max 2500 $outputs
        set_output_delay {*}$outside -min 0    $outputs
        if {$group < 3} {
            lappend early_outputs {*}$outputs
        }
    }

    # scan_en switches between the last shift edge and the capture edge, so
    # capture leaves it free and times it from every group
    if {$mode eq "capture"} {
        foreach group {0 1 2 3} {
            set outside [at_mean_arrival test_clk_$group]
            set_input_delay {*}$outside -add_delay -max 2500 [get_ports scan_en]
            set_input_delay {*}$outside -add_delay -min 0    [get_ports scan_en]
        }

        # The tester changes scan_en within its input budget after a test
        # clock edge and raises no test clock for the next one and a half
        # periods (specification, section 6), so each change has two periods
        # from the edge to reach the flops and the lanes' pins, where the
        # lanes take up to 1.8 ns to spread it. The top bench checks the gap
        # at every rising test clock edge.
        set_multicycle_path -setup 2 -from [get_ports scan_en]
        set_multicycle_path -hold  1 -from [get_ports scan_en]
    }

    # In shift scan_en holds every scan flop's SE high, so each flop takes
    # SI and its D input selects nothing: the kit's scan flop computes
    # QN = !(SE ? SI : D), and the scan stage (scan_swap.tcl) connects every
    # SE pin to the scan_en port's net, which placement only buffers. The
    # datapath paths into D, which run between stagger groups a quarter
    # period apart, are therefore bounded to one test period for setup and
    # carry no hold check, since a false path would leave the crossings
    # between the groups unbounded. Paths into D from
    # core_clk and mgmt_clk keep their crossing bounds. The chain trace
    # (scan_chains.tcl) checks that every SE pin is on that net, through
    # repeaters without inversion, on the stitched lane and on both final
    # databases.
    if {$mode eq "shift"} {
        set data_pins {}
        foreach flop [all_registers -cells] {
            if {[string match SDFH* [get_property [get_lib_cells -of_objects $flop] name]]} {
                lappend data_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"]
            }
        }
        if {[llength $data_pins]} {
            set_max_delay 5000 -ignore_clock_latency -from [get_clocks test_clk_*] -to $data_pins
            set_false_path -hold -from [get_clocks test_clk_*] -to $data_pins
        }
    }

    # In shift the tester compares the functional outputs only while the
    # output hold keeps them at zero (specification, section 4.6); from the
    # release on they follow the shifting datapath and are not compared.
    # Only the hold's release registers are timed to them, as the flit ports'
    # budget gives; the datapath registers behind the hold gates are not.
    if {$mode eq "shift"} {
        set datapath_flops [lmap flop [all_registers -cells] {
            if {![string match u_flit_path/* [get_full_name $flop]]} continue
            set flop
        }]
        if {[llength $datapath_flops]} {
            set_false_path -from $datapath_flops -to $flit_outputs
        }
    }

    # The release register rises once after test-mode entry, at the group 3
    # edge that ends the flush, and holds until test_mode falls. In shift,
    # groups 0 to 2 strobe scan_out before that edge or within a quarter
    # period of it, so the tester reads their chains from the next strobe
    # on, and the release reaches them over one more test period.
    if {$mode eq "shift"} {
        set released [get_cells u_test_control/released*]
        set_multicycle_path -setup 2 -from $released -to $early_outputs
        set_multicycle_path -hold  1 -from $released -to $early_outputs
    }
}

# In func and mbist the scan ports carry no test data and are held to a core
# cycle like the flit ports
if {!$test_timed} {
    set outside [at_mean_arrival core_clk]
    set_input_delay  {*}$outside -max 400 [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
    set_output_delay {*}$outside -max 500 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0   [get_ports scan_out*]

    # scan_en holds every scan flop's SE low here, so each flop takes D and
    # its SI input selects nothing (QN = !(SE ? SI : D)), in the top and in
    # the lanes alike. The chain trace checks that every SE pin is on the
    # scan_en net without inversion. The scan_in wires are therefore not
    # timed for setup in func and mbist; shift and capture time them against
    # their own budget. Their hold check stays, so that the flow, which
    # frees the straps, still repairs them for hold.
    set_false_path -setup -from [get_ports scan_in*]
}

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and leave through synchronisers, and the
# BIST result is a level that the tester reads after it settles. Each path is
# bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Register and key accesses cross between mgmt_clk and core_clk through
# synchronised handshakes, with the data held stable meanwhile. Each crossing
# is bounded to one core cycle for setup and carries no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The port handshakes' data are sampled on the core side while the request
# holds them, so their path from the port counts the 1.8 ns outside the
# block on top of the crossing's core cycle.
set_max_delay 2800 -ignore_clock_latency -from $mgmt_inputs -to [get_clocks core_clk]

# In shift and capture the key zone, the bank clear and BIST stay on core_clk
# and the handshakes on mgmt_clk, while the datapath runs on the test clocks.
# The key zone is cleared and static then, so these crossings carry no data
# that changes within a test period. Those with mgmt_clk are bounded to one
# core cycle like the func crossings.
#
# Those with core_clk are bounded to one test period. Besides the key zone,
# they hold the lanes' func-mode arcs: the lanes' timing views carry at
# their datapath and scan pins both the capture-mode arcs on the test clocks
# and the func-mode arcs on core_clk, and in shift and capture each lane's
# datapath and chains run on its group's test clock, so the core_clk arcs
# at those pins carry no data there. Each such arc includes the lane's own
# clock insertion, which -ignore_clock_latency cannot take out, and the
# scan ports add their 2.5 ns budgets, so a core cycle would be missed by
# paths that do not exist (run 035's placement: -2.27 ns at the scan_out
# ports, -1.54 ns from the scan_in ports and -0.28 ns from the lanes' hash
# ports to the tag engine).
if {$test_timed} {
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk_*]
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks test_clk_*] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks test_clk_*]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks test_clk_*] -to [get_clocks mgmt_clk]
    foreach clock {core_clk mgmt_clk} {
        set_false_path -hold -from [get_clocks $clock] -to [get_clocks test_clk_*]
        set_false_path -hold -from [get_clocks test_clk_*] -to [get_clocks $clock]
    }
    set_max_delay 2800 -ignore_clock_latency -from $mgmt_inputs -to [get_clocks test_clk_*]
}
