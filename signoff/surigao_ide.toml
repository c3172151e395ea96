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
model = ["tb/models/ide_bank_census_pkg.sv", "tb/models/fakeregfile_128x64.v"]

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
    ["M9",   14.54,    2.1], ["M9",   14.54,    8.1], ["M9",   14.54,   14.1],
    ["M9",   20.10,    2.1], ["M9",   20.10,    8.1], ["M9",   20.10,   14.1],
    ["M9",   25.66,    2.1], ["M9",   25.66,    8.1], ["M9",   25.66,   14.1],
    ["M9",   64.54,    2.1], ["M9",   64.54,    8.1], ["M9",   64.54,   14.1],
    ["M9",   70.10,    2.1], ["M9",   70.10,    8.1], ["M9",   70.10,   14.1],
    ["M9",   75.66,    2.1], ["M9",   75.66,    8.1], ["M9",   75.66,   14.1],
    ["M9",  114.54,    2.1], ["M9",  114.54,    8.1], ["M9",  114.54,   14.1],
    ["M9",  120.10,    2.1], ["M9",  120.10,    8.1], ["M9",  120.10,   14.1],
    ["M9",  125.66,    2.1], ["M9",  125.66,    8.1], ["M9",  125.66,   14.1],
    ["M9",  164.54,    2.1], ["M9",  164.54,    8.1], ["M9",  164.54,   14.1],
    ["M9",  170.10,    2.1], ["M9",  170.10,    8.1], ["M9",  170.10,   14.1],
    ["M9",  175.66,    2.1], ["M9",  175.66,    8.1], ["M9",  175.66,   14.1],
    ["M9",  214.54,    2.1], ["M9",  214.54,    8.1], ["M9",  214.54,   14.1],
    ["M9",  220.10,    2.1], ["M9",  220.10,    8.1], ["M9",  220.10,   14.1],
    ["M9",  225.66,    2.1], ["M9",  225.66,    8.1], ["M9",  225.66,   14.1],
    ["M9",  264.54,    2.1], ["M9",  264.54,    8.1], ["M9",  264.54,   14.1],
    ["M9",  270.10,    2.1], ["M9",  270.10,    8.1], ["M9",  270.10,   14.1],
    ["M9",  275.66,    2.1], ["M9",  275.66,    8.1], ["M9",  275.66,   14.1],
    ["M9",  314.54,    2.1], ["M9",  314.54,    8.1], ["M9",  314.54,   14.1],
    ["M9",  320.10,    2.1], ["M9",  320.10,    8.1], ["M9",  320.10,   14.1],
    ["M9",  325.66,    2.1], ["M9",  325.66,    8.1], ["M9",  325.66,   14.1],
    ["M9",  364.54,    2.1], ["M9",  364.54,    8.1], ["M9",  364.54,   14.1],
    ["M9",  370.10,    2.1], ["M9",  370.10,    8.1], ["M9",  370.10,   14.1],
    ["M9",  375.66,    2.1], ["M9",  375.66,    8.1], ["M9",  375.66,   14.1],
    ["M9",  414.54,    2.1], ["M9",  414.54,    8.1], ["M9",  414.54,   14.1],
    ["M9",  420.10,    2.1], ["M9",  420.10,    8.1], ["M9",  420.10,   14.1],
    ["M9",  425.66,    2.1], ["M9",  425.66,    8.1], ["M9",  425.66,   14.1],
    ["M9",  464.54,    2.1], ["M9",  464.54,    8.1], ["M9",  464.54,   14.1],
    ["M9",  470.10,    2.1], ["M9",  470.10,    8.1], ["M9",  470.10,   14.1],
    ["M9",  475.66,    2.1], ["M9",  475.66,    8.1], ["M9",  475.66,   14.1],
    ["M9",  514.54,    2.1], ["M9",  514.54,    8.1], ["M9",  514.54,   14.1],
    ["M9",  520.10,    2.1], ["M9",  520.10,    8.1], ["M9",  520.10,   14.1],
    ["M9",  525.66,    2.1], ["M9",  525.66,    8.1], ["M9",  525.66,   14.1],
    ["M9",  564.54,    2.1], ["M9",  564.54,    8.1], ["M9",  564.54,   14.1],
    ["M9",  570.10,    2.1], ["M9",  570.10,    8.1], ["M9",  570.10,   14.1],
    ["M9",  575.66,    2.1], ["M9",  575.66,    8.1], ["M9",  575.66,   14.1],
    ["M9",  614.54,    2.1], ["M9",  614.54,    8.1], ["M9",  614.54,   14.1],
    ["M9",  620.10,    2.1], ["M9",  620.10,    8.1], ["M9",  620.10,   14.1],
    ["M9",  625.66,    2.1], ["M9",  625.66,    8.1], ["M9",  625.66,   14.1],
    ["M9",  664.54,    2.1], ["M9",  664.54,    8.1], ["M9",  664.54,   14.1],
    ["M9",  670.10,    2.1], ["M9",  670.10,    8.1], ["M9",  670.10,   14.1],
    ["M9",  675.66,    2.1], ["M9",  675.66,    8.1], ["M9",  675.66,   14.1],
    ["M9",  714.54,    2.1], ["M9",  714.54,    8.1], ["M9",  714.54,   14.1],
    ["M9",  720.10,    2.1], ["M9",  720.10,    8.1], ["M9",  720.10,   14.1],
    ["M9",  725.66,    2.1], ["M9",  725.66,    8.1], ["M9",  725.66,   14.1],
    ["M9",  764.54,    2.1], ["M9",  764.54,    8.1], ["M9",  764.54,   14.1],
    ["M9",  770.10,    2.1], ["M9",  770.10,    8.1], ["M9",  770.10,   14.1],
    ["M9",  775.66,    2.1], ["M9",  775.66,    8.1], ["M9",  775.66,   14.1],
    ["M9",  814.54,    2.1], ["M9",  814.54,    8.1], ["M9",  814.54,   14.1],
    ["M9",  820.10,    2.1], ["M9",  820.10,    8.1], ["M9",  820.10,   14.1],
    ["M9",  825.66,    2.1], ["M9",  825.66,    8.1], ["M9",  825.66,   14.1],
    ["M9",   14.54,   52.1], ["M9",   14.54,   58.1], ["M9",   14.54,   64.1],
    ["M9",   20.10,   52.1], ["M9",   20.10,   58.1], ["M9",   20.10,   64.1],
    ["M9",   25.66,   52.1], ["M9",   25.66,   58.1], ["M9",   25.66,   64.1],
    ["M9",   64.54,   52.1], ["M9",   64.54,   58.1], ["M9",   64.54,   64.1],
    ["M9",   70.10,   52.1], ["M9",   70.10,   58.1], ["M9",   70.10,   64.1],
    ["M9",   75.66,   52.1], ["M9",   75.66,   58.1], ["M9",   75.66,   64.1],
    ["M9",  114.54,   52.1], ["M9",  114.54,   58.1], ["M9",  114.54,   64.1],
    ["M9",  120.10,   52.1], ["M9",  120.10,   58.1], ["M9",  120.10,   64.1],
    ["M9",  125.66,   52.1], ["M9",  125.66,   58.1], ["M9",  125.66,   64.1],
    ["M9",  164.54,   52.1], ["M9",  164.54,   58.1], ["M9",  164.54,   64.1],
    ["M9",  170.10,   52.1], ["M9",  170.10,   58.1], ["M9",  170.10,   64.1],
    ["M9",  175.66,   52.1], ["M9",  175.66,   58.1], ["M9",  175.66,   64.1],
    ["M9",  214.54,   52.1], ["M9",  214.54,   58.1], ["M9",  214.54,   64.1],
    ["M9",  220.10,   52.1], ["M9",  220.10,   58.1], ["M9",  220.10,   64.1],
    ["M9",  225.66,   52.1], ["M9",  225.66,   58.1], ["M9",  225.66,   64.1],
    ["M9",  264.54,   52.1], ["M9",  264.54,   58.1], ["M9",  264.54,   64.1],
    ["M9",  270.10,   52.1], ["M9",  270.10,   58.1], ["M9",  270.10,   64.1],
    ["M9",  275.66,   52.1], ["M9",  275.66,   58.1], ["M9",  275.66,   64.1],
    ["M9",  314.54,   52.1], ["M9",  314.54,   58.1], ["M9",  314.54,   64.1],
    ["M9",  320.10,   52.1], ["M9",  320.10,   58.1], ["M9",  320.10,   64.1],
    ["M9",  325.66,   52.1], ["M9",  325.66,   58.1], ["M9",  325.66,   64.1],
    ["M9",  364.54,   52.1], ["M9",  364.54,   58.1], ["M9",  364.54,   64.1],
    ["M9",  370.10,   52.1], ["M9",  370.10,   58.1], ["M9",  370.10,   64.1],
    ["M9",  375.66,   52.1], ["M9",  375.66,   58.1], ["M9",  375.66,   64.1],
    ["M9",  414.54,   52.1], ["M9",  414.54,   58.1], ["M9",  414.54,   64.1],
    ["M9",  420.10,   52.1], ["M9",  420.10,   58.1], ["M9",  420.10,   64.1],
    ["M9",  425.66,   52.1], ["M9",  425.66,   58.1], ["M9",  425.66,   64.1],
    ["M9",  464.54,   52.1], ["M9",  464.54,   58.1], ["M9",  464.54,   64.1],
    ["M9",  470.10,   52.1], ["M9",  470.10,   58.1], ["M9",  470.10,   64.1],
    ["M9",  475.66,   52.1], ["M9",  475.66,   58.1], ["M9",  475.66,   64.1],
    ["M9",  514.54,   52.1], ["M9",  514.54,   58.1], ["M9",  514.54,   64.1],
    ["M9",  520.10,   52.1], ["M9",  520.10,   58.1], ["M9",  520.10,   64.1],
    ["M9",  525.66,   52.1], ["M9",  525.66,   58.1], ["M9",  525.66,   64.1],
    ["M9",  564.54,   52.1], ["M9",  564.54,   58.1], ["M9",  564.54,   64.1],
    ["M9",  570.10,   52.1], ["M9",  570.10,   58.1], ["M9",  570.10,   64.1],
    ["M9",  575.66,   52.1], ["M9",  575.66,   58.1], ["M9",  575.66,   64.1],
    ["M9",  614.54,   52.1], ["M9",  614.54,   58.1], ["M9",  614.54,   64.1],
    ["M9",  620.10,   52.1], ["M9",  620.10,   58.1], ["M9",  620.10,   64.1],
    ["M9",  625.66,   52.1], ["M9",  625.66,   58.1], ["M9",  625.66,   64.1],
    ["M9",  664.54,   52.1], ["M9",  664.54,   58.1], ["M9",  664.54,   64.1],
    ["M9",  670.10,   52.1], ["M9",  670.10,   58.1], ["M9",  670.10,   64.1],
    ["M9",  675.66,   52.1], ["M9",  675.66,   58.1], ["M9",  675.66,   64.1],
    ["M9",  714.54,   52.1], ["M9",  714.54,   58.1], ["M9",  714.54,   64.1],
    ["M9",  720.10,   52.1], ["M9",  720.10,   58.1], ["M9",  720.10,   64.1],
    ["M9",  725.66,   52.1], ["M9",  725.66,   58.1], ["M9",  725.66,   64.1],
    ["M9",  764.54,   52.1], ["M9",  764.54,   58.1], ["M9",  764.54,   64.1],
    ["M9",  770.10,   52.1], ["M9",  770.10,   58.1], ["M9",  770.10,   64.1],
    ["M9",  775.66,   52.1], ["M9",  775.66,   58.1], ["M9",  775.66,   64.1],
    ["M9",  814.54,   52.1], ["M9",  814.54,   58.1], ["M9",  814.54,   64.1],
    ["M9",  820.10,   52.1], ["M9",  820.10,   58.1], ["M9",  820.10,   64.1],
    ["M9",  825.66,   52.1], ["M9",  825.66,   58.1], ["M9",  825.66,   64.1],
    ["M9",   14.54,  102.1], ["M9",   14.54,  108.1], ["M9",   14.54,  114.1],
    ["M9",   20.10,  102.1], ["M9",   20.10,  108.1], ["M9",   20.10,  114.1],
    ["M9",   25.66,  102.1], ["M9",   25.66,  108.1], ["M9",   25.66,  114.1],
    ["M9",   64.54,  102.1], ["M9",   64.54,  108.1], ["M9",   64.54,  114.1],
    ["M9",   70.10,  102.1], ["M9",   70.10,  108.1], ["M9",   70.10,  114.1],
    ["M9",   75.66,  102.1], ["M9",   75.66,  108.1], ["M9",   75.66,  114.1],
    ["M9",  114.54,  102.1], ["M9",  114.54,  108.1], ["M9",  114.54,  114.1],
    ["M9",  120.10,  102.1], ["M9",  120.10,  108.1], ["M9",  120.10,  114.1],
    ["M9",  125.66,  102.1], ["M9",  125.66,  108.1], ["M9",  125.66,  114.1],
    ["M9",  164.54,  102.1], ["M9",  164.54,  108.1], ["M9",  164.54,  114.1],
    ["M9",  170.10,  102.1], ["M9",  170.10,  108.1], ["M9",  170.10,  114.1],
    ["M9",  175.66,  102.1], ["M9",  175.66,  108.1], ["M9",  175.66,  114.1],
    ["M9",  214.54,  102.1], ["M9",  214.54,  108.1], ["M9",  214.54,  114.1],
    ["M9",  220.10,  102.1], ["M9",  220.10,  108.1], ["M9",  220.10,  114.1],
    ["M9",  225.66,  102.1], ["M9",  225.66,  108.1], ["M9",  225.66,  114.1],
    ["M9",  264.54,  102.1], ["M9",  264.54,  108.1], ["M9",  264.54,  114.1],
    ["M9",  270.10,  102.1], ["M9",  270.10,  108.1], ["M9",  270.10,  114.1],
    ["M9",  275.66,  102.1], ["M9",  275.66,  108.1], ["M9",  275.66,  114.1],
    ["M9",  314.54,  102.1], ["M9",  314.54,  108.1], ["M9",  314.54,  114.1],
    ["M9",  320.10,  102.1], ["M9",  320.10,  108.1], ["M9",  320.10,  114.1],
    ["M9",  325.66,  102.1], ["M9",  325.66,  108.1], ["M9",  325.66,  114.1],
    ["M9",  364.54,  102.1], ["M9",  364.54,  108.1], ["M9",  364.54,  114.1],
    ["M9",  370.10,  102.1], ["M9",  370.10,  108.1], ["M9",  370.10,  114.1],
    ["M9",  375.66,  102.1], ["M9",  375.66,  108.1], ["M9",  375.66,  114.1],
    ["M9",  414.54,  102.1], ["M9",  414.54,  108.1], ["M9",  414.54,  114.1],
    ["M9",  420.10,  102.1], ["M9",  420.10,  108.1], ["M9",  420.10,  114.1],
    ["M9",  425.66,  102.1], ["M9",  425.66,  108.1], ["M9",  425.66,  114.1],
    ["M9",  464.54,  102.1], ["M9",  464.54,  108.1], ["M9",  464.54,  114.1],
    ["M9",  470.10,  102.1], ["M9",  470.10,  108.1], ["M9",  470.10,  114.1],
    ["M9",  475.66,  102.1], ["M9",  475.66,  108.1], ["M9",  475.66,  114.1],
    ["M9",  514.54,  102.1], ["M9",  514.54,  108.1], ["M9",  514.54,  114.1],
    ["M9",  520.10,  102.1], ["M9",  520.10,  108.1], ["M9",  520.10,  114.1],
    ["M9",  525.66,  102.1], ["M9",  525.66,  108.1], ["M9",  525.66,  114.1],
    ["M9",  564.54,  102.1], ["M9",  564.54,  108.1], ["M9",  564.54,  114.1],
    ["M9",  570.10,  102.1], ["M9",  570.10,  108.1], ["M9",  570.10,  114.1],
    ["M9",  575.66,  102.1], ["M9",  575.66,  108.1], ["M9",  575.66,  114.1],
    ["M9",  614.54,  102.1], ["M9",  614.54,  108.1], ["M9",  614.54,  114.1],
    ["M9",  620.10,  102.1], ["M9",  620.10,  108.1], ["M9",  620.10,  114.1],
    ["M9",  625.66,  102.1], ["M9",  625.66,  108.1], ["M9",  625.66,  114.1],
    ["M9",  664.54,  102.1], ["M9",  664.54,  108.1], ["M9",  664.54,  114.1],
    ["M9",  670.10,  102.1], ["M9",  670.10,  108.1], ["M9",  670.10,  114.1],
    ["M9",  675.66,  102.1], ["M9",  675.66,  108.1], ["M9",  675.66,  114.1],
    ["M9",  714.54,  102.1], ["M9",  714.54,  108.1], ["M9",  714.54,  114.1],
    ["M9",  720.10,  102.1], ["M9",  720.10,  108.1], ["M9",  720.10,  114.1],
    ["M9",  725.66,  102.1], ["M9",  725.66,  108.1], ["M9",  725.66,  114.1],
    ["M9",  764.54,  102.1], ["M9",  764.54,  108.1], ["M9",  764.54,  114.1],
    ["M9",  770.10,  102.1], ["M9",  770.10,  108.1], ["M9",  770.10,  114.1],
    ["M9",  775.66,  102.1], ["M9",  775.66,  108.1], ["M9",  775.66,  114.1],
    ["M9",  814.54,  102.1], ["M9",  814.54,  108.1], ["M9",  814.54,  114.1],
    ["M9",  820.10,  102.1], ["M9",  820.10,  108.1], ["M9",  820.10,  114.1],
    ["M9",  825.66,  102.1], ["M9",  825.66,  108.1], ["M9",  825.66,  114.1],
    ["M9",   14.54,  152.1], ["M9",   14.54,  158.1], ["M9",   14.54,  164.1],
    ["M9",   20.10,  152.1], ["M9",   20.10,  158.1], ["M9",   20.10,  164.1],
    ["M9",   25.66,  152.1], ["M9",   25.66,  158.1], ["M9",   25.66,  164.1],
    ["M9",   64.54,  152.1], ["M9",   64.54,  158.1], ["M9",   64.54,  164.1],
    ["M9",   70.10,  152.1], ["M9",   70.10,  158.1], ["M9",   70.10,  164.1],
    ["M9",   75.66,  152.1], ["M9",   75.66,  158.1], ["M9",   75.66,  164.1],
    ["M9",  114.54,  152.1], ["M9",  114.54,  158.1], ["M9",  114.54,  164.1],
    ["M9",  120.10,  152.1], ["M9",  120.10,  158.1], ["M9",  120.10,  164.1],
    ["M9",  125.66,  152.1], ["M9",  125.66,  158.1], ["M9",  125.66,  164.1],
    ["M9",  164.54,  152.1], ["M9",  164.54,  158.1], ["M9",  164.54,  164.1],
    ["M9",  170.10,  152.1], ["M9",  170.10,  158.1], ["M9",  170.10,  164.1],
    ["M9",  175.66,  152.1], ["M9",  175.66,  158.1], ["M9",  175.66,  164.1],
    ["M9",  214.54,  152.1], ["M9",  214.54,  158.1], ["M9",  214.54,  164.1],
    ["M9",  220.10,  152.1], ["M9",  220.10,  158.1], ["M9",  220.10,  164.1],
    ["M9",  225.66,  152.1], ["M9",  225.66,  158.1], ["M9",  225.66,  164.1],
    ["M9",  264.54,  152.1], ["M9",  264.54,  158.1], ["M9",  264.54,  164.1],
    ["M9",  270.10,  152.1], ["M9",  270.10,  158.1], ["M9",  270.10,  164.1],
    ["M9",  275.66,  152.1], ["M9",  275.66,  158.1], ["M9",  275.66,  164.1],
    ["M9",  314.54,  152.1], ["M9",  314.54,  158.1], ["M9",  314.54,  164.1],
    ["M9",  320.10,  152.1], ["M9",  320.10,  158.1], ["M9",  320.10,  164.1],
    ["M9",  325.66,  152.1], ["M9",  325.66,  158.1], ["M9",  325.66,  164.1],
    ["M9",  364.54,  152.1], ["M9",  364.54,  158.1], ["M9",  364.54,  164.1],
    ["M9",  370.10,  152.1], ["M9",  370.10,  158.1], ["M9",  370.10,  164.1],
    ["M9",  375.66,  152.1], ["M9",  375.66,  158.1], ["M9",  375.66,  164.1],
    ["M9",  414.54,  152.1], ["M9",  414.54,  158.1], ["M9",  414.54,  164.1],
    ["M9",  420.10,  152.1], ["M9",  420.10,  158.1], ["M9",  420.10,  164.1],
    ["M9",  425.66,  152.1], ["M9",  425.66,  158.1], ["M9",  425.66,  164.1],
    ["M9",  464.54,  152.1], ["M9",  464.54,  158.1], ["M9",  464.54,  164.1],
    ["M9",  470.10,  152.1], ["M9",  470.10,  158.1], ["M9",  470.10,  164.1],
    ["M9",  475.66,  152.1], ["M9",  475.66,  158.1], ["M9",  475.66,  164.1],
    ["M9",  514.54,  152.1], ["M9",  514.54,  158.1], ["M9",  514.54,  164.1],
    ["M9",  520.10,  152.1], ["M9",  520.10,  158.1], ["M9",  520.10,  164.1],
    ["M9",  525.66,  152.1], ["M9",  525.66,  158.1], ["M9",  525.66,  164.1],
    ["M9",  564.54,  152.1], ["M9",  564.54,  158.1], ["M9",  564.54,  164.1],
    ["M9",  570.10,  152.1], ["M9",  570.10,  158.1], ["M9",  570.10,  164.1],
    ["M9",  575.66,  152.1], ["M9",  575.66,  158.1], ["M9",  575.66,  164.1],
    ["M9",  614.54,  152.1], ["M9",  614.54,  158.1], ["M9",  614.54,  164.1],
    ["M9",  620.10,  152.1], ["M9",  620.10,  158.1], ["M9",  620.10,  164.1],
    ["M9",  625.66,  152.1], ["M9",  625.66,  158.1], ["M9",  625.66,  164.1],
    ["M9",  664.54,  152.1], ["M9",  664.54,  158.1], ["M9",  664.54,  164.1],
    ["M9",  670.10,  152.1], ["M9",  670.10,  158.1], ["M9",  670.10,  164.1],
    ["M9",  675.66,  152.1], ["M9",  675.66,  158.1], ["M9",  675.66,  164.1],
    ["M9",  714.54,  152.1], ["M9",  714.54,  158.1], ["M9",  714.54,  164.1],
    ["M9",  720.10,  152.1], ["M9",  720.10,  158.1], ["M9",  720.10,  164.1],
    ["M9",  725.66,  152.1], ["M9",  725.66,  158.1], ["M9",  725.66,  164.1],
    ["M9",  764.54,  152.1], ["M9",  764.54,  158.1], ["M9",  764.54,  164.1],
    ["M9",  770.10,  152.1], ["M9",  770.10,  158.1], ["M9",  770.10,  164.1],
    ["M9",  775.66,  152.1], ["M9",  775.66,  158.1], ["M9",  775.66,  164.1],
    ["M9",  814.54,  152.1], ["M9",  814.54,  158.1], ["M9",  814.54,  164.1],
    ["M9",  820.10,  152.1], ["M9",  820.10,  158.1], ["M9",  820.10,  164.1],
    ["M9",  825.66,  152.1], ["M9",  825.66,  158.1], ["M9",  825.66,  164.1],
    ["M9",   14.54,  202.1], ["M9",   14.54,  208.1], ["M9",   14.54,  214.1],
    ["M9",   20.10,  202.1], ["M9",   20.10,  208.1], ["M9",   20.10,  214.1],
    ["M9",   25.66,  202.1], ["M9",   25.66,  208.1], ["M9",   25.66,  214.1],
    ["M9",   64.54,  202.1], ["M9",   64.54,  208.1], ["M9",   64.54,  214.1],
    ["M9",   70.10,  202.1], ["M9",   70.10,  208.1], ["M9",   70.10,  214.1],
    ["M9",   75.66,  202.1], ["M9",   75.66,  208.1], ["M9",   75.66,  214.1],
    ["M9",  114.54,  202.1], ["M9",  114.54,  208.1], ["M9",  114.54,  214.1],
    ["M9",  120.10,  202.1], ["M9",  120.10,  208.1], ["M9",  120.10,  214.1],
    ["M9",  125.66,  202.1], ["M9",  125.66,  208.1], ["M9",  125.66,  214.1],
    ["M9",  164.54,  202.1], ["M9",  164.54,  208.1], ["M9",  164.54,  214.1],
    ["M9",  170.10,  202.1], ["M9",  170.10,  208.1], ["M9",  170.10,  214.1],
    ["M9",  175.66,  202.1], ["M9",  175.66,  208.1], ["M9",  175.66,  214.1],
    ["M9",  214.54,  202.1], ["M9",  214.54,  208.1], ["M9",  214.54,  214.1],
    ["M9",  220.10,  202.1], ["M9",  220.10,  208.1], ["M9",  220.10,  214.1],
    ["M9",  225.66,  202.1], ["M9",  225.66,  208.1], ["M9",  225.66,  214.1],
    ["M9",  264.54,  202.1], ["M9",  264.54,  208.1], ["M9",  264.54,  214.1],
    ["M9",  270.10,  202.1], ["M9",  270.10,  208.1], ["M9",  270.10,  214.1],
    ["M9",  275.66,  202.1], ["M9",  275.66,  208.1], ["M9",  275.66,  214.1],
    ["M9",  314.54,  202.1], ["M9",  314.54,  208.1], ["M9",  314.54,  214.1],
    ["M9",  320.10,  202.1], ["M9",  320.10,  208.1], ["M9",  320.10,  214.1],
    ["M9",  325.66,  202.1], ["M9",  325.66,  208.1], ["M9",  325.66,  214.1],
    ["M9",  364.54,  202.1], ["M9",  364.54,  208.1], ["M9",  364.54,  214.1],
    ["M9",  370.10,  202.1], ["M9",  370.10,  208.1], ["M9",  370.10,  214.1],
    ["M9",  375.66,  202.1], ["M9",  375.66,  208.1], ["M9",  375.66,  214.1],
    ["M9",  414.54,  202.1], ["M9",  414.54,  208.1], ["M9",  414.54,  214.1],
    ["M9",  420.10,  202.1], ["M9",  420.10,  208.1], ["M9",  420.10,  214.1],
    ["M9",  425.66,  202.1], ["M9",  425.66,  208.1], ["M9",  425.66,  214.1],
    ["M9",  464.54,  202.1], ["M9",  464.54,  208.1], ["M9",  464.54,  214.1],
    ["M9",  470.10,  202.1], ["M9",  470.10,  208.1], ["M9",  470.10,  214.1],
    ["M9",  475.66,  202.1], ["M9",  475.66,  208.1], ["M9",  475.66,  214.1],
    ["M9",  514.54,  202.1], ["M9",  514.54,  208.1], ["M9",  514.54,  214.1],
    ["M9",  520.10,  202.1], ["M9",  520.10,  208.1], ["M9",  520.10,  214.1],
    ["M9",  525.66,  202.1], ["M9",  525.66,  208.1], ["M9",  525.66,  214.1],
    ["M9",  564.54,  202.1], ["M9",  564.54,  208.1], ["M9",  564.54,  214.1],
    ["M9",  570.10,  202.1], ["M9",  570.10,  208.1], ["M9",  570.10,  214.1],
    ["M9",  575.66,  202.1], ["M9",  575.66,  208.1], ["M9",  575.66,  214.1],
    ["M9",  614.54,  202.1], ["M9",  614.54,  208.1], ["M9",  614.54,  214.1],
    ["M9",  620.10,  202.1], ["M9",  620.10,  208.1], ["M9",  620.10,  214.1],
    ["M9",  625.66,  202.1], ["M9",  625.66,  208.1], ["M9",  625.66,  214.1],
    ["M9",  664.54,  202.1], ["M9",  664.54,  208.1], ["M9",  664.54,  214.1],
    ["M9",  670.10,  202.1], ["M9",  670.10,  208.1], ["M9",  670.10,  214.1],
    ["M9",  675.66,  202.1], ["M9",  675.66,  208.1], ["M9",  675.66,  214.1],
    ["M9",  714.54,  202.1], ["M9",  714.54,  208.1], ["M9",  714.54,  214.1],
    ["M9",  720.10,  202.1], ["M9",  720.10,  208.1], ["M9",  720.10,  214.1],
    ["M9",  725.66,  202.1], ["M9",  725.66,  208.1], ["M9",  725.66,  214.1],
    ["M9",  764.54,  202.1], ["M9",  764.54,  208.1], ["M9",  764.54,  214.1],
    ["M9",  770.10,  202.1], ["M9",  770.10,  208.1], ["M9",  770.10,  214.1],
    ["M9",  775.66,  202.1], ["M9",  775.66,  208.1], ["M9",  775.66,  214.1],
    ["M9",  814.54,  202.1], ["M9",  814.54,  208.1], ["M9",  814.54,  214.1],
    ["M9",  820.10,  202.1], ["M9",  820.10,  208.1], ["M9",  820.10,  214.1],
    ["M9",  825.66,  202.1], ["M9",  825.66,  208.1], ["M9",  825.66,  214.1]
]
sources.VSS = [
    ["M9",   39.54,   27.1], ["M9",   39.54,   33.1], ["M9",   39.54,   39.1],
    ["M9",   45.10,   27.1], ["M9",   45.10,   33.1], ["M9",   45.10,   39.1],
    ["M9",   50.66,   27.1], ["M9",   50.66,   33.1], ["M9",   50.66,   39.1],
    ["M9",   89.54,   27.1], ["M9",   89.54,   33.1], ["M9",   89.54,   39.1],
    ["M9",   95.10,   27.1], ["M9",   95.10,   33.1], ["M9",   95.10,   39.1],
    ["M9",  100.66,   27.1], ["M9",  100.66,   33.1], ["M9",  100.66,   39.1],
    ["M9",  139.54,   27.1], ["M9",  139.54,   33.1], ["M9",  139.54,   39.1],
    ["M9",  145.10,   27.1], ["M9",  145.10,   33.1], ["M9",  145.10,   39.1],
    ["M9",  150.66,   27.1], ["M9",  150.66,   33.1], ["M9",  150.66,   39.1],
    ["M9",  189.54,   27.1], ["M9",  189.54,   33.1], ["M9",  189.54,   39.1],
    ["M9",  195.10,   27.1], ["M9",  195.10,   33.1], ["M9",  195.10,   39.1],
    ["M9",  200.66,   27.1], ["M9",  200.66,   33.1], ["M9",  200.66,   39.1],
    ["M9",  239.54,   27.1], ["M9",  239.54,   33.1], ["M9",  239.54,   39.1],
    ["M9",  245.10,   27.1], ["M9",  245.10,   33.1], ["M9",  245.10,   39.1],
    ["M9",  250.66,   27.1], ["M9",  250.66,   33.1], ["M9",  250.66,   39.1],
    ["M9",  289.54,   27.1], ["M9",  289.54,   33.1], ["M9",  289.54,   39.1],
    ["M9",  295.10,   27.1], ["M9",  295.10,   33.1], ["M9",  295.10,   39.1],
    ["M9",  300.66,   27.1], ["M9",  300.66,   33.1], ["M9",  300.66,   39.1],
    ["M9",  339.54,   27.1], ["M9",  339.54,   33.1], ["M9",  339.54,   39.1],
    ["M9",  345.10,   27.1], ["M9",  345.10,   33.1], ["M9",  345.10,   39.1],
    ["M9",  350.66,   27.1], ["M9",  350.66,   33.1], ["M9",  350.66,   39.1],
    ["M9",  389.54,   27.1], ["M9",  389.54,   33.1], ["M9",  389.54,   39.1],
    ["M9",  395.10,   27.1], ["M9",  395.10,   33.1], ["M9",  395.10,   39.1],
    ["M9",  400.66,   27.1], ["M9",  400.66,   33.1], ["M9",  400.66,   39.1],
    ["M9",  439.54,   27.1], ["M9",  439.54,   33.1], ["M9",  439.54,   39.1],
    ["M9",  445.10,   27.1], ["M9",  445.10,   33.1], ["M9",  445.10,   39.1],
    ["M9",  450.66,   27.1], ["M9",  450.66,   33.1], ["M9",  450.66,   39.1],
    ["M9",  489.54,   27.1], ["M9",  489.54,   33.1], ["M9",  489.54,   39.1],
    ["M9",  495.10,   27.1], ["M9",  495.10,   33.1], ["M9",  495.10,   39.1],
    ["M9",  500.66,   27.1], ["M9",  500.66,   33.1], ["M9",  500.66,   39.1],
    ["M9",  539.54,   27.1], ["M9",  539.54,   33.1], ["M9",  539.54,   39.1],
    ["M9",  545.10,   27.1], ["M9",  545.10,   33.1], ["M9",  545.10,   39.1],
    ["M9",  550.66,   27.1], ["M9",  550.66,   33.1], ["M9",  550.66,   39.1],
    ["M9",  589.54,   27.1], ["M9",  589.54,   33.1], ["M9",  589.54,   39.1],
    ["M9",  595.10,   27.1], ["M9",  595.10,   33.1], ["M9",  595.10,   39.1],
    ["M9",  600.66,   27.1], ["M9",  600.66,   33.1], ["M9",  600.66,   39.1],
    ["M9",  639.54,   27.1], ["M9",  639.54,   33.1], ["M9",  639.54,   39.1],
    ["M9",  645.10,   27.1], ["M9",  645.10,   33.1], ["M9",  645.10,   39.1],
    ["M9",  650.66,   27.1], ["M9",  650.66,   33.1], ["M9",  650.66,   39.1],
    ["M9",  689.54,   27.1], ["M9",  689.54,   33.1], ["M9",  689.54,   39.1],
    ["M9",  695.10,   27.1], ["M9",  695.10,   33.1], ["M9",  695.10,   39.1],
    ["M9",  700.66,   27.1], ["M9",  700.66,   33.1], ["M9",  700.66,   39.1],
    ["M9",  739.54,   27.1], ["M9",  739.54,   33.1], ["M9",  739.54,   39.1],
    ["M9",  745.10,   27.1], ["M9",  745.10,   33.1], ["M9",  745.10,   39.1],
    ["M9",  750.66,   27.1], ["M9",  750.66,   33.1], ["M9",  750.66,   39.1],
    ["M9",  789.54,   27.1], ["M9",  789.54,   33.1], ["M9",  789.54,   39.1],
    ["M9",  795.10,   27.1], ["M9",  795.10,   33.1], ["M9",  795.10,   39.1],
    ["M9",  800.66,   27.1], ["M9",  800.66,   33.1], ["M9",  800.66,   39.1],
    ["M9",  839.54,   27.1], ["M9",  839.54,   33.1], ["M9",  839.54,   39.1],
    ["M9",  845.10,   27.1], ["M9",  845.10,   33.1], ["M9",  845.10,   39.1],
    ["M9",  850.66,   27.1], ["M9",  850.66,   33.1], ["M9",  850.66,   39.1],
    ["M9",   39.54,   77.1], ["M9",   39.54,   83.1], ["M9",   39.54,   89.1],
    ["M9",   45.10,   77.1], ["M9",   45.10,   83.1], ["M9",   45.10,   89.1],
    ["M9",   50.66,   77.1], ["M9",   50.66,   83.1], ["M9",   50.66,   89.1],
    ["M9",   89.54,   77.1], ["M9",   89.54,   83.1], ["M9",   89.54,   89.1],
    ["M9",   95.10,   77.1], ["M9",   95.10,   83.1], ["M9",   95.10,   89.1],
    ["M9",  100.66,   77.1], ["M9",  100.66,   83.1], ["M9",  100.66,   89.1],
    ["M9",  139.54,   77.1], ["M9",  139.54,   83.1], ["M9",  139.54,   89.1],
    ["M9",  145.10,   77.1], ["M9",  145.10,   83.1], ["M9",  145.10,   89.1],
    ["M9",  150.66,   77.1], ["M9",  150.66,   83.1], ["M9",  150.66,   89.1],
    ["M9",  189.54,   77.1], ["M9",  189.54,   83.1], ["M9",  189.54,   89.1],
    ["M9",  195.10,   77.1], ["M9",  195.10,   83.1], ["M9",  195.10,   89.1],
    ["M9",  200.66,   77.1], ["M9",  200.66,   83.1], ["M9",  200.66,   89.1],
    ["M9",  239.54,   77.1], ["M9",  239.54,   83.1], ["M9",  239.54,   89.1],
    ["M9",  245.10,   77.1], ["M9",  245.10,   83.1], ["M9",  245.10,   89.1],
    ["M9",  250.66,   77.1], ["M9",  250.66,   83.1], ["M9",  250.66,   89.1],
    ["M9",  289.54,   77.1], ["M9",  289.54,   83.1], ["M9",  289.54,   89.1],
    ["M9",  295.10,   77.1], ["M9",  295.10,   83.1], ["M9",  295.10,   89.1],
    ["M9",  300.66,   77.1], ["M9",  300.66,   83.1], ["M9",  300.66,   89.1],
    ["M9",  339.54,   77.1], ["M9",  339.54,   83.1], ["M9",  339.54,   89.1],
    ["M9",  345.10,   77.1], ["M9",  345.10,   83.1], ["M9",  345.10,   89.1],
    ["M9",  350.66,   77.1], ["M9",  350.66,   83.1], ["M9",  350.66,   89.1],
    ["M9",  389.54,   77.1], ["M9",  389.54,   83.1], ["M9",  389.54,   89.1],
    ["M9",  395.10,   77.1], ["M9",  395.10,   83.1], ["M9",  395.10,   89.1],
    ["M9",  400.66,   77.1], ["M9",  400.66,   83.1], ["M9",  400.66,   89.1],
    ["M9",  439.54,   77.1], ["M9",  439.54,   83.1], ["M9",  439.54,   89.1],
    ["M9",  445.10,   77.1], ["M9",  445.10,   83.1], ["M9",  445.10,   89.1],
    ["M9",  450.66,   77.1], ["M9",  450.66,   83.1], ["M9",  450.66,   89.1],
    ["M9",  489.54,   77.1], ["M9",  489.54,   83.1], ["M9",  489.54,   89.1],
    ["M9",  495.10,   77.1], ["M9",  495.10,   83.1], ["M9",  495.10,   89.1],
    ["M9",  500.66,   77.1], ["M9",  500.66,   83.1], ["M9",  500.66,   89.1],
    ["M9",  539.54,   77.1], ["M9",  539.54,   83.1], ["M9",  539.54,   89.1],
    ["M9",  545.10,   77.1], ["M9",  545.10,   83.1], ["M9",  545.10,   89.1],
    ["M9",  550.66,   77.1], ["M9",  550.66,   83.1], ["M9",  550.66,   89.1],
    ["M9",  589.54,   77.1], ["M9",  589.54,   83.1], ["M9",  589.54,   89.1],
    ["M9",  595.10,   77.1], ["M9",  595.10,   83.1], ["M9",  595.10,   89.1],
    ["M9",  600.66,   77.1], ["M9",  600.66,   83.1], ["M9",  600.66,   89.1],
    ["M9",  639.54,   77.1], ["M9",  639.54,   83.1], ["M9",  639.54,   89.1],
    ["M9",  645.10,   77.1], ["M9",  645.10,   83.1], ["M9",  645.10,   89.1],
    ["M9",  650.66,   77.1], ["M9",  650.66,   83.1], ["M9",  650.66,   89.1],
    ["M9",  689.54,   77.1], ["M9",  689.54,   83.1], ["M9",  689.54,   89.1],
    ["M9",  695.10,   77.1], ["M9",  695.10,   83.1], ["M9",  695.10,   89.1],
    ["M9",  700.66,   77.1], ["M9",  700.66,   83.1], ["M9",  700.66,   89.1],
    ["M9",  739.54,   77.1], ["M9",  739.54,   83.1], ["M9",  739.54,   89.1],
    ["M9",  745.10,   77.1], ["M9",  745.10,   83.1], ["M9",  745.10,   89.1],
    ["M9",  750.66,   77.1], ["M9",  750.66,   83.1], ["M9",  750.66,   89.1],
    ["M9",  789.54,   77.1], ["M9",  789.54,   83.1], ["M9",  789.54,   89.1],
    ["M9",  795.10,   77.1], ["M9",  795.10,   83.1], ["M9",  795.10,   89.1],
    ["M9",  800.66,   77.1], ["M9",  800.66,   83.1], ["M9",  800.66,   89.1],
    ["M9",  839.54,   77.1], ["M9",  839.54,   83.1], ["M9",  839.54,   89.1],
    ["M9",  845.10,   77.1], ["M9",  845.10,   83.1], ["M9",  845.10,   89.1],
    ["M9",  850.66,   77.1], ["M9",  850.66,   83.1], ["M9",  850.66,   89.1],
    ["M9",   39.54,  127.1], ["M9",   39.54,  133.1], ["M9",   39.54,  139.1],
    ["M9",   45.10,  127.1], ["M9",   45.10,  133.1], ["M9",   45.10,  139.1],
    ["M9",   50.66,  127.1], ["M9",   50.66,  133.1], ["M9",   50.66,  139.1],
    ["M9",   89.54,  127.1], ["M9",   89.54,  133.1], ["M9",   89.54,  139.1],
    ["M9",   95.10,  127.1], ["M9",   95.10,  133.1], ["M9",   95.10,  139.1],
    ["M9",  100.66,  127.1], ["M9",  100.66,  133.1], ["M9",  100.66,  139.1],
    ["M9",  139.54,  127.1], ["M9",  139.54,  133.1], ["M9",  139.54,  139.1],
    ["M9",  145.10,  127.1], ["M9",  145.10,  133.1], ["M9",  145.10,  139.1],
    ["M9",  150.66,  127.1], ["M9",  150.66,  133.1], ["M9",  150.66,  139.1],
    ["M9",  189.54,  127.1], ["M9",  189.54,  133.1], ["M9",  189.54,  139.1],
    ["M9",  195.10,  127.1], ["M9",  195.10,  133.1], ["M9",  195.10,  139.1],
    ["M9",  200.66,  127.1], ["M9",  200.66,  133.1], ["M9",  200.66,  139.1],
    ["M9",  239.54,  127.1], ["M9",  239.54,  133.1], ["M9",  239.54,  139.1],
    ["M9",  245.10,  127.1], ["M9",  245.10,  133.1], ["M9",  245.10,  139.1],
    ["M9",  250.66,  127.1], ["M9",  250.66,  133.1], ["M9",  250.66,  139.1],
    ["M9",  289.54,  127.1], ["M9",  289.54,  133.1], ["M9",  289.54,  139.1],
    ["M9",  295.10,  127.1], ["M9",  295.10,  133.1], ["M9",  295.10,  139.1],
    ["M9",  300.66,  127.1], ["M9",  300.66,  133.1], ["M9",  300.66,  139.1],
    ["M9",  339.54,  127.1], ["M9",  339.54,  133.1], ["M9",  339.54,  139.1],
    ["M9",  345.10,  127.1], ["M9",  345.10,  133.1], ["M9",  345.10,  139.1],
    ["M9",  350.66,  127.1], ["M9",  350.66,  133.1], ["M9",  350.66,  139.1],
    ["M9",  389.54,  127.1], ["M9",  389.54,  133.1], ["M9",  389.54,  139.1],
    ["M9",  395.10,  127.1], ["M9",  395.10,  133.1], ["M9",  395.10,  139.1],
    ["M9",  400.66,  127.1], ["M9",  400.66,  133.1], ["M9",  400.66,  139.1],
    ["M9",  439.54,  127.1], ["M9",  439.54,  133.1], ["M9",  439.54,  139.1],
    ["M9",  445.10,  127.1], ["M9",  445.10,  133.1], ["M9",  445.10,  139.1],
    ["M9",  450.66,  127.1], ["M9",  450.66,  133.1], ["M9",  450.66,  139.1],
    ["M9",  489.54,  127.1], ["M9",  489.54,  133.1], ["M9",  489.54,  139.1],
    ["M9",  495.10,  127.1], ["M9",  495.10,  133.1], ["M9",  495.10,  139.1],
    ["M9",  500.66,  127.1], ["M9",  500.66,  133.1], ["M9",  500.66,  139.1],
    ["M9",  539.54,  127.1], ["M9",  539.54,  133.1], ["M9",  539.54,  139.1],
    ["M9",  545.10,  127.1], ["M9",  545.10,  133.1], ["M9",  545.10,  139.1],
    ["M9",  550.66,  127.1], ["M9",  550.66,  133.1], ["M9",  550.66,  139.1],
    ["M9",  589.54,  127.1], ["M9",  589.54,  133.1], ["M9",  589.54,  139.1],
    ["M9",  595.10,  127.1], ["M9",  595.10,  133.1], ["M9",  595.10,  139.1],
    ["M9",  600.66,  127.1], ["M9",  600.66,  133.1], ["M9",  600.66,  139.1],
    ["M9",  639.54,  127.1], ["M9",  639.54,  133.1], ["M9",  639.54,  139.1],
    ["M9",  645.10,  127.1], ["M9",  645.10,  133.1], ["M9",  645.10,  139.1],
    ["M9",  650.66,  127.1], ["M9",  650.66,  133.1], ["M9",  650.66,  139.1],
    ["M9",  689.54,  127.1], ["M9",  689.54,  133.1], ["M9",  689.54,  139.1],
    ["M9",  695.10,  127.1], ["M9",  695.10,  133.1], ["M9",  695.10,  139.1],
    ["M9",  700.66,  127.1], ["M9",  700.66,  133.1], ["M9",  700.66,  139.1],
    ["M9",  739.54,  127.1], ["M9",  739.54,  133.1], ["M9",  739.54,  139.1],
    ["M9",  745.10,  127.1], ["M9",  745.10,  133.1], ["M9",  745.10,  139.1],
    ["M9",  750.66,  127.1], ["M9",  750.66,  133.1], ["M9",  750.66,  139.1],
    ["M9",  789.54,  127.1], ["M9",  789.54,  133.1], ["M9",  789.54,  139.1],
    ["M9",  795.10,  127.1], ["M9",  795.10,  133.1], ["M9",  795.10,  139.1],
    ["M9",  800.66,  127.1], ["M9",  800.66,  133.1], ["M9",  800.66,  139.1],
    ["M9",  839.54,  127.1], ["M9",  839.54,  133.1], ["M9",  839.54,  139.1],
    ["M9",  845.10,  127.1], ["M9",  845.10,  133.1], ["M9",  845.10,  139.1],
    ["M9",  850.66,  127.1], ["M9",  850.66,  133.1], ["M9",  850.66,  139.1],
    ["M9",   39.54,  177.1], ["M9",   39.54,  183.1], ["M9",   39.54,  189.1],
    ["M9",   45.10,  177.1], ["M9",   45.10,  183.1], ["M9",   45.10,  189.1],
    ["M9",   50.66,  177.1], ["M9",   50.66,  183.1], ["M9",   50.66,  189.1],
    ["M9",   89.54,  177.1], ["M9",   89.54,  183.1], ["M9",   89.54,  189.1],
    ["M9",   95.10,  177.1], ["M9",   95.10,  183.1], ["M9",   95.10,  189.1],
    ["M9",  100.66,  177.1], ["M9",  100.66,  183.1], ["M9",  100.66,  189.1],
    ["M9",  139.54,  177.1], ["M9",  139.54,  183.1], ["M9",  139.54,  189.1],
    ["M9",  145.10,  177.1], ["M9",  145.10,  183.1], ["M9",  145.10,  189.1],
    ["M9",  150.66,  177.1], ["M9",  150.66,  183.1], ["M9",  150.66,  189.1],
    ["M9",  189.54,  177.1], ["M9",  189.54,  183.1], ["M9",  189.54,  189.1],
    ["M9",  195.10,  177.1], ["M9",  195.10,  183.1], ["M9",  195.10,  189.1],
    ["M9",  200.66,  177.1], ["M9",  200.66,  183.1], ["M9",  200.66,  189.1],
    ["M9",  239.54,  177.1], ["M9",  239.54,  183.1], ["M9",  239.54,  189.1],
    ["M9",  245.10,  177.1], ["M9",  245.10,  183.1], ["M9",  245.10,  189.1],
    ["M9",  250.66,  177.1], ["M9",  250.66,  183.1], ["M9",  250.66,  189.1],
    ["M9",  289.54,  177.1], ["M9",  289.54,  183.1], ["M9",  289.54,  189.1],
    ["M9",  295.10,  177.1], ["M9",  295.10,  183.1], ["M9",  295.10,  189.1],
    ["M9",  300.66,  177.1], ["M9",  300.66,  183.1], ["M9",  300.66,  189.1],
    ["M9",  339.54,  177.1], ["M9",  339.54,  183.1], ["M9",  339.54,  189.1],
    ["M9",  345.10,  177.1], ["M9",  345.10,  183.1], ["M9",  345.10,  189.1],
    ["M9",  350.66,  177.1], ["M9",  350.66,  183.1], ["M9",  350.66,  189.1],
    ["M9",  389.54,  177.1], ["M9",  389.54,  183.1], ["M9",  389.54,  189.1],
    ["M9",  395.10,  177.1], ["M9",  395.10,  183.1], ["M9",  395.10,  189.1],
    ["M9",  400.66,  177.1], ["M9",  400.66,  183.1], ["M9",  400.66,  189.1],
    ["M9",  439.54,  177.1], ["M9",  439.54,  183.1], ["M9",  439.54,  189.1],
    ["M9",  445.10,  177.1], ["M9",  445.10,  183.1], ["M9",  445.10,  189.1],
    ["M9",  450.66,  177.1], ["M9",  450.66,  183.1], ["M9",  450.66,  189.1],
    ["M9",  489.54,  177.1], ["M9",  489.54,  183.1], ["M9",  489.54,  189.1],
    ["M9",  495.10,  177.1], ["M9",  495.10,  183.1], ["M9",  495.10,  189.1],
    ["M9",  500.66,  177.1], ["M9",  500.66,  183.1], ["M9",  500.66,  189.1],
    ["M9",  539.54,  177.1], ["M9",  539.54,  183.1], ["M9",  539.54,  189.1],
    ["M9",  545.10,  177.1], ["M9",  545.10,  183.1], ["M9",  545.10,  189.1],
    ["M9",  550.66,  177.1], ["M9",  550.66,  183.1], ["M9",  550.66,  189.1],
    ["M9",  589.54,  177.1], ["M9",  589.54,  183.1], ["M9",  589.54,  189.1],
    ["M9",  595.10,  177.1], ["M9",  595.10,  183.1], ["M9",  595.10,  189.1],
    ["M9",  600.66,  177.1], ["M9",  600.66,  183.1], ["M9",  600.66,  189.1],
    ["M9",  639.54,  177.1], ["M9",  639.54,  183.1], ["M9",  639.54,  189.1],
    ["M9",  645.10,  177.1], ["M9",  645.10,  183.1], ["M9",  645.10,  189.1],
    ["M9",  650.66,  177.1], ["M9",  650.66,  183.1], ["M9",  650.66,  189.1],
    ["M9",  689.54,  177.1], ["M9",  689.54,  183.1], ["M9",  689.54,  189.1],
    ["M9",  695.10,  177.1], ["M9",  695.10,  183.1], ["M9",  695.10,  189.1],
    ["M9",  700.66,  177.1], ["M9",  700.66,  183.1], ["M9",  700.66,  189.1],
    ["M9",  739.54,  177.1], ["M9",  739.54,  183.1], ["M9",  739.54,  189.1],
    ["M9",  745.10,  177.1], ["M9",  745.10,  183.1], ["M9",  745.10,  189.1],
    ["M9",  750.66,  177.1], ["M9",  750.66,  183.1], ["M9",  750.66,  189.1],
    ["M9",  789.54,  177.1], ["M9",  789.54,  183.1], ["M9",  789.54,  189.1],
    ["M9",  795.10,  177.1], ["M9",  795.10,  183.1], ["M9",  795.10,  189.1],
    ["M9",  800.66,  177.1], ["M9",  800.66,  183.1], ["M9",  800.66,  189.1],
    ["M9",  839.54,  177.1], ["M9",  839.54,  183.1], ["M9",  839.54,  189.1],
    ["M9",  845.10,  177.1], ["M9",  845.10,  183.1], ["M9",  845.10,  189.1],
    ["M9",  850.66,  177.1], ["M9",  850.66,  183.1], ["M9",  850.66,  189.1]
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
to     = ["u_registers.reg_rdata"]
reason = "read data stand still in the core half from before the done level rises until the next take, and the management half loads them on the synchronised done level"

# The port data reach the core half straight from the pins. The SDC frees
# them from mgmt_clk with a bound of their own, so the check cannot tie their
# enables to the request synchroniser, which starts on mgmt_clk.
[[crossing]]
scheme = "other"
from   = ["reg_addr", "reg_write", "reg_wdata", "key_addr", "key_wdata"]
reason = "the requester holds address and data from the request until the acknowledge, and the core half takes them at the take or a cycle after it, both of which follow the synchronised request level; bounded to 2.8 ns in the SDC"

# In func and mbist scan_en holds every SE pin low, so the scan_in ports
# select nothing in the lanes' scan flops. The SDC times them for hold only
# there.
[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["scan_in"]
to     = ["u_lane_*.scan_in"]
reason = "scan_in reaches only the SI inputs of the lanes' scan flops, which scan_en deselects in func and mbist; the chain trace checks that every SE pin is on the scan_en net without inversion"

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

# The lane's timing view joins its func and capture views, so every lane pin
# carries arcs on core_clk as well as on its test clock. In capture the
# lane's datapath behind these pins runs on the test clocks, as do the top's
# registers at the other end.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_lane_*.slot_out_text", "u_lane_*.slot_out_valid", "u_lane_*.hash_valid", "u_lane_*.hash_data",
          "u_lane_*.hash_count", "u_lane_*.hash_poison"]
reason = "lane datapath outputs, which the joined view also puts on core_clk and which capture clocks by the test clocks"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_flit_path.*"]
to     = ["u_lane_*.slot_in_*", "u_lane_*.step_*", "u_lane_*.hash_req", "u_lane_*.hash_kind", "u_lane_*.hash_addr"]
reason = "lane datapath inputs, which the joined view also puts on core_clk and which capture clocks by the test clocks"

# The key expander, the tag engine's power base and test control's resets and
# ready flag stay on core_clk in capture, while the datapath runs on the test
# clocks. test_mode holds the key zone and the key expander in their
# asynchronous clear and the lanes' bank_ready low, and both resets stay
# released through shift and capture, so nothing crosses. The SDC bounds each
# path between core_clk and the test clocks to one test period (5 ns) and
# each path from mgmt_clk to one core cycle, without a hold check.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_key_expander.*", "u_flit_path.u_tag_combiner.u_engine.base",
          "u_test_control.u_core_reset.sync_rst_n", "u_test_control.u_mgmt_reset_core.sync_rst_n",
          "u_test_control.engine_ready"]
reason = "key zone held clear and engine_ready held low by test_mode, both resets released and steady through shift and capture; bounded to one test period (5 ns) in the SDC, without a hold check"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_test_control.g_lane_reset*"]
to     = ["u_lane_*.core_rst_n"]
reason = "column copies of the synchronised core reset, which stays released and steady through shift and capture; bounded to one test period (5 ns) in the SDC"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_flit_path.*", "u_registers.*"]
to     = ["u_key_expander.*", "u_flit_path.u_tag_combiner.u_engine.base", "u_flit_path.u_tag_combiner.u_engine.u_base_gate.*"]
reason = "datapath into the key zone, which test_mode holds in its asynchronous clear; bounded to one test period (5 ns) from the test clocks and one core cycle from mgmt_clk in the SDC, without a hold check"
