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
    ["M9",   14.54,   10.9], ["M9",   14.54,   16.9], ["M9",   14.54,   22.9],
    ["M9",   20.10,   10.9], ["M9",   20.10,   16.9], ["M9",   20.10,   22.9],
    ["M9",   25.66,   10.9], ["M9",   25.66,   16.9], ["M9",   25.66,   22.9],
    ["M9",   64.54,   10.9], ["M9",   64.54,   16.9], ["M9",   64.54,   22.9],
    ["M9",   70.10,   10.9], ["M9",   70.10,   16.9], ["M9",   70.10,   22.9],
    ["M9",   75.66,   10.9], ["M9",   75.66,   16.9], ["M9",   75.66,   22.9],
    ["M9",  114.54,   10.9], ["M9",  114.54,   16.9], ["M9",  114.54,   22.9],
    ["M9",  120.10,   10.9], ["M9",  120.10,   16.9], ["M9",  120.10,   22.9],
    ["M9",  125.66,   10.9], ["M9",  125.66,   16.9], ["M9",  125.66,   22.9],
    ["M9",  164.54,   10.9], ["M9",  164.54,   16.9], ["M9",  164.54,   22.9],
    ["M9",  170.10,   10.9], ["M9",  170.10,   16.9], ["M9",  170.10,   22.9],
    ["M9",  175.66,   10.9], ["M9",  175.66,   16.9], ["M9",  175.66,   22.9],
    ["M9",  214.54,   10.9], ["M9",  214.54,   16.9], ["M9",  214.54,   22.9],
    ["M9",  220.10,   10.9], ["M9",  220.10,   16.9], ["M9",  220.10,   22.9],
    ["M9",  225.66,   10.9], ["M9",  225.66,   16.9], ["M9",  225.66,   22.9],
    ["M9",  264.54,   10.9], ["M9",  264.54,   16.9], ["M9",  264.54,   22.9],
    ["M9",  270.10,   10.9], ["M9",  270.10,   16.9], ["M9",  270.10,   22.9],
    ["M9",  275.66,   10.9], ["M9",  275.66,   16.9], ["M9",  275.66,   22.9],
    ["M9",  314.54,   10.9], ["M9",  314.54,   16.9], ["M9",  314.54,   22.9],
    ["M9",  320.10,   10.9], ["M9",  320.10,   16.9], ["M9",  320.10,   22.9],
    ["M9",  325.66,   10.9], ["M9",  325.66,   16.9], ["M9",  325.66,   22.9],
    ["M9",  364.54,   10.9], ["M9",  364.54,   16.9], ["M9",  364.54,   22.9],
    ["M9",  370.10,   10.9], ["M9",  370.10,   16.9], ["M9",  370.10,   22.9],
    ["M9",  375.66,   10.9], ["M9",  375.66,   16.9], ["M9",  375.66,   22.9],
    ["M9",  414.54,   10.9], ["M9",  414.54,   16.9], ["M9",  414.54,   22.9],
    ["M9",  420.10,   10.9], ["M9",  420.10,   16.9], ["M9",  420.10,   22.9],
    ["M9",  425.66,   10.9], ["M9",  425.66,   16.9], ["M9",  425.66,   22.9],
    ["M9",  464.54,   10.9], ["M9",  464.54,   16.9], ["M9",  464.54,   22.9],
    ["M9",  470.10,   10.9], ["M9",  470.10,   16.9], ["M9",  470.10,   22.9],
    ["M9",  475.66,   10.9], ["M9",  475.66,   16.9], ["M9",  475.66,   22.9],
    ["M9",  514.54,   10.9], ["M9",  514.54,   16.9], ["M9",  514.54,   22.9],
    ["M9",  520.10,   10.9], ["M9",  520.10,   16.9], ["M9",  520.10,   22.9],
    ["M9",  525.66,   10.9], ["M9",  525.66,   16.9], ["M9",  525.66,   22.9],
    ["M9",  564.54,   10.9], ["M9",  564.54,   16.9], ["M9",  564.54,   22.9],
    ["M9",  570.10,   10.9], ["M9",  570.10,   16.9], ["M9",  570.10,   22.9],
    ["M9",  575.66,   10.9], ["M9",  575.66,   16.9], ["M9",  575.66,   22.9],
    ["M9",  614.54,   10.9], ["M9",  614.54,   16.9], ["M9",  614.54,   22.9],
    ["M9",  620.10,   10.9], ["M9",  620.10,   16.9], ["M9",  620.10,   22.9],
    ["M9",  625.66,   10.9], ["M9",  625.66,   16.9], ["M9",  625.66,   22.9],
    ["M9",  664.54,   10.9], ["M9",  664.54,   16.9], ["M9",  664.54,   22.9],
    ["M9",  670.10,   10.9], ["M9",  670.10,   16.9], ["M9",  670.10,   22.9],
    ["M9",  675.66,   10.9], ["M9",  675.66,   16.9], ["M9",  675.66,   22.9],
    ["M9",  714.54,   10.9], ["M9",  714.54,   16.9], ["M9",  714.54,   22.9],
    ["M9",  720.10,   10.9], ["M9",  720.10,   16.9], ["M9",  720.10,   22.9],
    ["M9",  725.66,   10.9], ["M9",  725.66,   16.9], ["M9",  725.66,   22.9],
    ["M9",  764.54,   10.9], ["M9",  764.54,   16.9], ["M9",  764.54,   22.9],
    ["M9",  770.10,   10.9], ["M9",  770.10,   16.9], ["M9",  770.10,   22.9],
    ["M9",  775.66,   10.9], ["M9",  775.66,   16.9], ["M9",  775.66,   22.9],
    ["M9",  814.54,   10.9], ["M9",  814.54,   16.9], ["M9",  814.54,   22.9],
    ["M9",  820.10,   10.9], ["M9",  820.10,   16.9], ["M9",  820.10,   22.9],
    ["M9",  825.66,   10.9], ["M9",  825.66,   16.9], ["M9",  825.66,   22.9],
    ["M9",   14.54,   60.9], ["M9",   14.54,   66.9], ["M9",   14.54,   72.9],
    ["M9",   20.10,   60.9], ["M9",   20.10,   66.9], ["M9",   20.10,   72.9],
    ["M9",   25.66,   60.9], ["M9",   25.66,   66.9], ["M9",   25.66,   72.9],
    ["M9",   64.54,   60.9], ["M9",   64.54,   66.9], ["M9",   64.54,   72.9],
    ["M9",   70.10,   60.9], ["M9",   70.10,   66.9], ["M9",   70.10,   72.9],
    ["M9",   75.66,   60.9], ["M9",   75.66,   66.9], ["M9",   75.66,   72.9],
    ["M9",  114.54,   60.9], ["M9",  114.54,   66.9], ["M9",  114.54,   72.9],
    ["M9",  120.10,   60.9], ["M9",  120.10,   66.9], ["M9",  120.10,   72.9],
    ["M9",  125.66,   60.9], ["M9",  125.66,   66.9], ["M9",  125.66,   72.9],
    ["M9",  164.54,   60.9], ["M9",  164.54,   66.9], ["M9",  164.54,   72.9],
    ["M9",  170.10,   60.9], ["M9",  170.10,   66.9], ["M9",  170.10,   72.9],
    ["M9",  175.66,   60.9], ["M9",  175.66,   66.9], ["M9",  175.66,   72.9],
    ["M9",  214.54,   60.9], ["M9",  214.54,   66.9], ["M9",  214.54,   72.9],
    ["M9",  220.10,   60.9], ["M9",  220.10,   66.9], ["M9",  220.10,   72.9],
    ["M9",  225.66,   60.9], ["M9",  225.66,   66.9], ["M9",  225.66,   72.9],
    ["M9",  264.54,   60.9], ["M9",  264.54,   66.9], ["M9",  264.54,   72.9],
    ["M9",  270.10,   60.9], ["M9",  270.10,   66.9], ["M9",  270.10,   72.9],
    ["M9",  275.66,   60.9], ["M9",  275.66,   66.9], ["M9",  275.66,   72.9],
    ["M9",  314.54,   60.9], ["M9",  314.54,   66.9], ["M9",  314.54,   72.9],
    ["M9",  320.10,   60.9], ["M9",  320.10,   66.9], ["M9",  320.10,   72.9],
    ["M9",  325.66,   60.9], ["M9",  325.66,   66.9], ["M9",  325.66,   72.9],
    ["M9",  364.54,   60.9], ["M9",  364.54,   66.9], ["M9",  364.54,   72.9],
    ["M9",  370.10,   60.9], ["M9",  370.10,   66.9], ["M9",  370.10,   72.9],
    ["M9",  375.66,   60.9], ["M9",  375.66,   66.9], ["M9",  375.66,   72.9],
    ["M9",  414.54,   60.9], ["M9",  414.54,   66.9], ["M9",  414.54,   72.9],
    ["M9",  420.10,   60.9], ["M9",  420.10,   66.9], ["M9",  420.10,   72.9],
    ["M9",  425.66,   60.9], ["M9",  425.66,   66.9], ["M9",  425.66,   72.9],
    ["M9",  464.54,   60.9], ["M9",  464.54,   66.9], ["M9",  464.54,   72.9],
    ["M9",  470.10,   60.9], ["M9",  470.10,   66.9], ["M9",  470.10,   72.9],
    ["M9",  475.66,   60.9], ["M9",  475.66,   66.9], ["M9",  475.66,   72.9],
    ["M9",  514.54,   60.9], ["M9",  514.54,   66.9], ["M9",  514.54,   72.9],
    ["M9",  520.10,   60.9], ["M9",  520.10,   66.9], ["M9",  520.10,   72.9],
    ["M9",  525.66,   60.9], ["M9",  525.66,   66.9], ["M9",  525.66,   72.9],
    ["M9",  564.54,   60.9], ["M9",  564.54,   66.9], ["M9",  564.54,   72.9],
    ["M9",  570.10,   60.9], ["M9",  570.10,   66.9], ["M9",  570.10,   72.9],
    ["M9",  575.66,   60.9], ["M9",  575.66,   66.9], ["M9",  575.66,   72.9],
    ["M9",  614.54,   60.9], ["M9",  614.54,   66.9], ["M9",  614.54,   72.9],
    ["M9",  620.10,   60.9], ["M9",  620.10,   66.9], ["M9",  620.10,   72.9],
    ["M9",  625.66,   60.9], ["M9",  625.66,   66.9], ["M9",  625.66,   72.9],
    ["M9",  664.54,   60.9], ["M9",  664.54,   66.9], ["M9",  664.54,   72.9],
    ["M9",  670.10,   60.9], ["M9",  670.10,   66.9], ["M9",  670.10,   72.9],
    ["M9",  675.66,   60.9], ["M9",  675.66,   66.9], ["M9",  675.66,   72.9],
    ["M9",  714.54,   60.9], ["M9",  714.54,   66.9], ["M9",  714.54,   72.9],
    ["M9",  720.10,   60.9], ["M9",  720.10,   66.9], ["M9",  720.10,   72.9],
    ["M9",  725.66,   60.9], ["M9",  725.66,   66.9], ["M9",  725.66,   72.9],
    ["M9",  764.54,   60.9], ["M9",  764.54,   66.9], ["M9",  764.54,   72.9],
    ["M9",  770.10,   60.9], ["M9",  770.10,   66.9], ["M9",  770.10,   72.9],
    ["M9",  775.66,   60.9], ["M9",  775.66,   66.9], ["M9",  775.66,   72.9],
    ["M9",  814.54,   60.9], ["M9",  814.54,   66.9], ["M9",  814.54,   72.9],
    ["M9",  820.10,   60.9], ["M9",  820.10,   66.9], ["M9",  820.10,   72.9],
    ["M9",  825.66,   60.9], ["M9",  825.66,   66.9], ["M9",  825.66,   72.9],
    ["M9",   14.54,  110.9], ["M9",   14.54,  116.9], ["M9",   14.54,  122.9],
    ["M9",   20.10,  110.9], ["M9",   20.10,  116.9], ["M9",   20.10,  122.9],
    ["M9",   25.66,  110.9], ["M9",   25.66,  116.9], ["M9",   25.66,  122.9],
    ["M9",   64.54,  110.9], ["M9",   64.54,  116.9], ["M9",   64.54,  122.9],
    ["M9",   70.10,  110.9], ["M9",   70.10,  116.9], ["M9",   70.10,  122.9],
    ["M9",   75.66,  110.9], ["M9",   75.66,  116.9], ["M9",   75.66,  122.9],
    ["M9",  114.54,  110.9], ["M9",  114.54,  116.9], ["M9",  114.54,  122.9],
    ["M9",  120.10,  110.9], ["M9",  120.10,  116.9], ["M9",  120.10,  122.9],
    ["M9",  125.66,  110.9], ["M9",  125.66,  116.9], ["M9",  125.66,  122.9],
    ["M9",  164.54,  110.9], ["M9",  164.54,  116.9], ["M9",  164.54,  122.9],
    ["M9",  170.10,  110.9], ["M9",  170.10,  116.9], ["M9",  170.10,  122.9],
    ["M9",  175.66,  110.9], ["M9",  175.66,  116.9], ["M9",  175.66,  122.9],
    ["M9",  214.54,  110.9], ["M9",  214.54,  116.9], ["M9",  214.54,  122.9],
    ["M9",  220.10,  110.9], ["M9",  220.10,  116.9], ["M9",  220.10,  122.9],
    ["M9",  225.66,  110.9], ["M9",  225.66,  116.9], ["M9",  225.66,  122.9],
    ["M9",  264.54,  110.9], ["M9",  264.54,  116.9], ["M9",  264.54,  122.9],
    ["M9",  270.10,  110.9], ["M9",  270.10,  116.9], ["M9",  270.10,  122.9],
    ["M9",  275.66,  110.9], ["M9",  275.66,  116.9], ["M9",  275.66,  122.9],
    ["M9",  314.54,  110.9], ["M9",  314.54,  116.9], ["M9",  314.54,  122.9],
    ["M9",  320.10,  110.9], ["M9",  320.10,  116.9], ["M9",  320.10,  122.9],
    ["M9",  325.66,  110.9], ["M9",  325.66,  116.9], ["M9",  325.66,  122.9],
    ["M9",  364.54,  110.9], ["M9",  364.54,  116.9], ["M9",  364.54,  122.9],
    ["M9",  370.10,  110.9], ["M9",  370.10,  116.9], ["M9",  370.10,  122.9],
    ["M9",  375.66,  110.9], ["M9",  375.66,  116.9], ["M9",  375.66,  122.9],
    ["M9",  414.54,  110.9], ["M9",  414.54,  116.9], ["M9",  414.54,  122.9],
    ["M9",  420.10,  110.9], ["M9",  420.10,  116.9], ["M9",  420.10,  122.9],
    ["M9",  425.66,  110.9], ["M9",  425.66,  116.9], ["M9",  425.66,  122.9],
    ["M9",  464.54,  110.9], ["M9",  464.54,  116.9], ["M9",  464.54,  122.9],
    ["M9",  470.10,  110.9], ["M9",  470.10,  116.9], ["M9",  470.10,  122.9],
    ["M9",  475.66,  110.9], ["M9",  475.66,  116.9], ["M9",  475.66,  122.9],
    ["M9",  514.54,  110.9], ["M9",  514.54,  116.9], ["M9",  514.54,  122.9],
    ["M9",  520.10,  110.9], ["M9",  520.10,  116.9], ["M9",  520.10,  122.9],
    ["M9",  525.66,  110.9], ["M9",  525.66,  116.9], ["M9",  525.66,  122.9],
    ["M9",  564.54,  110.9], ["M9",  564.54,  116.9], ["M9",  564.54,  122.9],
    ["M9",  570.10,  110.9], ["M9",  570.10,  116.9], ["M9",  570.10,  122.9],
    ["M9",  575.66,  110.9], ["M9",  575.66,  116.9], ["M9",  575.66,  122.9],
    ["M9",  614.54,  110.9], ["M9",  614.54,  116.9], ["M9",  614.54,  122.9],
    ["M9",  620.10,  110.9], ["M9",  620.10,  116.9], ["M9",  620.10,  122.9],
    ["M9",  625.66,  110.9], ["M9",  625.66,  116.9], ["M9",  625.66,  122.9],
    ["M9",  664.54,  110.9], ["M9",  664.54,  116.9], ["M9",  664.54,  122.9],
    ["M9",  670.10,  110.9], ["M9",  670.10,  116.9], ["M9",  670.10,  122.9],
    ["M9",  675.66,  110.9], ["M9",  675.66,  116.9], ["M9",  675.66,  122.9],
    ["M9",  714.54,  110.9], ["M9",  714.54,  116.9], ["M9",  714.54,  122.9],
    ["M9",  720.10,  110.9], ["M9",  720.10,  116.9], ["M9",  720.10,  122.9],
    ["M9",  725.66,  110.9], ["M9",  725.66,  116.9], ["M9",  725.66,  122.9],
    ["M9",  764.54,  110.9], ["M9",  764.54,  116.9], ["M9",  764.54,  122.9],
    ["M9",  770.10,  110.9], ["M9",  770.10,  116.9], ["M9",  770.10,  122.9],
    ["M9",  775.66,  110.9], ["M9",  775.66,  116.9], ["M9",  775.66,  122.9],
    ["M9",  814.54,  110.9], ["M9",  814.54,  116.9], ["M9",  814.54,  122.9],
    ["M9",  820.10,  110.9], ["M9",  820.10,  116.9], ["M9",  820.10,  122.9],
    ["M9",  825.66,  110.9], ["M9",  825.66,  116.9], ["M9",  825.66,  122.9],
    ["M9",   14.54,  160.9], ["M9",   14.54,  166.9], ["M9",   14.54,  172.9],
    ["M9",   20.10,  160.9], ["M9",   20.10,  166.9], ["M9",   20.10,  172.9],
    ["M9",   25.66,  160.9], ["M9",   25.66,  166.9], ["M9",   25.66,  172.9],
    ["M9",   64.54,  160.9], ["M9",   64.54,  166.9], ["M9",   64.54,  172.9],
    ["M9",   70.10,  160.9], ["M9",   70.10,  166.9], ["M9",   70.10,  172.9],
    ["M9",   75.66,  160.9], ["M9",   75.66,  166.9], ["M9",   75.66,  172.9],
    ["M9",  114.54,  160.9], ["M9",  114.54,  166.9], ["M9",  114.54,  172.9],
    ["M9",  120.10,  160.9], ["M9",  120.10,  166.9], ["M9",  120.10,  172.9],
    ["M9",  125.66,  160.9], ["M9",  125.66,  166.9], ["M9",  125.66,  172.9],
    ["M9",  164.54,  160.9], ["M9",  164.54,  166.9], ["M9",  164.54,  172.9],
    ["M9",  170.10,  160.9], ["M9",  170.10,  166.9], ["M9",  170.10,  172.9],
    ["M9",  175.66,  160.9], ["M9",  175.66,  166.9], ["M9",  175.66,  172.9],
    ["M9",  214.54,  160.9], ["M9",  214.54,  166.9], ["M9",  214.54,  172.9],
    ["M9",  220.10,  160.9], ["M9",  220.10,  166.9], ["M9",  220.10,  172.9],
    ["M9",  225.66,  160.9], ["M9",  225.66,  166.9], ["M9",  225.66,  172.9],
    ["M9",  264.54,  160.9], ["M9",  264.54,  166.9], ["M9",  264.54,  172.9],
    ["M9",  270.10,  160.9], ["M9",  270.10,  166.9], ["M9",  270.10,  172.9],
    ["M9",  275.66,  160.9], ["M9",  275.66,  166.9], ["M9",  275.66,  172.9],
    ["M9",  314.54,  160.9], ["M9",  314.54,  166.9], ["M9",  314.54,  172.9],
    ["M9",  320.10,  160.9], ["M9",  320.10,  166.9], ["M9",  320.10,  172.9],
    ["M9",  325.66,  160.9], ["M9",  325.66,  166.9], ["M9",  325.66,  172.9],
    ["M9",  364.54,  160.9], ["M9",  364.54,  166.9], ["M9",  364.54,  172.9],
    ["M9",  370.10,  160.9], ["M9",  370.10,  166.9], ["M9",  370.10,  172.9],
    ["M9",  375.66,  160.9], ["M9",  375.66,  166.9], ["M9",  375.66,  172.9],
    ["M9",  414.54,  160.9], ["M9",  414.54,  166.9], ["M9",  414.54,  172.9],
    ["M9",  420.10,  160.9], ["M9",  420.10,  166.9], ["M9",  420.10,  172.9],
    ["M9",  425.66,  160.9], ["M9",  425.66,  166.9], ["M9",  425.66,  172.9],
    ["M9",  464.54,  160.9], ["M9",  464.54,  166.9], ["M9",  464.54,  172.9],
    ["M9",  470.10,  160.9], ["M9",  470.10,  166.9], ["M9",  470.10,  172.9],
    ["M9",  475.66,  160.9], ["M9",  475.66,  166.9], ["M9",  475.66,  172.9],
    ["M9",  514.54,  160.9], ["M9",  514.54,  166.9], ["M9",  514.54,  172.9],
    ["M9",  520.10,  160.9], ["M9",  520.10,  166.9], ["M9",  520.10,  172.9],
    ["M9",  525.66,  160.9], ["M9",  525.66,  166.9], ["M9",  525.66,  172.9],
    ["M9",  564.54,  160.9], ["M9",  564.54,  166.9], ["M9",  564.54,  172.9],
    ["M9",  570.10,  160.9], ["M9",  570.10,  166.9], ["M9",  570.10,  172.9],
    ["M9",  575.66,  160.9], ["M9",  575.66,  166.9], ["M9",  575.66,  172.9],
    ["M9",  614.54,  160.9], ["M9",  614.54,  166.9], ["M9",  614.54,  172.9],
    ["M9",  620.10,  160.9], ["M9",  620.10,  166.9], ["M9",  620.10,  172.9],
    ["M9",  625.66,  160.9], ["M9",  625.66,  166.9], ["M9",  625.66,  172.9],
    ["M9",  664.54,  160.9], ["M9",  664.54,  166.9], ["M9",  664.54,  172.9],
    ["M9",  670.10,  160.9], ["M9",  670.10,  166.9], ["M9",  670.10,  172.9],
    ["M9",  675.66,  160.9], ["M9",  675.66,  166.9], ["M9",  675.66,  172.9],
    ["M9",  714.54,  160.9], ["M9",  714.54,  166.9], ["M9",  714.54,  172.9],
    ["M9",  720.10,  160.9], ["M9",  720.10,  166.9], ["M9",  720.10,  172.9],
    ["M9",  725.66,  160.9], ["M9",  725.66,  166.9], ["M9",  725.66,  172.9],
    ["M9",  764.54,  160.9], ["M9",  764.54,  166.9], ["M9",  764.54,  172.9],
    ["M9",  770.10,  160.9], ["M9",  770.10,  166.9], ["M9",  770.10,  172.9],
    ["M9",  775.66,  160.9], ["M9",  775.66,  166.9], ["M9",  775.66,  172.9],
    ["M9",  814.54,  160.9], ["M9",  814.54,  166.9], ["M9",  814.54,  172.9],
    ["M9",  820.10,  160.9], ["M9",  820.10,  166.9], ["M9",  820.10,  172.9],
    ["M9",  825.66,  160.9], ["M9",  825.66,  166.9], ["M9",  825.66,  172.9]
]
sources.VSS = [
    ["M9",   39.54,   35.9], ["M9",   39.54,   41.9], ["M9",   39.54,   47.9],
    ["M9",   45.10,   35.9], ["M9",   45.10,   41.9], ["M9",   45.10,   47.9],
    ["M9",   50.66,   35.9], ["M9",   50.66,   41.9], ["M9",   50.66,   47.9],
    ["M9",   89.54,   35.9], ["M9",   89.54,   41.9], ["M9",   89.54,   47.9],
    ["M9",   95.10,   35.9], ["M9",   95.10,   41.9], ["M9",   95.10,   47.9],
    ["M9",  100.66,   35.9], ["M9",  100.66,   41.9], ["M9",  100.66,   47.9],
    ["M9",  139.54,   35.9], ["M9",  139.54,   41.9], ["M9",  139.54,   47.9],
    ["M9",  145.10,   35.9], ["M9",  145.10,   41.9], ["M9",  145.10,   47.9],
    ["M9",  150.66,   35.9], ["M9",  150.66,   41.9], ["M9",  150.66,   47.9],
    ["M9",  189.54,   35.9], ["M9",  189.54,   41.9], ["M9",  189.54,   47.9],
    ["M9",  195.10,   35.9], ["M9",  195.10,   41.9], ["M9",  195.10,   47.9],
    ["M9",  200.66,   35.9], ["M9",  200.66,   41.9], ["M9",  200.66,   47.9],
    ["M9",  239.54,   35.9], ["M9",  239.54,   41.9], ["M9",  239.54,   47.9],
    ["M9",  245.10,   35.9], ["M9",  245.10,   41.9], ["M9",  245.10,   47.9],
    ["M9",  250.66,   35.9], ["M9",  250.66,   41.9], ["M9",  250.66,   47.9],
    ["M9",  289.54,   35.9], ["M9",  289.54,   41.9], ["M9",  289.54,   47.9],
    ["M9",  295.10,   35.9], ["M9",  295.10,   41.9], ["M9",  295.10,   47.9],
    ["M9",  300.66,   35.9], ["M9",  300.66,   41.9], ["M9",  300.66,   47.9],
    ["M9",  339.54,   35.9], ["M9",  339.54,   41.9], ["M9",  339.54,   47.9],
    ["M9",  345.10,   35.9], ["M9",  345.10,   41.9], ["M9",  345.10,   47.9],
    ["M9",  350.66,   35.9], ["M9",  350.66,   41.9], ["M9",  350.66,   47.9],
    ["M9",  389.54,   35.9], ["M9",  389.54,   41.9], ["M9",  389.54,   47.9],
    ["M9",  395.10,   35.9], ["M9",  395.10,   41.9], ["M9",  395.10,   47.9],
    ["M9",  400.66,   35.9], ["M9",  400.66,   41.9], ["M9",  400.66,   47.9],
    ["M9",  439.54,   35.9], ["M9",  439.54,   41.9], ["M9",  439.54,   47.9],
    ["M9",  445.10,   35.9], ["M9",  445.10,   41.9], ["M9",  445.10,   47.9],
    ["M9",  450.66,   35.9], ["M9",  450.66,   41.9], ["M9",  450.66,   47.9],
    ["M9",  489.54,   35.9], ["M9",  489.54,   41.9], ["M9",  489.54,   47.9],
    ["M9",  495.10,   35.9], ["M9",  495.10,   41.9], ["M9",  495.10,   47.9],
    ["M9",  500.66,   35.9], ["M9",  500.66,   41.9], ["M9",  500.66,   47.9],
    ["M9",  539.54,   35.9], ["M9",  539.54,   41.9], ["M9",  539.54,   47.9],
    ["M9",  545.10,   35.9], ["M9",  545.10,   41.9], ["M9",  545.10,   47.9],
    ["M9",  550.66,   35.9], ["M9",  550.66,   41.9], ["M9",  550.66,   47.9],
    ["M9",  589.54,   35.9], ["M9",  589.54,   41.9], ["M9",  589.54,   47.9],
    ["M9",  595.10,   35.9], ["M9",  595.10,   41.9], ["M9",  595.10,   47.9],
    ["M9",  600.66,   35.9], ["M9",  600.66,   41.9], ["M9",  600.66,   47.9],
    ["M9",  639.54,   35.9], ["M9",  639.54,   41.9], ["M9",  639.54,   47.9],
    ["M9",  645.10,   35.9], ["M9",  645.10,   41.9], ["M9",  645.10,   47.9],
    ["M9",  650.66,   35.9], ["M9",  650.66,   41.9], ["M9",  650.66,   47.9],
    ["M9",  689.54,   35.9], ["M9",  689.54,   41.9], ["M9",  689.54,   47.9],
    ["M9",  695.10,   35.9], ["M9",  695.10,   41.9], ["M9",  695.10,   47.9],
    ["M9",  700.66,   35.9], ["M9",  700.66,   41.9], ["M9",  700.66,   47.9],
    ["M9",  739.54,   35.9], ["M9",  739.54,   41.9], ["M9",  739.54,   47.9],
    ["M9",  745.10,   35.9], ["M9",  745.10,   41.9], ["M9",  745.10,   47.9],
    ["M9",  750.66,   35.9], ["M9",  750.66,   41.9], ["M9",  750.66,   47.9],
    ["M9",  789.54,   35.9], ["M9",  789.54,   41.9], ["M9",  789.54,   47.9],
    ["M9",  795.10,   35.9], ["M9",  795.10,   41.9], ["M9",  795.10,   47.9],
    ["M9",  800.66,   35.9], ["M9",  800.66,   41.9], ["M9",  800.66,   47.9],
    ["M9",  839.54,   35.9], ["M9",  839.54,   41.9], ["M9",  839.54,   47.9],
    ["M9",  845.10,   35.9], ["M9",  845.10,   41.9], ["M9",  845.10,   47.9],
    ["M9",  850.66,   35.9], ["M9",  850.66,   41.9], ["M9",  850.66,   47.9],
    ["M9",   39.54,   85.9], ["M9",   39.54,   91.9], ["M9",   39.54,   97.9],
    ["M9",   45.10,   85.9], ["M9",   45.10,   91.9], ["M9",   45.10,   97.9],
    ["M9",   50.66,   85.9], ["M9",   50.66,   91.9], ["M9",   50.66,   97.9],
    ["M9",   89.54,   85.9], ["M9",   89.54,   91.9], ["M9",   89.54,   97.9],
    ["M9",   95.10,   85.9], ["M9",   95.10,   91.9], ["M9",   95.10,   97.9],
    ["M9",  100.66,   85.9], ["M9",  100.66,   91.9], ["M9",  100.66,   97.9],
    ["M9",  139.54,   85.9], ["M9",  139.54,   91.9], ["M9",  139.54,   97.9],
    ["M9",  145.10,   85.9], ["M9",  145.10,   91.9], ["M9",  145.10,   97.9],
    ["M9",  150.66,   85.9], ["M9",  150.66,   91.9], ["M9",  150.66,   97.9],
    ["M9",  189.54,   85.9], ["M9",  189.54,   91.9], ["M9",  189.54,   97.9],
    ["M9",  195.10,   85.9], ["M9",  195.10,   91.9], ["M9",  195.10,   97.9],
    ["M9",  200.66,   85.9], ["M9",  200.66,   91.9], ["M9",  200.66,   97.9],
    ["M9",  239.54,   85.9], ["M9",  239.54,   91.9], ["M9",  239.54,   97.9],
    ["M9",  245.10,   85.9], ["M9",  245.10,   91.9], ["M9",  245.10,   97.9],
    ["M9",  250.66,   85.9], ["M9",  250.66,   91.9], ["M9",  250.66,   97.9],
    ["M9",  289.54,   85.9], ["M9",  289.54,   91.9], ["M9",  289.54,   97.9],
    ["M9",  295.10,   85.9], ["M9",  295.10,   91.9], ["M9",  295.10,   97.9],
    ["M9",  300.66,   85.9], ["M9",  300.66,   91.9], ["M9",  300.66,   97.9],
    ["M9",  339.54,   85.9], ["M9",  339.54,   91.9], ["M9",  339.54,   97.9],
    ["M9",  345.10,   85.9], ["M9",  345.10,   91.9], ["M9",  345.10,   97.9],
    ["M9",  350.66,   85.9], ["M9",  350.66,   91.9], ["M9",  350.66,   97.9],
    ["M9",  389.54,   85.9], ["M9",  389.54,   91.9], ["M9",  389.54,   97.9],
    ["M9",  395.10,   85.9], ["M9",  395.10,   91.9], ["M9",  395.10,   97.9],
    ["M9",  400.66,   85.9], ["M9",  400.66,   91.9], ["M9",  400.66,   97.9],
    ["M9",  439.54,   85.9], ["M9",  439.54,   91.9], ["M9",  439.54,   97.9],
    ["M9",  445.10,   85.9], ["M9",  445.10,   91.9], ["M9",  445.10,   97.9],
    ["M9",  450.66,   85.9], ["M9",  450.66,   91.9], ["M9",  450.66,   97.9],
    ["M9",  489.54,   85.9], ["M9",  489.54,   91.9], ["M9",  489.54,   97.9],
    ["M9",  495.10,   85.9], ["M9",  495.10,   91.9], ["M9",  495.10,   97.9],
    ["M9",  500.66,   85.9], ["M9",  500.66,   91.9], ["M9",  500.66,   97.9],
    ["M9",  539.54,   85.9], ["M9",  539.54,   91.9], ["M9",  539.54,   97.9],
    ["M9",  545.10,   85.9], ["M9",  545.10,   91.9], ["M9",  545.10,   97.9],
    ["M9",  550.66,   85.9], ["M9",  550.66,   91.9], ["M9",  550.66,   97.9],
    ["M9",  589.54,   85.9], ["M9",  589.54,   91.9], ["M9",  589.54,   97.9],
    ["M9",  595.10,   85.9], ["M9",  595.10,   91.9], ["M9",  595.10,   97.9],
    ["M9",  600.66,   85.9], ["M9",  600.66,   91.9], ["M9",  600.66,   97.9],
    ["M9",  639.54,   85.9], ["M9",  639.54,   91.9], ["M9",  639.54,   97.9],
    ["M9",  645.10,   85.9], ["M9",  645.10,   91.9], ["M9",  645.10,   97.9],
    ["M9",  650.66,   85.9], ["M9",  650.66,   91.9], ["M9",  650.66,   97.9],
    ["M9",  689.54,   85.9], ["M9",  689.54,   91.9], ["M9",  689.54,   97.9],
    ["M9",  695.10,   85.9], ["M9",  695.10,   91.9], ["M9",  695.10,   97.9],
    ["M9",  700.66,   85.9], ["M9",  700.66,   91.9], ["M9",  700.66,   97.9],
    ["M9",  739.54,   85.9], ["M9",  739.54,   91.9], ["M9",  739.54,   97.9],
    ["M9",  745.10,   85.9], ["M9",  745.10,   91.9], ["M9",  745.10,   97.9],
    ["M9",  750.66,   85.9], ["M9",  750.66,   91.9], ["M9",  750.66,   97.9],
    ["M9",  789.54,   85.9], ["M9",  789.54,   91.9], ["M9",  789.54,   97.9],
    ["M9",  795.10,   85.9], ["M9",  795.10,   91.9], ["M9",  795.10,   97.9],
    ["M9",  800.66,   85.9], ["M9",  800.66,   91.9], ["M9",  800.66,   97.9],
    ["M9",  839.54,   85.9], ["M9",  839.54,   91.9], ["M9",  839.54,   97.9],
    ["M9",  845.10,   85.9], ["M9",  845.10,   91.9], ["M9",  845.10,   97.9],
    ["M9",  850.66,   85.9], ["M9",  850.66,   91.9], ["M9",  850.66,   97.9],
    ["M9",   39.54,  135.9], ["M9",   39.54,  141.9], ["M9",   39.54,  147.9],
    ["M9",   45.10,  135.9], ["M9",   45.10,  141.9], ["M9",   45.10,  147.9],
    ["M9",   50.66,  135.9], ["M9",   50.66,  141.9], ["M9",   50.66,  147.9],
    ["M9",   89.54,  135.9], ["M9",   89.54,  141.9], ["M9",   89.54,  147.9],
    ["M9",   95.10,  135.9], ["M9",   95.10,  141.9], ["M9",   95.10,  147.9],
    ["M9",  100.66,  135.9], ["M9",  100.66,  141.9], ["M9",  100.66,  147.9],
    ["M9",  139.54,  135.9], ["M9",  139.54,  141.9], ["M9",  139.54,  147.9],
    ["M9",  145.10,  135.9], ["M9",  145.10,  141.9], ["M9",  145.10,  147.9],
    ["M9",  150.66,  135.9], ["M9",  150.66,  141.9], ["M9",  150.66,  147.9],
    ["M9",  189.54,  135.9], ["M9",  189.54,  141.9], ["M9",  189.54,  147.9],
    ["M9",  195.10,  135.9], ["M9",  195.10,  141.9], ["M9",  195.10,  147.9],
    ["M9",  200.66,  135.9], ["M9",  200.66,  141.9], ["M9",  200.66,  147.9],
    ["M9",  239.54,  135.9], ["M9",  239.54,  141.9], ["M9",  239.54,  147.9],
    ["M9",  245.10,  135.9], ["M9",  245.10,  141.9], ["M9",  245.10,  147.9],
    ["M9",  250.66,  135.9], ["M9",  250.66,  141.9], ["M9",  250.66,  147.9],
    ["M9",  289.54,  135.9], ["M9",  289.54,  141.9], ["M9",  289.54,  147.9],
    ["M9",  295.10,  135.9], ["M9",  295.10,  141.9], ["M9",  295.10,  147.9],
    ["M9",  300.66,  135.9], ["M9",  300.66,  141.9], ["M9",  300.66,  147.9],
    ["M9",  339.54,  135.9], ["M9",  339.54,  141.9], ["M9",  339.54,  147.9],
    ["M9",  345.10,  135.9], ["M9",  345.10,  141.9], ["M9",  345.10,  147.9],
    ["M9",  350.66,  135.9], ["M9",  350.66,  141.9], ["M9",  350.66,  147.9],
    ["M9",  389.54,  135.9], ["M9",  389.54,  141.9], ["M9",  389.54,  147.9],
    ["M9",  395.10,  135.9], ["M9",  395.10,  141.9], ["M9",  395.10,  147.9],
    ["M9",  400.66,  135.9], ["M9",  400.66,  141.9], ["M9",  400.66,  147.9],
    ["M9",  439.54,  135.9], ["M9",  439.54,  141.9], ["M9",  439.54,  147.9],
    ["M9",  445.10,  135.9], ["M9",  445.10,  141.9], ["M9",  445.10,  147.9],
    ["M9",  450.66,  135.9], ["M9",  450.66,  141.9], ["M9",  450.66,  147.9],
    ["M9",  489.54,  135.9], ["M9",  489.54,  141.9], ["M9",  489.54,  147.9],
    ["M9",  495.10,  135.9], ["M9",  495.10,  141.9], ["M9",  495.10,  147.9],
    ["M9",  500.66,  135.9], ["M9",  500.66,  141.9], ["M9",  500.66,  147.9],
    ["M9",  539.54,  135.9], ["M9",  539.54,  141.9], ["M9",  539.54,  147.9],
    ["M9",  545.10,  135.9], ["M9",  545.10,  141.9], ["M9",  545.10,  147.9],
    ["M9",  550.66,  135.9], ["M9",  550.66,  141.9], ["M9",  550.66,  147.9],
    ["M9",  589.54,  135.9], ["M9",  589.54,  141.9], ["M9",  589.54,  147.9],
    ["M9",  595.10,  135.9], ["M9",  595.10,  141.9], ["M9",  595.10,  147.9],
    ["M9",  600.66,  135.9], ["M9",  600.66,  141.9], ["M9",  600.66,  147.9],
    ["M9",  639.54,  135.9], ["M9",  639.54,  141.9], ["M9",  639.54,  147.9],
    ["M9",  645.10,  135.9], ["M9",  645.10,  141.9], ["M9",  645.10,  147.9],
    ["M9",  650.66,  135.9], ["M9",  650.66,  141.9], ["M9",  650.66,  147.9],
    ["M9",  689.54,  135.9], ["M9",  689.54,  141.9], ["M9",  689.54,  147.9],
    ["M9",  695.10,  135.9], ["M9",  695.10,  141.9], ["M9",  695.10,  147.9],
    ["M9",  700.66,  135.9], ["M9",  700.66,  141.9], ["M9",  700.66,  147.9],
    ["M9",  739.54,  135.9], ["M9",  739.54,  141.9], ["M9",  739.54,  147.9],
    ["M9",  745.10,  135.9], ["M9",  745.10,  141.9], ["M9",  745.10,  147.9],
    ["M9",  750.66,  135.9], ["M9",  750.66,  141.9], ["M9",  750.66,  147.9],
    ["M9",  789.54,  135.9], ["M9",  789.54,  141.9], ["M9",  789.54,  147.9],
    ["M9",  795.10,  135.9], ["M9",  795.10,  141.9], ["M9",  795.10,  147.9],
    ["M9",  800.66,  135.9], ["M9",  800.66,  141.9], ["M9",  800.66,  147.9],
    ["M9",  839.54,  135.9], ["M9",  839.54,  141.9], ["M9",  839.54,  147.9],
    ["M9",  845.10,  135.9], ["M9",  845.10,  141.9], ["M9",  845.10,  147.9],
    ["M9",  850.66,  135.9], ["M9",  850.66,  141.9], ["M9",  850.66,  147.9],
    ["M9",   39.54,  185.9], ["M9",   39.54,  191.9], ["M9",   39.54,  197.9],
    ["M9",   45.10,  185.9], ["M9",   45.10,  191.9], ["M9",   45.10,  197.9],
    ["M9",   50.66,  185.9], ["M9",   50.66,  191.9], ["M9",   50.66,  197.9],
    ["M9",   89.54,  185.9], ["M9",   89.54,  191.9], ["M9",   89.54,  197.9],
    ["M9",   95.10,  185.9], ["M9",   95.10,  191.9], ["M9",   95.10,  197.9],
    ["M9",  100.66,  185.9], ["M9",  100.66,  191.9], ["M9",  100.66,  197.9],
    ["M9",  139.54,  185.9], ["M9",  139.54,  191.9], ["M9",  139.54,  197.9],
    ["M9",  145.10,  185.9], ["M9",  145.10,  191.9], ["M9",  145.10,  197.9],
    ["M9",  150.66,  185.9], ["M9",  150.66,  191.9], ["M9",  150.66,  197.9],
    ["M9",  189.54,  185.9], ["M9",  189.54,  191.9], ["M9",  189.54,  197.9],
    ["M9",  195.10,  185.9], ["M9",  195.10,  191.9], ["M9",  195.10,  197.9],
    ["M9",  200.66,  185.9], ["M9",  200.66,  191.9], ["M9",  200.66,  197.9],
    ["M9",  239.54,  185.9], ["M9",  239.54,  191.9], ["M9",  239.54,  197.9],
    ["M9",  245.10,  185.9], ["M9",  245.10,  191.9], ["M9",  245.10,  197.9],
    ["M9",  250.66,  185.9], ["M9",  250.66,  191.9], ["M9",  250.66,  197.9],
    ["M9",  289.54,  185.9], ["M9",  289.54,  191.9], ["M9",  289.54,  197.9],
    ["M9",  295.10,  185.9], ["M9",  295.10,  191.9], ["M9",  295.10,  197.9],
    ["M9",  300.66,  185.9], ["M9",  300.66,  191.9], ["M9",  300.66,  197.9],
    ["M9",  339.54,  185.9], ["M9",  339.54,  191.9], ["M9",  339.54,  197.9],
    ["M9",  345.10,  185.9], ["M9",  345.10,  191.9], ["M9",  345.10,  197.9],
    ["M9",  350.66,  185.9], ["M9",  350.66,  191.9], ["M9",  350.66,  197.9],
    ["M9",  389.54,  185.9], ["M9",  389.54,  191.9], ["M9",  389.54,  197.9],
    ["M9",  395.10,  185.9], ["M9",  395.10,  191.9], ["M9",  395.10,  197.9],
    ["M9",  400.66,  185.9], ["M9",  400.66,  191.9], ["M9",  400.66,  197.9],
    ["M9",  439.54,  185.9], ["M9",  439.54,  191.9], ["M9",  439.54,  197.9],
    ["M9",  445.10,  185.9], ["M9",  445.10,  191.9], ["M9",  445.10,  197.9],
    ["M9",  450.66,  185.9], ["M9",  450.66,  191.9], ["M9",  450.66,  197.9],
    ["M9",  489.54,  185.9], ["M9",  489.54,  191.9], ["M9",  489.54,  197.9],
    ["M9",  495.10,  185.9], ["M9",  495.10,  191.9], ["M9",  495.10,  197.9],
    ["M9",  500.66,  185.9], ["M9",  500.66,  191.9], ["M9",  500.66,  197.9],
    ["M9",  539.54,  185.9], ["M9",  539.54,  191.9], ["M9",  539.54,  197.9],
    ["M9",  545.10,  185.9], ["M9",  545.10,  191.9], ["M9",  545.10,  197.9],
    ["M9",  550.66,  185.9], ["M9",  550.66,  191.9], ["M9",  550.66,  197.9],
    ["M9",  589.54,  185.9], ["M9",  589.54,  191.9], ["M9",  589.54,  197.9],
    ["M9",  595.10,  185.9], ["M9",  595.10,  191.9], ["M9",  595.10,  197.9],
    ["M9",  600.66,  185.9], ["M9",  600.66,  191.9], ["M9",  600.66,  197.9],
    ["M9",  639.54,  185.9], ["M9",  639.54,  191.9], ["M9",  639.54,  197.9],
    ["M9",  645.10,  185.9], ["M9",  645.10,  191.9], ["M9",  645.10,  197.9],
    ["M9",  650.66,  185.9], ["M9",  650.66,  191.9], ["M9",  650.66,  197.9],
    ["M9",  689.54,  185.9], ["M9",  689.54,  191.9], ["M9",  689.54,  197.9],
    ["M9",  695.10,  185.9], ["M9",  695.10,  191.9], ["M9",  695.10,  197.9],
    ["M9",  700.66,  185.9], ["M9",  700.66,  191.9], ["M9",  700.66,  197.9],
    ["M9",  739.54,  185.9], ["M9",  739.54,  191.9], ["M9",  739.54,  197.9],
    ["M9",  745.10,  185.9], ["M9",  745.10,  191.9], ["M9",  745.10,  197.9],
    ["M9",  750.66,  185.9], ["M9",  750.66,  191.9], ["M9",  750.66,  197.9],
    ["M9",  789.54,  185.9], ["M9",  789.54,  191.9], ["M9",  789.54,  197.9],
    ["M9",  795.10,  185.9], ["M9",  795.10,  191.9], ["M9",  795.10,  197.9],
    ["M9",  800.66,  185.9], ["M9",  800.66,  191.9], ["M9",  800.66,  197.9],
    ["M9",  839.54,  185.9], ["M9",  839.54,  191.9], ["M9",  839.54,  197.9],
    ["M9",  845.10,  185.9], ["M9",  845.10,  191.9], ["M9",  845.10,  197.9],
    ["M9",  850.66,  185.9], ["M9",  850.66,  191.9], ["M9",  850.66,  197.9]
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
