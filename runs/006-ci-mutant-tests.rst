.. ============================================================================
.. 006-ci-mutant-tests.rst  CI after the tests for surviving mutants
.. ============================================================================

=============================================
006 CI after the Tests for Surviving Mutants
=============================================

Three of the eight survivors of run 005 now fail a bench run: a failed
ingress epoch under open egress epochs of several streams (mutant 4), a
core reset swept over a key load (98) and the memory BIST duration (104).
CI then ran on a clean clone of commit 78e59a7 and passed all six steps in
15 min 14 s, with the top's synthesis beside the lane flow.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 648 s
   figures: bench_flit_mbps=9143 bench_latency_cycles=37
   ci: 6 passed, 0 failed

The mutant scores are given below.

==================  ========  =========
draw                run 005   run 006
==================  ========  =========
all modules         26 of 30  27 of 30
control logic       16 of 20  18 of 20
==================  ========  =========

Five survivors remain. Four have no effect at the ports: lane 4's
bank-clear release synchroniser and lane 2's clear address shorten one
lane's clear, which the other seven lanes hide in ``STATUS.ready``, and the
skipped words are always written again before they are read; the top's
group clock multiplexer drives flops held in clear outside test mode; the
egress epoch-bank entry index after a core reset is read only through
entries that the clear has zeroed. The fifth (94, a tag-engine phase bit)
needs a power step and a chain step to start in one cycle, which no run
arranges yet.

The placed lane and the top's netlist repeat run 005.
