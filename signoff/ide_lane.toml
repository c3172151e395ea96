# ==============================================================================
# ide_lane.toml  lane partition sign-off configuration
# ==============================================================================

include = "signoff/ide_lane.limits.toml"
design  = "designs/ide_lane.json"

# The tester drives the four test clocks from one source, a quarter period
# apart in shift and aligned in capture, so their phases are fixed
related_clocks = [["test_clk_0", "test_clk_1", "test_clk_2", "test_clk_3"]]

[files]
synth = "build/ide_lane/1_synth.v"
odb   = "build/ide_lane/6_final.odb"
gds   = "build/ide_lane/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/ide_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ide_lane.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/ide_lane.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/ide_lane.sdc"]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan chains on the test clocks: the top's 2.5 ns at its pins and 0.3 ns
# from its south edge to the lane
[[timing.port]]
name      = "scan_*"
input_ns  = [0.000, 2.800]
output_ns = [0.000, 2.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift", "capture"]

# In func and mbist the scan ports carry no test data. They keep a core cycle
# like the spine ports.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.000, 0.350]
output_ns = [0.000, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
modes     = ["func", "mbist"]

# Every spine transfer takes one core cycle between a top register and a lane
# register. The top keeps 0.35 ns for its clock-to-output and the spine wire
# into the lane, and 0.70 ns from a lane pin through the column OR to its
# return register.
[[timing.port]]
name      = "*"
input_ns  = [0.000, 0.350]
output_ns = [0.000, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps datapath flops for scan flops after the floorplan, ties their enable to scan_en, stitches the chains and hangs each flop on its stagger group's clock multiplexer, which passes core_clk while test_mode is low"
