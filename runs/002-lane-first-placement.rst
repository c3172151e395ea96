.. ============================================================================
.. 002-lane-first-placement.rst  first lane placement in every mode
.. ============================================================================

======================================
002 First Lane Placement in Every Mode
======================================

The netlist of run 001 went through the floorplan, power grid, scan swap
and timing-driven placement with the func SDC, and each mode was then timed
in a session of its own at SS (setup) and FF (hold) with ideal clocks. func
and mbist closed, and capture failed by 12.3 ns on ``scan_en``.

.. code-block:: text

   capture  setup_wns -12.318 setup_tns -25346.635 hold_wns 0.010 hold_tns 0.000
   func     setup_wns -0.006 setup_tns -0.026 hold_wns 0.010 hold_tns 0.000

   Startpoint: scan_en (input port clocked by test_clk_0)
     2349 2958.1 24431.0 12623.5 15423.5 ^ scan_en (in)

The straps ``test_mode``, ``scan_en`` and ``mbist_en`` are constants in
func, so neither ``buffer_ports`` nor the electrical repair touched them, and
one port drove all 2,349 scan enables. The placement now lifts their case
analysis for the whole stage. The next placement (after an RTL update) then
failed capture by 166 ps: the repair inside timing-driven placement had
fed ``scan_en`` through a chain of 15 buffers, each driving about 40 loads
and the next buffer.

.. code-block:: text

   capture  setup_wns -0.166 setup_tns -6.337 hold_wns 0.001 hold_tns 0.000
     35   53.2  119.3   65.8 2870.1 ^ input148/Y (BUFx8_ASAP7_75t_R)
     43   52.8  175.1  140.9 3011.0 ^ place4406/Y (BUFx5_ASAP7_75t_R)
     28   34.3  177.9  144.7 4953.6 ^ place4374/Y (BUFx3_ASAP7_75t_R)

A repair by gain (``repair_design -pre_placement -buffer_gain 4.0``) ahead
of global placement builds such nets as trees, and placement removes what
it does not need. The results are given below, in ns.

==========================  =========  =========  =========  =========
mode                        first      straps     gain tree  gain tree
                            (WNS)      (WNS)      (WNS)      (TNS)
==========================  =========  =========  =========  =========
func                        -0.006     0.006      -0.006     -0.043
shift                       0.030      0.010      0.007      0.000
capture                     -12.318    -0.166     0.007      0.000
mbist                       -0.006     0.006      -0.006     -0.043
==========================  =========  =========  =========  =========

Hold is 0.012 ns or more in every mode, with ideal clocks. Hold repair,
the clock tree and routing are not run yet, so these figures leave out
clock skew and wire parasitics beyond placement estimates.
