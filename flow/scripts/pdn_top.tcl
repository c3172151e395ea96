# ==============================================================================
# pdn_top.tcl  top power mesh from the bumps to the lanes
# ==============================================================================

source [file dirname [info script]]/setup_top.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the grid check.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# VDD bumps on a 50 um grid, VSS bumps on the same grid 25 um off in x and
# y, centred on the die. The M7 straps of each net run every 10 um through
# its bump centres, VDD and VSS 5 um apart. The M8 and M9 mesh has nine
# strap pairs in each bump pitch, so that the VSS bumps fall on VSS straps.
set bump_pitch   50.0
set strap_pitch  10.0
lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [rect_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bump_x0 [expr {round(10 * ($die_x1 - floor(($die_x1 - 16) / 25) * 25) / 2) / 10.0}]
set bump_y0 [expr {round(10 * ($die_y1 - floor(($die_y1 - 16) / 25) * 25) / 2) / 10.0}]
utl::info FLW 40 [format "VDD bumps from (%.1f, %.1f) on a %.0f um grid" $bump_x0 $bump_y0 $bump_pitch]

# The sign-off configuration lists the bumps as power sources, checked
# against this die size by scripts/bump_sources.py
set die_file [open $build/die.txt w]
puts $die_file [format "%.3f %.3f" $die_x1 $die_y1]
close $die_file

# pdngen counts a strap's offset from the core edge to its centre line
proc strap_offset {first core_edge {pitch 10.0}} {
    expr {fmod($first - $core_edge + 200 * $pitch, $pitch)}
}

# ------------------------------------------------------------------------------
# Standard cell grid and mesh
# ------------------------------------------------------------------------------

# M6 strap pairs follow the lanes' own, every 7.488 um with the first
# 4.96 um above a south lane's edge. They fall between the lanes' reserved
# stripes in the columns and channels too, and one pair runs mid-spine.
set south_lane_y [lindex [lsort -real [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ide_lane"} continue
    lindex [rect_of [$inst getBBox]] 1
}]] 0]
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   7.488
set m6_offset  [expr {fmod($south_lane_y + 4.96 + $m6_width / 2 - $core_y0 + 10 * $m6_pitch, $m6_pitch)}]

# The mesh straps are as wide as the deck's 1 um spacing between wide M8
# and M9 shapes allows at 2.778 um, since each bump feeds about 19 mA and
# 1.6 um straps every 10 um left 2.9% of drop at the lanes' edges
set m7_width   0.544
set mesh_pitch 5.556
set mesh_width 1.776

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$strap_pitch / 2 - $m7_width}] \
    -pitch $strap_pitch -offset [strap_offset $bump_x0 $core_x0] -starts_with POWER

# The 5.556 um mesh pitch is 4 nm longer than a ninth of the bump pitch,
# so the straps are laid from the middle bump outwards and stray at most
# 34 nm from the outer bumps
set middle_x [expr {$bump_x0 + floor(($die_x1 / 2 - $bump_x0) / $bump_pitch) * $bump_pitch}]
set middle_y [expr {$bump_y0 + floor(($die_y1 / 2 - $bump_y0) / $bump_pitch) * $bump_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [strap_offset $middle_y $core_y0 $mesh_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [strap_offset $middle_x $core_x0 $mesh_pitch] -starts_with POWER

# Cut pitches of 0.078 um on V6 and 0.114 um on V8 keep the via arrays
# within the deck's spacing, which pdngen's own arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lane grid
# ------------------------------------------------------------------------------

# The lanes' supply pins are M6 straps, which the M7 straps cross. Above
# and below a lane the halo is only 0.2 um, so that the spine's M5 straps
# reach its outer rows: with 1.08 um they stopped short of two rows at the
# south edge and three at the north, whose rails then drew from the
# channels 190 um away (4.6% in func and up to 73% in shift, run 027 with
# the own checks).
define_pdn_grid -name lanes -voltage_domains CORE -macro -orient {R0 MX} \
    -cells ide_lane -halo {1.08 0.2 1.08 0.2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies

write_db $build/3_pdn.odb
