# ==============================================================================
# floorplan_lane.tcl  lane outline, register files and reserved M6
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints func

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core holds the first synthesis' cells and register files at 48%
# (runs/001). The height is a multiple of 2.304 um, 36 M6 tracks, so that a
# third of the tracks makes 12 whole stripes and a lane mirrored about x
# stays on the top's M6 tracks.
set die_width  179.712
set die_height  89.856
set core_box   {1.080 2.160 178.632 89.100}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# Lane signals on M1 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# Banks stand west to east along the south edge. A bank's first macro is
# mirrored, with its M4 pins east, and the rest face it with their pins west
# across one logic channel, the 32x46 macros two high. Neighbouring banks
# stand back to back, and the channels share the width that is left.
set block [ord::get_db_block]
set banks {ingress_bank pair_a pair_b epoch_bank}

# Macros of each bank
set bank_macros {}
foreach bank $banks {
    set found [lsort [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_${bank}/* [$inst getName]]} continue
        $inst getName
    }]]
    dict set bank_macros $bank $found
}
set expected {ingress_bank 3 pair_a 2 pair_b 2 epoch_bank 3}
foreach bank $banks {
    if {[llength [dict get $bank_macros $bank]] != [dict get $expected $bank]} {
        utl::error FLW 10 "bank $bank has macros [dict get $bank_macros $bank]"
    }
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Channel width
set macro_width 0
foreach bank $banks {
    set names [dict get $bank_macros $bank]
    set macro_width [expr {$macro_width + [lindex [macro_size [lindex $names 0]] 0]}]
    set macro_width [expr {$macro_width + [lindex [macro_size [lindex $names 1]] 0]}]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set channel [expr {floor(($core_x1 - $core_x0 - $macro_width) / [llength $banks] / 0.054) * 0.054}]

# Origins on the 0.048 um M4 pitch in y keep the pins on M4 tracks
set x $core_x0
foreach bank $banks {
    set names [dict get $bank_macros $bank]
    lassign [macro_size [lindex $names 0]] width height
    place_macro -macro_name [lindex $names 0] -location [list $x $core_y0] -orientation MY
    set x [expr {$x + $width + $channel}]
    set y $core_y0
    foreach name [lrange $names 1 end] {
        lassign [macro_size $name] width height
        place_macro -macro_name $name -location [list $x $y] -orientation R0
        set y [expr {$y + $height}]
    }
    set x [expr {$x + $width}]
}

# Keep-out: rows stop 2.16 um short of a pin edge, 1.08 um elsewhere
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

# ------------------------------------------------------------------------------
# Reserved M6 stripes
# ------------------------------------------------------------------------------

# A third of the lane's M6 tracks carry the top's horizontal buses, in one
# stripe to each twelfth of the height. The power grid puts the lane's own
# M6 straps midway between stripes.
set tech      [ord::get_db_tech]
set m6        [$tech findLayer M6]
set m6_pitch  0.064
set m6_offset 0.016
set stripes   12

set tracks        [expr {round($die_height / $m6_pitch)}]
set period        [expr {$tracks / $stripes}]
set stripe_tracks [expr {$tracks / 3 / $stripes}]
if {$tracks % (3 * $stripes) != 0} {
    utl::error FLW 11 "$tracks M6 tracks do not divide into $stripes stripes of a third"
}

# First stripe at the south edge, last strap pair inside the core
set first_track 24

for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set low  [expr {$first_track + $stripe * $period - $stripe_tracks / 2}]
    set y0   [expr {$m6_offset + ($low - 0.5) * $m6_pitch}]
    set y1   [expr {$y0 + $stripe_tracks * $m6_pitch}]
    odb::dbObstruction_create $block $m6 \
        0 [ord::microns_to_dbu $y0] [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $y1]
}

write_db $build/2_floorplan.odb
