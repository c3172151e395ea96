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

# The bumps that pdn_top.tcl places its straps under: VDD from (15.5, 8.8) um
# on a 50 um grid, VSS 25 um off in x and y. Each bump feeds its M9 strap at
# three points along the 16 um of its pad.
[power]
sources.VDD = [
    ["M9",   15.5,    2.8], ["M9",   15.5,    8.8], ["M9",   15.5,   14.8],
    ["M9",   65.5,    2.8], ["M9",   65.5,    8.8], ["M9",   65.5,   14.8],
    ["M9",  115.5,    2.8], ["M9",  115.5,    8.8], ["M9",  115.5,   14.8],
    ["M9",  165.5,    2.8], ["M9",  165.5,    8.8], ["M9",  165.5,   14.8],
    ["M9",  215.5,    2.8], ["M9",  215.5,    8.8], ["M9",  215.5,   14.8],
    ["M9",  265.5,    2.8], ["M9",  265.5,    8.8], ["M9",  265.5,   14.8],
    ["M9",  315.5,    2.8], ["M9",  315.5,    8.8], ["M9",  315.5,   14.8],
    ["M9",  365.5,    2.8], ["M9",  365.5,    8.8], ["M9",  365.5,   14.8],
    ["M9",  415.5,    2.8], ["M9",  415.5,    8.8], ["M9",  415.5,   14.8],
    ["M9",  465.5,    2.8], ["M9",  465.5,    8.8], ["M9",  465.5,   14.8],
    ["M9",  515.5,    2.8], ["M9",  515.5,    8.8], ["M9",  515.5,   14.8],
    ["M9",  565.5,    2.8], ["M9",  565.5,    8.8], ["M9",  565.5,   14.8],
    ["M9",  615.5,    2.8], ["M9",  615.5,    8.8], ["M9",  615.5,   14.8],
    ["M9",  665.5,    2.8], ["M9",  665.5,    8.8], ["M9",  665.5,   14.8],
    ["M9",  715.5,    2.8], ["M9",  715.5,    8.8], ["M9",  715.5,   14.8],
    ["M9",  765.5,    2.8], ["M9",  765.5,    8.8], ["M9",  765.5,   14.8],
    ["M9",  815.5,    2.8], ["M9",  815.5,    8.8], ["M9",  815.5,   14.8],
    ["M9",   15.5,   52.8], ["M9",   15.5,   58.8], ["M9",   15.5,   64.8],
    ["M9",   65.5,   52.8], ["M9",   65.5,   58.8], ["M9",   65.5,   64.8],
    ["M9",  115.5,   52.8], ["M9",  115.5,   58.8], ["M9",  115.5,   64.8],
    ["M9",  165.5,   52.8], ["M9",  165.5,   58.8], ["M9",  165.5,   64.8],
    ["M9",  215.5,   52.8], ["M9",  215.5,   58.8], ["M9",  215.5,   64.8],
    ["M9",  265.5,   52.8], ["M9",  265.5,   58.8], ["M9",  265.5,   64.8],
    ["M9",  315.5,   52.8], ["M9",  315.5,   58.8], ["M9",  315.5,   64.8],
    ["M9",  365.5,   52.8], ["M9",  365.5,   58.8], ["M9",  365.5,   64.8],
    ["M9",  415.5,   52.8], ["M9",  415.5,   58.8], ["M9",  415.5,   64.8],
    ["M9",  465.5,   52.8], ["M9",  465.5,   58.8], ["M9",  465.5,   64.8],
    ["M9",  515.5,   52.8], ["M9",  515.5,   58.8], ["M9",  515.5,   64.8],
    ["M9",  565.5,   52.8], ["M9",  565.5,   58.8], ["M9",  565.5,   64.8],
    ["M9",  615.5,   52.8], ["M9",  615.5,   58.8], ["M9",  615.5,   64.8],
    ["M9",  665.5,   52.8], ["M9",  665.5,   58.8], ["M9",  665.5,   64.8],
    ["M9",  715.5,   52.8], ["M9",  715.5,   58.8], ["M9",  715.5,   64.8],
    ["M9",  765.5,   52.8], ["M9",  765.5,   58.8], ["M9",  765.5,   64.8],
    ["M9",  815.5,   52.8], ["M9",  815.5,   58.8], ["M9",  815.5,   64.8],
    ["M9",   15.5,  102.8], ["M9",   15.5,  108.8], ["M9",   15.5,  114.8],
    ["M9",   65.5,  102.8], ["M9",   65.5,  108.8], ["M9",   65.5,  114.8],
    ["M9",  115.5,  102.8], ["M9",  115.5,  108.8], ["M9",  115.5,  114.8],
    ["M9",  165.5,  102.8], ["M9",  165.5,  108.8], ["M9",  165.5,  114.8],
    ["M9",  215.5,  102.8], ["M9",  215.5,  108.8], ["M9",  215.5,  114.8],
    ["M9",  265.5,  102.8], ["M9",  265.5,  108.8], ["M9",  265.5,  114.8],
    ["M9",  315.5,  102.8], ["M9",  315.5,  108.8], ["M9",  315.5,  114.8],
    ["M9",  365.5,  102.8], ["M9",  365.5,  108.8], ["M9",  365.5,  114.8],
    ["M9",  415.5,  102.8], ["M9",  415.5,  108.8], ["M9",  415.5,  114.8],
    ["M9",  465.5,  102.8], ["M9",  465.5,  108.8], ["M9",  465.5,  114.8],
    ["M9",  515.5,  102.8], ["M9",  515.5,  108.8], ["M9",  515.5,  114.8],
    ["M9",  565.5,  102.8], ["M9",  565.5,  108.8], ["M9",  565.5,  114.8],
    ["M9",  615.5,  102.8], ["M9",  615.5,  108.8], ["M9",  615.5,  114.8],
    ["M9",  665.5,  102.8], ["M9",  665.5,  108.8], ["M9",  665.5,  114.8],
    ["M9",  715.5,  102.8], ["M9",  715.5,  108.8], ["M9",  715.5,  114.8],
    ["M9",  765.5,  102.8], ["M9",  765.5,  108.8], ["M9",  765.5,  114.8],
    ["M9",  815.5,  102.8], ["M9",  815.5,  108.8], ["M9",  815.5,  114.8],
    ["M9",   15.5,  152.8], ["M9",   15.5,  158.8], ["M9",   15.5,  164.8],
    ["M9",   65.5,  152.8], ["M9",   65.5,  158.8], ["M9",   65.5,  164.8],
    ["M9",  115.5,  152.8], ["M9",  115.5,  158.8], ["M9",  115.5,  164.8],
    ["M9",  165.5,  152.8], ["M9",  165.5,  158.8], ["M9",  165.5,  164.8],
    ["M9",  215.5,  152.8], ["M9",  215.5,  158.8], ["M9",  215.5,  164.8],
    ["M9",  265.5,  152.8], ["M9",  265.5,  158.8], ["M9",  265.5,  164.8],
    ["M9",  315.5,  152.8], ["M9",  315.5,  158.8], ["M9",  315.5,  164.8],
    ["M9",  365.5,  152.8], ["M9",  365.5,  158.8], ["M9",  365.5,  164.8],
    ["M9",  415.5,  152.8], ["M9",  415.5,  158.8], ["M9",  415.5,  164.8],
    ["M9",  465.5,  152.8], ["M9",  465.5,  158.8], ["M9",  465.5,  164.8],
    ["M9",  515.5,  152.8], ["M9",  515.5,  158.8], ["M9",  515.5,  164.8],
    ["M9",  565.5,  152.8], ["M9",  565.5,  158.8], ["M9",  565.5,  164.8],
    ["M9",  615.5,  152.8], ["M9",  615.5,  158.8], ["M9",  615.5,  164.8],
    ["M9",  665.5,  152.8], ["M9",  665.5,  158.8], ["M9",  665.5,  164.8],
    ["M9",  715.5,  152.8], ["M9",  715.5,  158.8], ["M9",  715.5,  164.8],
    ["M9",  765.5,  152.8], ["M9",  765.5,  158.8], ["M9",  765.5,  164.8],
    ["M9",  815.5,  152.8], ["M9",  815.5,  158.8], ["M9",  815.5,  164.8]
]
sources.VSS = [
    ["M9",   40.5,   27.8], ["M9",   40.5,   33.8], ["M9",   40.5,   39.8],
    ["M9",   90.5,   27.8], ["M9",   90.5,   33.8], ["M9",   90.5,   39.8],
    ["M9",  140.5,   27.8], ["M9",  140.5,   33.8], ["M9",  140.5,   39.8],
    ["M9",  190.5,   27.8], ["M9",  190.5,   33.8], ["M9",  190.5,   39.8],
    ["M9",  240.5,   27.8], ["M9",  240.5,   33.8], ["M9",  240.5,   39.8],
    ["M9",  290.5,   27.8], ["M9",  290.5,   33.8], ["M9",  290.5,   39.8],
    ["M9",  340.5,   27.8], ["M9",  340.5,   33.8], ["M9",  340.5,   39.8],
    ["M9",  390.5,   27.8], ["M9",  390.5,   33.8], ["M9",  390.5,   39.8],
    ["M9",  440.5,   27.8], ["M9",  440.5,   33.8], ["M9",  440.5,   39.8],
    ["M9",  490.5,   27.8], ["M9",  490.5,   33.8], ["M9",  490.5,   39.8],
    ["M9",  540.5,   27.8], ["M9",  540.5,   33.8], ["M9",  540.5,   39.8],
    ["M9",  590.5,   27.8], ["M9",  590.5,   33.8], ["M9",  590.5,   39.8],
    ["M9",  640.5,   27.8], ["M9",  640.5,   33.8], ["M9",  640.5,   39.8],
    ["M9",  690.5,   27.8], ["M9",  690.5,   33.8], ["M9",  690.5,   39.8],
    ["M9",  740.5,   27.8], ["M9",  740.5,   33.8], ["M9",  740.5,   39.8],
    ["M9",  790.5,   27.8], ["M9",  790.5,   33.8], ["M9",  790.5,   39.8],
    ["M9",  840.5,   27.8], ["M9",  840.5,   33.8], ["M9",  840.5,   39.8],
    ["M9",   40.5,   77.8], ["M9",   40.5,   83.8], ["M9",   40.5,   89.8],
    ["M9",   90.5,   77.8], ["M9",   90.5,   83.8], ["M9",   90.5,   89.8],
    ["M9",  140.5,   77.8], ["M9",  140.5,   83.8], ["M9",  140.5,   89.8],
    ["M9",  190.5,   77.8], ["M9",  190.5,   83.8], ["M9",  190.5,   89.8],
    ["M9",  240.5,   77.8], ["M9",  240.5,   83.8], ["M9",  240.5,   89.8],
    ["M9",  290.5,   77.8], ["M9",  290.5,   83.8], ["M9",  290.5,   89.8],
    ["M9",  340.5,   77.8], ["M9",  340.5,   83.8], ["M9",  340.5,   89.8],
    ["M9",  390.5,   77.8], ["M9",  390.5,   83.8], ["M9",  390.5,   89.8],
    ["M9",  440.5,   77.8], ["M9",  440.5,   83.8], ["M9",  440.5,   89.8],
    ["M9",  490.5,   77.8], ["M9",  490.5,   83.8], ["M9",  490.5,   89.8],
    ["M9",  540.5,   77.8], ["M9",  540.5,   83.8], ["M9",  540.5,   89.8],
    ["M9",  590.5,   77.8], ["M9",  590.5,   83.8], ["M9",  590.5,   89.8],
    ["M9",  640.5,   77.8], ["M9",  640.5,   83.8], ["M9",  640.5,   89.8],
    ["M9",  690.5,   77.8], ["M9",  690.5,   83.8], ["M9",  690.5,   89.8],
    ["M9",  740.5,   77.8], ["M9",  740.5,   83.8], ["M9",  740.5,   89.8],
    ["M9",  790.5,   77.8], ["M9",  790.5,   83.8], ["M9",  790.5,   89.8],
    ["M9",  840.5,   77.8], ["M9",  840.5,   83.8], ["M9",  840.5,   89.8],
    ["M9",   40.5,  127.8], ["M9",   40.5,  133.8], ["M9",   40.5,  139.8],
    ["M9",   90.5,  127.8], ["M9",   90.5,  133.8], ["M9",   90.5,  139.8],
    ["M9",  140.5,  127.8], ["M9",  140.5,  133.8], ["M9",  140.5,  139.8],
    ["M9",  190.5,  127.8], ["M9",  190.5,  133.8], ["M9",  190.5,  139.8],
    ["M9",  240.5,  127.8], ["M9",  240.5,  133.8], ["M9",  240.5,  139.8],
    ["M9",  290.5,  127.8], ["M9",  290.5,  133.8], ["M9",  290.5,  139.8],
    ["M9",  340.5,  127.8], ["M9",  340.5,  133.8], ["M9",  340.5,  139.8],
    ["M9",  390.5,  127.8], ["M9",  390.5,  133.8], ["M9",  390.5,  139.8],
    ["M9",  440.5,  127.8], ["M9",  440.5,  133.8], ["M9",  440.5,  139.8],
    ["M9",  490.5,  127.8], ["M9",  490.5,  133.8], ["M9",  490.5,  139.8],
    ["M9",  540.5,  127.8], ["M9",  540.5,  133.8], ["M9",  540.5,  139.8],
    ["M9",  590.5,  127.8], ["M9",  590.5,  133.8], ["M9",  590.5,  139.8],
    ["M9",  640.5,  127.8], ["M9",  640.5,  133.8], ["M9",  640.5,  139.8],
    ["M9",  690.5,  127.8], ["M9",  690.5,  133.8], ["M9",  690.5,  139.8],
    ["M9",  740.5,  127.8], ["M9",  740.5,  133.8], ["M9",  740.5,  139.8],
    ["M9",  790.5,  127.8], ["M9",  790.5,  133.8], ["M9",  790.5,  139.8],
    ["M9",  840.5,  127.8], ["M9",  840.5,  133.8], ["M9",  840.5,  139.8],
    ["M9",   40.5,  177.8], ["M9",   40.5,  183.8], ["M9",   40.5,  189.8],
    ["M9",   90.5,  177.8], ["M9",   90.5,  183.8], ["M9",   90.5,  189.8],
    ["M9",  140.5,  177.8], ["M9",  140.5,  183.8], ["M9",  140.5,  189.8],
    ["M9",  190.5,  177.8], ["M9",  190.5,  183.8], ["M9",  190.5,  189.8],
    ["M9",  240.5,  177.8], ["M9",  240.5,  183.8], ["M9",  240.5,  189.8],
    ["M9",  290.5,  177.8], ["M9",  290.5,  183.8], ["M9",  290.5,  189.8],
    ["M9",  340.5,  177.8], ["M9",  340.5,  183.8], ["M9",  340.5,  189.8],
    ["M9",  390.5,  177.8], ["M9",  390.5,  183.8], ["M9",  390.5,  189.8],
    ["M9",  440.5,  177.8], ["M9",  440.5,  183.8], ["M9",  440.5,  189.8],
    ["M9",  490.5,  177.8], ["M9",  490.5,  183.8], ["M9",  490.5,  189.8],
    ["M9",  540.5,  177.8], ["M9",  540.5,  183.8], ["M9",  540.5,  189.8],
    ["M9",  590.5,  177.8], ["M9",  590.5,  183.8], ["M9",  590.5,  189.8],
    ["M9",  640.5,  177.8], ["M9",  640.5,  183.8], ["M9",  640.5,  189.8],
    ["M9",  690.5,  177.8], ["M9",  690.5,  183.8], ["M9",  690.5,  189.8],
    ["M9",  740.5,  177.8], ["M9",  740.5,  183.8], ["M9",  740.5,  189.8],
    ["M9",  790.5,  177.8], ["M9",  790.5,  183.8], ["M9",  790.5,  189.8],
    ["M9",  840.5,  177.8], ["M9",  840.5,  183.8], ["M9",  840.5,  189.8]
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
