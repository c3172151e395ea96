.. ============================================================================
.. 005-ci-dry-run.rst  CI from a clean clone, top and sizing syntheses
.. ============================================================================

=====================================================
005 CI from a Clean Clone, Top and Sizing Syntheses
=====================================================

CI (``bash .ci/run``) ran on a clean clone of commit 2a16c81 with an empty
HOME and a read-only copy of the locked limits beside it. All six steps
passed in 16 min 39 s, with the testbench and its mutants beside the lane
flow.

.. code-block:: text

   === lane placement: passed in 716 s
   === lane floorplan: passed in 2 s
   === lane early signoff: passed in 87 s
   === top synthesis: passed in 79 s
   === top early signoff: passed in 115 s
   PASS  bench        18 of 18 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 646 s
   figures: bench_flit_mbps=9143 bench_latency_cycles=37
   ci: 6 passed, 0 failed

The placed lane repeats run 004 exactly at eight threads.

.. code-block:: text

   func     setup_wns -0.006 setup_tns -0.043 hold_wns 0.012 hold_tns 0.000
   shift    setup_wns 0.007 setup_tns 0.000 hold_wns 0.012 hold_tns 0.000
   capture  setup_wns 0.007 setup_tns 0.000 hold_wns 0.012 hold_tns 0.000
   mbist    setup_wns -0.006 setup_tns -0.043 hold_wns 0.012 hold_tns 0.000

The floorplan check was seen to fail on a bad input: one epoch-bank macro
of the placed lane turned to R90 and left unfixed gave exit status 1.

.. code-block:: text

   FAIL  macros_legal           u_epoch_bank/g_macro\[0\].u_macro is PLACED
   FAIL  macro_orientation      u_epoch_bank/g_macro\[0\].u_macro R90
   FAIL  macro_pin_side         u_epoch_bank/g_macro\[0\].u_macro (42 in the keep-out, 143 cells beyond)

Eight mutants survived within the bars (26 of 30 and 14 of 20 must be
caught). Each needs a better test: a constant in the egress poison record,
a lane's bank-clear release synchroniser and clear address, a lane's group
clock multiplexer, a tag-engine phase bit, the key port's done level, the
core reset into the egress epoch numbers, and the BIST done collection.

Top synthesis
=============

The top, with the shrunk tag combiner and the lanes as black boxes, came to
79,172 cells, 18,804 of them buffers and ties, so about 60,400 logic cells
against the 54,000 that the size check allows. The largest units are given
below.

==============================  =======
unit                            cells
==============================  =======
tag engine with its multiplier  12,874
key expander                    10,347
tag AAD accumulators            8,894
reassembly                      7,798
egress epoch control            7,534
front                           6,880
tag egress unit                 5,142
==============================  =======

Sizing parameter
================

``make synth-lane-two-units`` synthesized the lane with ``ROUND_UNITS`` = 2
with the same settings. The counts are given below.

=================  =======  ====================================
``ROUND_UNITS``    cells    against the limit of 52,000
=================  =======  ====================================
1                  46,013   used
2                  60,226   over
=================  =======  ====================================

The second unit is used only when both phases of the first are busy, which
one slot every 14 cycles never causes, so it adds 14,213 cells and no
sustained throughput. One unit is nearest the planned 26,000 and stays the
choice.

Not run
=======

Clock trees, routing, the lane's timing views, the top's floorplan and every
whole sign-off run are left for the next pass.
