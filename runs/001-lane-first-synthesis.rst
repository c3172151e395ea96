.. ============================================================================
.. 001-lane-first-synthesis.rst  first lane synthesis and its outline
.. ============================================================================

========================================
001 First Lane Synthesis and its Outline
========================================

The first synthesis of the complete lane RTL (``ROUND_UNITS`` = 1) set the
lane outline. It ran with ``make synth-lane``: hierarchical synthesis at the
WC corner, LVT and RVT cells, no adder map, ``-noabc`` and the ABC delay
script, with ``DFFHQx4`` barred.

The netlist is larger than the plan's 26,000 cells. The S-boxes and the two
digit-serial multipliers take most of it, as the hierarchy report shows.

.. code-block:: text

   47359 7.34E+03 ide_lane
    9199 1.16E+03   ide_ghash_digit_step$ide_lane.u_egress_ghash.u_digit_step
    4597  572.761   ide_ghash_digit_step$ide_lane.u_ingress_ghash.u_digit_step
     443   48.027     ide_aes_sbox$ide_lane.u_egress_engine.g_unit[0].u_round_unit.g_sbox[1].u_sbox
     643  243.748   DFFASRHQNx1_ASAP7_75t_L
    2385  695.466   DFFHQNx1_ASAP7_75t_L

The figures of the run are given below.

==============================  ==================================
figure                          value
==============================  ==================================
cells, macros aside             47,349 (4,360 buffers)
flops                           2,385 plain, 643 with asynchronous clear
cell area                       5,748 um2
register file area (LEF)        1,736 um2 (4 x 128x64, 6 x 32x46)
core at 48%                     15,593 um2
outline                         179.712 x 89.856 um (2:1)
core                            177.552 x 86.940 um, 15,436 um2
starting utilization            48.5%
==============================  ==================================

The outline height is a multiple of 2.304 um, so that a third of its 1,404
M6 tracks divides into 12 stripes of 39 tracks. The planned 134 x 67 um
would hold them at about 90%, so the block outline grows with the lane.

The cell count is within the limit of 52,000 but 1.8 times the plan, and the
outline follows the netlist as it stands. A smaller S-box or multiplier in
the RTL would shrink the lane, and the outline would then be derived again.
