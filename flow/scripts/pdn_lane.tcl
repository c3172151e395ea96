# ==============================================================================
# pdn_lane.tcl  lane power grid with M6 pins
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M6 straps sit midway between the reserved stripes, one VDD and VSS
# pair for each stripe, and are the lane's supply pins
set stripes [lsort -real -index 1 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}]]
set stripe_pitch [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]
set core_y0      [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m6_width     0.288
set m6_spacing   0.096
set m6_center    [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2}]
set m6_offset    [expr {$m6_center - $core_y0 - ($m6_width + $m6_spacing) / 2}]

# Rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $stripe_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Register file grid
# ------------------------------------------------------------------------------

# A register file's supply pins are M4 bars, 0.096 um wide, and its current
# can enter at one end of a bar. Under the core grid alone that end lay up to
# 6 um from a via, 26 mV at 0.6 mW (run 007). Straps of 0.12 um every 1.08 um
# left 5.4 mV (run 008), so they are 0.216 um wide, the next width on the
# M5 grid.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells {fakeregfile_128x64 fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies

write_db $build/3_pdn.odb
