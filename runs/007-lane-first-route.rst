.. ============================================================================
.. 007-lane-first-route.rst  first routed lane and its sign-off
.. ============================================================================

=======================================
007 First Routed Lane and its Sign-off
=======================================

The lane went from the stitched placement through clock trees, global and
detailed routing, a repair on extracted parasitics, fill and GDS, with the
scripts of commit 24a8cbd run stage by stage on one database. ``signoff run
signoff/ide_lane.toml`` then judged it in every mode at both corners.

Flow
====

The stages gave the figures below. Slack is the worst setup slack at the
slow corner in func, from placement estimates, global-route estimates or
the project's own extraction.

===================  ===========  ==========  =========================
stage                setup (ns)   hold (ns)   note
===================  ===========  ==========  =========================
placement            +0.000       +0.012      ideal clocks
stitching            2,367 flops in 16 chains of 135 to 159
clock trees          -0.011       +0.005      2,944 hold buffers
global route         -0.042       +0.005      overflow 0, 29% usage
detailed route       -0.023       +0.005      0 violations, 29 min
repair (ECO)         +0.006       --          22 cells resized
===================  ===========  ==========  =========================

The routed repair first tried buffering and stopped with RSZ-0074, because
the resizer rebuilds a net from its global route, which no longer matched
the detailed wires. The stage now only sizes cells and swaps their
flavour.

Sign-off
========

Twenty-two checks passed, among them lvs, drc, routing, equiv, rtl,
bench, coverage, mutants, clocks, sdc and power (84.8 mW in the workload).
Six failed.

.. code-block:: text

   FAIL  crossings    43540 crossings with no [[crossing]] entry (capture)
   FAIL  electrical   slew: 507 pins over; worst u_key_registers/hash_key_set[128]/SETN 2.241 ns
   FAIL  slack        setup/func/SS: -0.017262 ns; setup/shift/SS: -0.30544 ns,
                      slot_in_valid to input_text[62]/D; hold/capture/FF: -0.006897 ns, scan_en to SE
   FAIL  ir           drop/VDD: 3.7419 % (at most 0.6), 26.2 mV at u_epoch_bank/g_macro[0].u_macro
   FAIL  gatesim      fails from seed2: ide_tag_engine.sv:624: Assertion failed ... one_start
   ERROR record       runs/signoff.csv has no row for ide_lane

Diagnosis and fixes
===================

Each failure and the change that followed are listed below. The changes
are in commits e83ec68 and 473d3a7 and are judged in the next lane run.

==============  ==========================================  ===========================================
check           cause                                       change
==============  ==========================================  ===========================================
crossings       the four test clocks counted as unrelated   ``related_clocks`` names them, since the
                in capture                                  tester drives them from one source
electrical      one tie-high cell drove the unused set      one tie cell for each load, repaired after
                pins of 513 key-zone flops                  the first global placement
slack, func     sign-off's extraction read 23 ps worse      routed repair keeps a 30 ps setup margin
                than the flow's
slack, shift    datapath spine inputs were also timed from  each spine port is timed against the clocks
and capture     core_clk, across the 1 ns key-zone bound    of the registers behind it
slack, hold     scan_en had no budget in the flow, so its   the flow gives scan_en a budget for repair
                tree got no hold repair
ir              register-file current enters at one end of  M5 straps every 1.08 um over the macros,
                a 0.096 um M4 bar, up to 6 um from a via    every 2.7 um in the core (was 5.4)
gatesim         assertions sample the synchronized reset    open: the bench's power-on reset must make
                at the first edge, before it has cleared    an edge at time zero
record          no recorded figures yet                     recorded with the final lane run
==============  ==========================================  ===========================================

The standard cells' own worst drop was 4.2 mV (0.60%), at a clock buffer
between two M5 straps, which the closer straps also reduce.

Own checks
==========

``scripts/check_targets.tcl`` on this database gave a hold-buffer share of
2.9% of the cell area and no SLVT cell. Skew, taken from each sink's mean
of early and late arrival, was 45.5 ps or less in every stagger group and
62.7 ps for ``core_clk`` at the fast corner, but 102.7 ps at the slow
corner, from a group-0 flop at 318 ps to a register file's write clock at
421 ps. The register files sit on a macro tree of their own that the tree
builder made later than the flops. That miss is open.

``scripts/scan_chains.tcl`` traced all 16 chains on the stitched lane and
passed. On the placed lane before stitching, where every flop still loops
to its own output, it failed as it must::

   scan_chains: scan flop input_ctr_in\[10\]$_DFFE_PP_ is on no chain
