.. ============================================================================
.. 004-lane-placement-ci.rst  lane placement as CI runs it
.. ============================================================================

================================
004 Lane Placement as CI Runs It
================================

This run is ``bash .ci/run`` on the work tree, with the lane RTL as it then
stood (``ROUND_UNITS`` = 1). It is the flow that every landing repeats: the
testbench, the lane through placement with its floorplan check and early
sign-off, and the top's synthesis and early sign-off.

The lane closed to within 6 ps in every mode at SS with 5% OCV and the
uncertainties of the SDC, with ideal clocks and placement parasitics.

.. code-block:: text

   func     setup_wns -0.006 setup_tns -0.043 hold_wns 0.012 hold_tns 0.000
   shift    setup_wns 0.007 setup_tns 0.000 hold_wns 0.012 hold_tns 0.000
   capture  setup_wns 0.007 setup_tns 0.000 hold_wns 0.012 hold_tns 0.000
   mbist    setup_wns -0.006 setup_tns -0.043 hold_wns 0.012 hold_tns 0.000

The lane's figures are given below.

==============================  ==========================================
figure                          value
==============================  ==========================================
synthesized cells               46,003 (4,190 buffers), 10 register files
flops                           2,403 plain, 643 with asynchronous clear
scan flops                      2,367 swapped, 36 kept on ``core_clk``
placed cells                    46,177 (4,364 buffers), 2,363 taps
placed cell area                5,806 um2
utilization                     48.0% at the floorplan, 49.3% placed
threshold flavours              RVT 43,690, LVT 2,487, SLVT none
global placement                overflow 0.099, RUDY congestion 1.163
signal ports                    706, on M5 at the north edge
reserved M6                     468 of 1,404 tracks in 12 stripes
==============================  ==========================================

The floorplan check passed all ten items, and the early sign-off passed
lock, placement (taps), exceptions, constrained and sdc in every mode and
corner. The times of the steps are given below.

==============================  ==========
step                            time (s)
==============================  ==========
testbench                       180
lane synthesis to placement     601
floorplan check                 2
lane early sign-off             84
top synthesis                   67
top early sign-off              75
total                           1,009
==============================  ==========

The testbench step failed on the bench's own pending list, which still
held a row for a run that now passes, and on one open ``testmode``
mismatch. Hold repair, the clock tree, routing and the chains are not run,
so slack leaves out skew and routed parasitics.
