.. ============================================================================
.. 019-coverage.rst  coverage of both levels and the tag-combiner bench
.. ============================================================================

==========================================
019 Coverage and the Tag-Combiner Bench
==========================================

Coverage of both levels was read on fb3ae86 with::

   signoff run signoff/surigao_ide.toml -j 4 --only lock,design,bench,coverage --out build/signoff/cov
   signoff run signoff/ide_lane.toml -j 4 --only lock,design,bench,coverage --out build/signoff/cov_lane

Both levels passed the bar of 90% before any change. The lane's
configuration runs the top's testbench and counts the lane's modules in
all eight lanes.

=====  =======================  =======================  =====================  =====================
level  lines, fb3ae86           branches, fb3ae86        lines, b8b2909         branches, b8b2909
=====  =======================  =======================  =====================  =====================
top    99.36% (2,028 of 2,041)  99.54% (1,090 of 1,095)  100% (2,033 of 2,033)  100% (1,090 of 1,090)
lane   99.54% (655 of 658)      99.55% (447 of 449)      100% (655 of 655)      100% (446 of 446)
=====  =======================  =======================  =====================  =====================

Two branches of the output hold counter were not reached: a pulse of
``test_clk_3`` with ``scan_en`` low, and a shift pulse of ``test_clk_3``
with no wave arriving. The ``testmode`` run now shifts 200 cycles, shifts
``test_clk_3`` alone for two cycles, shifts 200 more and pulses
``test_clk_3`` alone in capture, and then expects the hold to last 399
further cycles, with random data on ``scan_in`` so that an early release
shows on ``scan_out``. The bench's own count of shift cycles also restarts
at a partial shift cycle, as the interface specification, section 8.2,
states. Two edited copies of ``ide_test_control.sv``, one that ignores the
partial shift and one that ignores the capture pulse, each fail the run
with the outputs released 200 cycles early.

The other gaps have no input that reaches them, and are excluded in the
two configurations.

====================  ======  =================================================================
module                level   reason
====================  ======  =================================================================
``ide_mbist``         both    The register-file models never return a wrong bit, so the fail
                              flag is never set. The failing case runs on the lane netlist with
                              stuck-bit models (``tb/netlist/run_mbist.sh``).
``ide_key_expander``  top     The load state machine has six states in three bits, and its
                              ``default`` arm serves only the two unused codes.
``ide_tag_aad``       top     The arm for a second header placed without being current cannot
                              be taken, because that header always follows a first header,
                              which takes the arm above. The arm is dead code.
``ide_aes_sbox``      lane    The inverse table lists all 256 codes of its selector, so its
                              ``default`` is never reached.
====================  ======  =================================================================

Bench and CI
============

The testbench's eleven runs take 25.9 s together on the top and the lane
configuration's ten take 19.3 s, against 40 s. ``make bench`` now runs
lock, design, bench, coverage and mutants on both levels. A first run with
the levels one after the other took 21 min 49 s, with a two-thread
Verilator build beside it for about eight minutes. On b8b2909, with the
lane's run started beside the top's on three threads of its own,
``make bench`` took 16 min 1 s, the top 16 min and the lane 14 min. Both
runs shared the machine with other jobs at a load of 5 to 11, and neither
had the lane flow beside it as in CI. CI was not run. It waits for the
bench after its flow steps, so it should take the longer of those steps
and about 16 minutes.

The mutant scores of the second run are given below. The first run gave
the same.

======================  ===================  ===================
draw                    top                  lane
======================  ===================  ===================
all modules             26 of 30 (86.7%)     27 of 30 (90%)
control logic           17 of 20 (85%)       18 of 20 (90%)
======================  ===================  ===================

The figures equal those of CI on 2c1a66e for the top and of run 015 for
the lane. The top's survivors are 7, 16, 28 and 29 of the whole draw and
98, 99 and 109 of control logic, and the lane's 9, 20 and 25, and 101 and
106.

Tag-combiner bench
==================

``tb/tag/run.sh`` no longer compiled, because the tag combiner now takes
``test_mode``, ``core_clk`` and ``key_clear_n`` for its key-zone power
base, and gives each lane column its own read entry through a column
register (``lane_hash_kind``, ``lane_hash_addr``). The bench ties
``test_mode`` low, clocks the power base with the bench clock, clears it
with the reset, and reads each lane's entry from its column's register at
the request. All eleven runs pass (eight mixed seeds, sustained, skewed
and the storm of short epochs), in 19 s with the build, and eight more
mixed seeds (9 to 16) pass as well. The bench found no fault in the RTL.
