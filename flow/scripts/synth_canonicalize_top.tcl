# ==============================================================================
# synth_canonicalize_top.tcl  top's design before synthesis
# ==============================================================================

source [file join [file dirname [info script]] synth_black_boxes.tcl]

# ------------------------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------------------------

# Arrays with write ports are mapped to flops word by word here. Synthesis
# would first merge neighbouring words into wide ones, so that the flops of
# older[4] in the epoch egress unit came out as older[1], and the RTL check
# paired them with the wrong words. Read-only tables stay for synthesis.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
