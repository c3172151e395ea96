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
