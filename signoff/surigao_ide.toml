# ==============================================================================
# surigao_ide.toml  top-level sign-off configuration
# ==============================================================================

include = "signoff/surigao_ide.limits.toml"
design  = "design.json"

# The tester drives the four test clocks from one source, a quarter period
# apart in shift and aligned in capture, so their phases are fixed
related_clocks = [["test_clk_0", "test_clk_1", "test_clk_2", "test_clk_3"]]

[files]
synth = "build/surigao_ide/1_synth.v"
odb   = "build/surigao_ide/6_final.odb"
gds   = "build/surigao_ide/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/surigao_ide.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/surigao_ide.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/surigao_ide.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/surigao_ide.sdc"]

# ------------------------------------------------------------------------------
# Lanes and register files
# ------------------------------------------------------------------------------

[[macro]]
name = "ide_lane"
lef  = "build/ide_lane/ide_lane.lef"
gds  = "build/ide_lane/6_final.gds"
lib  = { slow = "build/ide_lane/ide_lane_slow.lib", typical = "build/ide_lane/ide_lane_typical.lib", fast = "build/ide_lane/ide_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bumps that pdn_top.tcl places its straps under: VDD on a 50 um grid
# centred on the die, VSS 25 um off in x and y. Each bump feeds its M9
# strap at three points along the 16 um of its pad. The lists are written
# by scripts/bump_sources.py from the die size, which make checks.
[power]
sources.VDD = [
    ["M9",    20.1,   10.9], ["M9",    20.1,   16.9], ["M9",    20.1,   22.9],
    ["M9",    70.1,   10.9], ["M9",    70.1,   16.9], ["M9",    70.1,   22.9],
    ["M9",   120.1,   10.9], ["M9",   120.1,   16.9], ["M9",   120.1,   22.9],
    ["M9",   170.1,   10.9], ["M9",   170.1,   16.9], ["M9",   170.1,   22.9],
    ["M9",   220.1,   10.9], ["M9",   220.1,   16.9], ["M9",   220.1,   22.9],
    ["M9",   270.1,   10.9], ["M9",   270.1,   16.9], ["M9",   270.1,   22.9],
    ["M9",   320.1,   10.9], ["M9",   320.1,   16.9], ["M9",   320.1,   22.9],
    ["M9",   370.1,   10.9], ["M9",   370.1,   16.9], ["M9",   370.1,   22.9],
    ["M9",   420.1,   10.9], ["M9",   420.1,   16.9], ["M9",   420.1,   22.9],
    ["M9",   470.1,   10.9], ["M9",   470.1,   16.9], ["M9",   470.1,   22.9],
    ["M9",   520.1,   10.9], ["M9",   520.1,   16.9], ["M9",   520.1,   22.9],
    ["M9",   570.1,   10.9], ["M9",   570.1,   16.9], ["M9",   570.1,   22.9],
    ["M9",   620.1,   10.9], ["M9",   620.1,   16.9], ["M9",   620.1,   22.9],
    ["M9",   670.1,   10.9], ["M9",   670.1,   16.9], ["M9",   670.1,   22.9],
    ["M9",   720.1,   10.9], ["M9",   720.1,   16.9], ["M9",   720.1,   22.9],
    ["M9",   770.1,   10.9], ["M9",   770.1,   16.9], ["M9",   770.1,   22.9],
    ["M9",   820.1,   10.9], ["M9",   820.1,   16.9], ["M9",   820.1,   22.9],
    ["M9",    20.1,   60.9], ["M9",    20.1,   66.9], ["M9",    20.1,   72.9],
    ["M9",    70.1,   60.9], ["M9",    70.1,   66.9], ["M9",    70.1,   72.9],
    ["M9",   120.1,   60.9], ["M9",   120.1,   66.9], ["M9",   120.1,   72.9],
    ["M9",   170.1,   60.9], ["M9",   170.1,   66.9], ["M9",   170.1,   72.9],
    ["M9",   220.1,   60.9], ["M9",   220.1,   66.9], ["M9",   220.1,   72.9],
    ["M9",   270.1,   60.9], ["M9",   270.1,   66.9], ["M9",   270.1,   72.9],
    ["M9",   320.1,   60.9], ["M9",   320.1,   66.9], ["M9",   320.1,   72.9],
    ["M9",   370.1,   60.9], ["M9",   370.1,   66.9], ["M9",   370.1,   72.9],
    ["M9",   420.1,   60.9], ["M9",   420.1,   66.9], ["M9",   420.1,   72.9],
    ["M9",   470.1,   60.9], ["M9",   470.1,   66.9], ["M9",   470.1,   72.9],
    ["M9",   520.1,   60.9], ["M9",   520.1,   66.9], ["M9",   520.1,   72.9],
    ["M9",   570.1,   60.9], ["M9",   570.1,   66.9], ["M9",   570.1,   72.9],
    ["M9",   620.1,   60.9], ["M9",   620.1,   66.9], ["M9",   620.1,   72.9],
    ["M9",   670.1,   60.9], ["M9",   670.1,   66.9], ["M9",   670.1,   72.9],
    ["M9",   720.1,   60.9], ["M9",   720.1,   66.9], ["M9",   720.1,   72.9],
    ["M9",   770.1,   60.9], ["M9",   770.1,   66.9], ["M9",   770.1,   72.9],
    ["M9",   820.1,   60.9], ["M9",   820.1,   66.9], ["M9",   820.1,   72.9],
    ["M9",    20.1,  110.9], ["M9",    20.1,  116.9], ["M9",    20.1,  122.9],
    ["M9",    70.1,  110.9], ["M9",    70.1,  116.9], ["M9",    70.1,  122.9],
    ["M9",   120.1,  110.9], ["M9",   120.1,  116.9], ["M9",   120.1,  122.9],
    ["M9",   170.1,  110.9], ["M9",   170.1,  116.9], ["M9",   170.1,  122.9],
    ["M9",   220.1,  110.9], ["M9",   220.1,  116.9], ["M9",   220.1,  122.9],
    ["M9",   270.1,  110.9], ["M9",   270.1,  116.9], ["M9",   270.1,  122.9],
    ["M9",   320.1,  110.9], ["M9",   320.1,  116.9], ["M9",   320.1,  122.9],
    ["M9",   370.1,  110.9], ["M9",   370.1,  116.9], ["M9",   370.1,  122.9],
    ["M9",   420.1,  110.9], ["M9",   420.1,  116.9], ["M9",   420.1,  122.9],
    ["M9",   470.1,  110.9], ["M9",   470.1,  116.9], ["M9",   470.1,  122.9],
    ["M9",   520.1,  110.9], ["M9",   520.1,  116.9], ["M9",   520.1,  122.9],
    ["M9",   570.1,  110.9], ["M9",   570.1,  116.9], ["M9",   570.1,  122.9],
    ["M9",   620.1,  110.9], ["M9",   620.1,  116.9], ["M9",   620.1,  122.9],
    ["M9",   670.1,  110.9], ["M9",   670.1,  116.9], ["M9",   670.1,  122.9],
    ["M9",   720.1,  110.9], ["M9",   720.1,  116.9], ["M9",   720.1,  122.9],
    ["M9",   770.1,  110.9], ["M9",   770.1,  116.9], ["M9",   770.1,  122.9],
    ["M9",   820.1,  110.9], ["M9",   820.1,  116.9], ["M9",   820.1,  122.9],
    ["M9",    20.1,  160.9], ["M9",    20.1,  166.9], ["M9",    20.1,  172.9],
    ["M9",    70.1,  160.9], ["M9",    70.1,  166.9], ["M9",    70.1,  172.9],
    ["M9",   120.1,  160.9], ["M9",   120.1,  166.9], ["M9",   120.1,  172.9],
    ["M9",   170.1,  160.9], ["M9",   170.1,  166.9], ["M9",   170.1,  172.9],
    ["M9",   220.1,  160.9], ["M9",   220.1,  166.9], ["M9",   220.1,  172.9],
    ["M9",   270.1,  160.9], ["M9",   270.1,  166.9], ["M9",   270.1,  172.9],
    ["M9",   320.1,  160.9], ["M9",   320.1,  166.9], ["M9",   320.1,  172.9],
    ["M9",   370.1,  160.9], ["M9",   370.1,  166.9], ["M9",   370.1,  172.9],
    ["M9",   420.1,  160.9], ["M9",   420.1,  166.9], ["M9",   420.1,  172.9],
    ["M9",   470.1,  160.9], ["M9",   470.1,  166.9], ["M9",   470.1,  172.9],
    ["M9",   520.1,  160.9], ["M9",   520.1,  166.9], ["M9",   520.1,  172.9],
    ["M9",   570.1,  160.9], ["M9",   570.1,  166.9], ["M9",   570.1,  172.9],
    ["M9",   620.1,  160.9], ["M9",   620.1,  166.9], ["M9",   620.1,  172.9],
    ["M9",   670.1,  160.9], ["M9",   670.1,  166.9], ["M9",   670.1,  172.9],
    ["M9",   720.1,  160.9], ["M9",   720.1,  166.9], ["M9",   720.1,  172.9],
    ["M9",   770.1,  160.9], ["M9",   770.1,  166.9], ["M9",   770.1,  172.9],
    ["M9",   820.1,  160.9], ["M9",   820.1,  166.9], ["M9",   820.1,  172.9]
]
sources.VSS = [
    ["M9",    45.1,   35.9], ["M9",    45.1,   41.9], ["M9",    45.1,   47.9],
    ["M9",    95.1,   35.9], ["M9",    95.1,   41.9], ["M9",    95.1,   47.9],
    ["M9",   145.1,   35.9], ["M9",   145.1,   41.9], ["M9",   145.1,   47.9],
    ["M9",   195.1,   35.9], ["M9",   195.1,   41.9], ["M9",   195.1,   47.9],
    ["M9",   245.1,   35.9], ["M9",   245.1,   41.9], ["M9",   245.1,   47.9],
    ["M9",   295.1,   35.9], ["M9",   295.1,   41.9], ["M9",   295.1,   47.9],
    ["M9",   345.1,   35.9], ["M9",   345.1,   41.9], ["M9",   345.1,   47.9],
    ["M9",   395.1,   35.9], ["M9",   395.1,   41.9], ["M9",   395.1,   47.9],
    ["M9",   445.1,   35.9], ["M9",   445.1,   41.9], ["M9",   445.1,   47.9],
    ["M9",   495.1,   35.9], ["M9",   495.1,   41.9], ["M9",   495.1,   47.9],
    ["M9",   545.1,   35.9], ["M9",   545.1,   41.9], ["M9",   545.1,   47.9],
    ["M9",   595.1,   35.9], ["M9",   595.1,   41.9], ["M9",   595.1,   47.9],
    ["M9",   645.1,   35.9], ["M9",   645.1,   41.9], ["M9",   645.1,   47.9],
    ["M9",   695.1,   35.9], ["M9",   695.1,   41.9], ["M9",   695.1,   47.9],
    ["M9",   745.1,   35.9], ["M9",   745.1,   41.9], ["M9",   745.1,   47.9],
    ["M9",   795.1,   35.9], ["M9",   795.1,   41.9], ["M9",   795.1,   47.9],
    ["M9",   845.1,   35.9], ["M9",   845.1,   41.9], ["M9",   845.1,   47.9],
    ["M9",    45.1,   85.9], ["M9",    45.1,   91.9], ["M9",    45.1,   97.9],
    ["M9",    95.1,   85.9], ["M9",    95.1,   91.9], ["M9",    95.1,   97.9],
    ["M9",   145.1,   85.9], ["M9",   145.1,   91.9], ["M9",   145.1,   97.9],
    ["M9",   195.1,   85.9], ["M9",   195.1,   91.9], ["M9",   195.1,   97.9],
    ["M9",   245.1,   85.9], ["M9",   245.1,   91.9], ["M9",   245.1,   97.9],
    ["M9",   295.1,   85.9], ["M9",   295.1,   91.9], ["M9",   295.1,   97.9],
    ["M9",   345.1,   85.9], ["M9",   345.1,   91.9], ["M9",   345.1,   97.9],
    ["M9",   395.1,   85.9], ["M9",   395.1,   91.9], ["M9",   395.1,   97.9],
    ["M9",   445.1,   85.9], ["M9",   445.1,   91.9], ["M9",   445.1,   97.9],
    ["M9",   495.1,   85.9], ["M9",   495.1,   91.9], ["M9",   495.1,   97.9],
    ["M9",   545.1,   85.9], ["M9",   545.1,   91.9], ["M9",   545.1,   97.9],
    ["M9",   595.1,   85.9], ["M9",   595.1,   91.9], ["M9",   595.1,   97.9],
    ["M9",   645.1,   85.9], ["M9",   645.1,   91.9], ["M9",   645.1,   97.9],
    ["M9",   695.1,   85.9], ["M9",   695.1,   91.9], ["M9",   695.1,   97.9],
    ["M9",   745.1,   85.9], ["M9",   745.1,   91.9], ["M9",   745.1,   97.9],
    ["M9",   795.1,   85.9], ["M9",   795.1,   91.9], ["M9",   795.1,   97.9],
    ["M9",   845.1,   85.9], ["M9",   845.1,   91.9], ["M9",   845.1,   97.9],
    ["M9",    45.1,  135.9], ["M9",    45.1,  141.9], ["M9",    45.1,  147.9],
    ["M9",    95.1,  135.9], ["M9",    95.1,  141.9], ["M9",    95.1,  147.9],
    ["M9",   145.1,  135.9], ["M9",   145.1,  141.9], ["M9",   145.1,  147.9],
    ["M9",   195.1,  135.9], ["M9",   195.1,  141.9], ["M9",   195.1,  147.9],
    ["M9",   245.1,  135.9], ["M9",   245.1,  141.9], ["M9",   245.1,  147.9],
    ["M9",   295.1,  135.9], ["M9",   295.1,  141.9], ["M9",   295.1,  147.9],
    ["M9",   345.1,  135.9], ["M9",   345.1,  141.9], ["M9",   345.1,  147.9],
    ["M9",   395.1,  135.9], ["M9",   395.1,  141.9], ["M9",   395.1,  147.9],
    ["M9",   445.1,  135.9], ["M9",   445.1,  141.9], ["M9",   445.1,  147.9],
    ["M9",   495.1,  135.9], ["M9",   495.1,  141.9], ["M9",   495.1,  147.9],
    ["M9",   545.1,  135.9], ["M9",   545.1,  141.9], ["M9",   545.1,  147.9],
    ["M9",   595.1,  135.9], ["M9",   595.1,  141.9], ["M9",   595.1,  147.9],
    ["M9",   645.1,  135.9], ["M9",   645.1,  141.9], ["M9",   645.1,  147.9],
    ["M9",   695.1,  135.9], ["M9",   695.1,  141.9], ["M9",   695.1,  147.9],
    ["M9",   745.1,  135.9], ["M9",   745.1,  141.9], ["M9",   745.1,  147.9],
    ["M9",   795.1,  135.9], ["M9",   795.1,  141.9], ["M9",   795.1,  147.9],
    ["M9",   845.1,  135.9], ["M9",   845.1,  141.9], ["M9",   845.1,  147.9],
    ["M9",    45.1,  185.9], ["M9",    45.1,  191.9], ["M9",    45.1,  197.9],
    ["M9",    95.1,  185.9], ["M9",    95.1,  191.9], ["M9",    95.1,  197.9],
    ["M9",   145.1,  185.9], ["M9",   145.1,  191.9], ["M9",   145.1,  197.9],
    ["M9",   195.1,  185.9], ["M9",   195.1,  191.9], ["M9",   195.1,  197.9],
    ["M9",   245.1,  185.9], ["M9",   245.1,  191.9], ["M9",   245.1,  197.9],
    ["M9",   295.1,  185.9], ["M9",   295.1,  191.9], ["M9",   295.1,  197.9],
    ["M9",   345.1,  185.9], ["M9",   345.1,  191.9], ["M9",   345.1,  197.9],
    ["M9",   395.1,  185.9], ["M9",   395.1,  191.9], ["M9",   395.1,  197.9],
    ["M9",   445.1,  185.9], ["M9",   445.1,  191.9], ["M9",   445.1,  197.9],
    ["M9",   495.1,  185.9], ["M9",   495.1,  191.9], ["M9",   495.1,  197.9],
    ["M9",   545.1,  185.9], ["M9",   545.1,  191.9], ["M9",   545.1,  197.9],
    ["M9",   595.1,  185.9], ["M9",   595.1,  191.9], ["M9",   595.1,  197.9],
    ["M9",   645.1,  185.9], ["M9",   645.1,  191.9], ["M9",   645.1,  197.9],
    ["M9",   695.1,  185.9], ["M9",   695.1,  191.9], ["M9",   695.1,  197.9],
    ["M9",   745.1,  185.9], ["M9",   745.1,  191.9], ["M9",   745.1,  197.9],
    ["M9",   795.1,  185.9], ["M9",   795.1,  191.9], ["M9",   795.1,  197.9],
    ["M9",   845.1,  185.9], ["M9",   845.1,  191.9], ["M9",   845.1,  197.9]
]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# In shift and capture the tester drives and strobes the flit ports on
# group 0 with the scan ports' budget
[[timing.port]]
name      = "flit_*"
input_ns  = [0.000, 2.500]
output_ns = [0.000, 2.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
modes     = ["shift", "capture"]

# In func and mbist the scan ports carry no test data and keep to a core
# cycle like the flit ports
[[timing.port]]
name      = "scan_*"
input_ns  = [0.000, 0.400]
output_ns = [0.000, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
modes     = ["func", "mbist"]

# The register and key ports keep their budget in every mode
[[timing.port]]
name      = "reg_*"
input_ns  = [0.000, 1.800]
output_ns = [0.000, 1.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "key_*"
input_ns  = [0.000, 1.800]
output_ns = [0.000, 1.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets, test straps and the BIST result
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps datapath flops for scan flops after the floorplan, ties their enable to scan_en, stitches the chains and hangs each flop on its stagger group's clock multiplexer, which passes core_clk while test_mode is low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["flit_in_data[528]", "flit_in_data[529]", "flit_in_data[530]",
         "flit_in_data[531]", "flit_in_data[532]", "flit_in_data[533]",
         "flit_in_data[534]", "flit_in_data[535]", "flit_in_data[536]",
         "flit_in_data[537]", "flit_in_data[538]", "flit_in_data[539]",
         "flit_in_data[540]", "flit_in_data[541]", "flit_in_data[542]",
         "flit_in_data[543]"]
reason = "the flit's CRC field belongs to the link layers and is sent as 0 (interface, flit format)"

[[allow]]
what   = "constant_output"
names  = ["flit_out_data[528]", "flit_out_data[529]", "flit_out_data[530]",
         "flit_out_data[531]", "flit_out_data[532]", "flit_out_data[533]",
         "flit_out_data[534]", "flit_out_data[535]", "flit_out_data[536]",
         "flit_out_data[537]", "flit_out_data[538]", "flit_out_data[539]",
         "flit_out_data[540]", "flit_out_data[541]", "flit_out_data[542]",
         "flit_out_data[543]"]
reason = "the flit's CRC field belongs to the link layers and is sent as 0 (interface, flit format)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
         "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than eight bits, and a counter clears on any write whatever its data (interface, registers)"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ide_mbist"
text   = ["end else if (|mismatch) begin"]
reason = "the register-file models never return a wrong bit, so no read differs; the failing case runs on the lane netlist with stuck-bit models (tb/netlist/run_mbist.sh)"

[[coverage.exclude]]
module = "ide_key_expander"
text   = ["default: begin"]
reason = "the load state machine has six states in three bits, and no input leads to the two unused codes"

[[coverage.exclude]]
module = "ide_tag_aad"
text   = ["end else if (place[1] && !current[1]) begin"]
reason = "a second header placed without being current is the one after a first header, and that case takes the branch above"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Register and key port handshakes between mgmt_clk and the core half, which
# runs on group 0's clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request_level", "u_registers.done_level"]
reason = "four-phase request and done levels of the register and key ports, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
to     = ["u_registers.read_hold"]
reason = "read data stand still in the core half from before the done level rises until the next take, and the management half loads them on the synchronised done level"

# The port data reach the core half straight from the pins. The SDC frees
# them from mgmt_clk with a bound of their own, so the check cannot tie their
# enables to the request synchroniser, which starts on mgmt_clk.
[[crossing]]
scheme = "other"
from   = ["reg_addr", "reg_write", "reg_wdata", "key_addr", "key_wdata"]
reason = "the requester holds address and data from the request until the acknowledge, and the core half takes them at the take or a cycle after it, both of which follow the synchronised request level; bounded to 2.8 ns in the SDC"

# Resets and the output release
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
reason = "both resets assert asynchronously and are released through a two-flop reset synchroniser on each clock that they reach"

[[crossing]]
scheme = "reset"
from   = ["u_test_control.released"]
to     = ["u_test_control.u_port_release.*"]
reason = "the output release clears the register and key ports' release synchroniser on mgmt_clk at once and is released through it"

# ------------------------------------------------------------------------------
# Crossings in capture
# ------------------------------------------------------------------------------

# The lane's timing view is written in func, so every lane pin is on core_clk
# at the top. In capture the lane's datapath behind these pins runs on the
# test clocks, as do the top's registers at the other end.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_lane_*.slot_out_text", "u_lane_*.slot_out_valid", "u_lane_*.hash_valid", "u_lane_*.hash_data",
          "u_lane_*.hash_count", "u_lane_*.hash_poison", "u_lane_*.scan_out"]
reason = "lane datapath outputs, which the func view puts on core_clk and which capture clocks by the test clocks"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_flit_path.*"]
to     = ["u_lane_*.slot_in_*", "u_lane_*.step_*", "u_lane_*.hash_req", "u_lane_*.hash_kind", "u_lane_*.hash_addr"]
reason = "lane datapath inputs, which the func view puts on core_clk and which capture clocks by the test clocks"

# The key expander, the tag engine's power base and test control's resets and
# ready flag stay on core_clk in capture, while the datapath runs on the test
# clocks. test_mode holds the key zone and the key expander in their
# asynchronous clear and the lanes' bank_ready low, and the tester holds both
# resets, so nothing crosses. The SDC bounds each path to one core cycle
# without a hold check.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_key_expander.*", "u_flit_path.u_tag_combiner.u_engine.base",
          "u_test_control.u_core_reset.sync_rst_n", "u_test_control.u_mgmt_reset_core.sync_rst_n",
          "u_test_control.engine_ready"]
reason = "key zone held clear and engine_ready held low by test_mode, resets held by the tester; bounded to one core cycle in the SDC"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_flit_path.*", "u_registers.*"]
to     = ["u_key_expander.*", "u_flit_path.u_tag_combiner.u_engine.base", "u_flit_path.u_tag_combiner.u_engine.u_base_gate.*"]
reason = "datapath into the key zone, which test_mode holds in its asynchronous clear; bounded to one core cycle in the SDC"
