.. ============================================================================
.. design_review.rst  review findings, fixes and covering tests
.. ============================================================================

=========================
Surigao-IDE Design Review
=========================

1. Scope
========

The architecture plan was reviewed against the block owner's requirements
before design work began, and a second review of the plan followed. Each
row below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. The covering item is named once it
exists; "planned" marks one that is written into the test plan but has not
run yet. Test names are testbench runs (``+test=NAME``), lane unit tests, the
protocol models and the sign-off configurations.

2. First Review
===============

The findings of the first review are listed below.

====  ========  ===============================================================  ==============================================================  ==================================================
id    severity  failing case                                                     fix                                                             covered by
====  ========  ===============================================================  ==============================================================  ==================================================
R1    serious   Ingress bank port overrun: 15 round keys and ``Hin^8`` per       Round key 0 and ``Hin^8`` of both ingress sets in lane key      ``workload``, ``single_stream``; lane assertion
                block on a one-word port slip block starts, the fifth block      registers; each egress schedule split over pairs A and B.       that no two round-key reads meet on a port
                leaves at 40 cycles.
R2    serious   Service blocks never get lane time, so tags are unmasked or      Rows alternate on every accepted flit; MAC and key-switch       ``workload`` (every tag checked, pending key
                data is delayed past 39 cycles.                                  flits give their row a whole slot in both engines.              loaded and switched under traffic)
R3    serious   Counting only data payload gives 8,605 MB/s against 9,100.       ``flit_mbps`` counts every processed flit.                       ``workload``, goal ``bench_flit_mbps``
R4    serious   Destination tag outside the MAC allows silent re-routing.        Headers form each epoch's AAD.                                  ``skid`` (altered tag poisons every covering
                                                                                                                                                 egress tag)
R5    serious   Key-derived state leaks through functional outputs during the    Every functional output held with ``scan_out``. The lanes'      ``testmode``; shift simulation on the final
                flush.                                                           whitening registers and the tag engine's power base are         lane netlist (run 015); key cone check
                                                                                 key-zone flops.                                                 (``scripts/key_cones.tcl``) passes on the
                                                                                                                                                 final lane (run 015) and the final top
                                                                                                                                                 (run 027); top shift simulation on the
                                                                                                                                                 final netlists (run 027)
R6    serious   A failed compare reaches only waiting tags, so a stream closing  Open-epoch poison flops beside the tag registers, set in the    pipeline model; ``skid`` (failure while streams
                two cycles later leaves with a good tag.                         cycle of the compare.                                           close); ``protocol`` (EXACT_POISON,
                                                                                                                                                 FORWARD_AT_CLOSE, TAG_AT_CLOSE)
R7    serious   Spine of 14 um exceeds the 12 um channel limit.                  Spine 12 um, block about 636 x 146 um.                          floorplan check on the placed top (planned)
R8    serious   Contiguous reserved M6 band drops about 2% inside a lane.        Reserved stripes spread over the lane height.                   lane ``ir`` check, 0.47% against 0.6% (run 015);
                                                                                                                                                 floorplan check of the stripe share
R9    minor     First lane outline too small for its cells.                      Outline from the first synthesis: 179.712 x 89.856 um at 48%.   runs 001 and 005 (lane outline from its first
                                                                                                                                                 synthesis)
R10   minor     Lockup between groups 0 and 2 opens at the capture edge.         Chains cross only between neighbouring groups.                  no chain crosses groups (chain description);
                                                                                                                                                 shift-mode hold met in the lane sign-off (run 015),
                                                                                                                                                 missed at the top by 24 ps (run 027, pending)
R11   minor     Bank clear needs ``core_clk`` in test mode.                      See N2 below: the clear flag holds the read force until a       ``testmode`` with ``core_clk`` stopped. The
                                                                                 later clear has ended.                                          register-file models' census of words holding
                                                                                                                                                 data must read zero after test-mode entry,
                                                                                                                                                 MBIST exit and the core resets that follow.
R12   minor     MBIST reads zeros behind the read force.                         Force after the MBIST compare tap.                              ``mbist``; MBIST simulation passes on the final lane
                                                                                                                                                 netlist (run 015), fails on a stuck bit
R13   minor     Latency measured to presentation, not transfer.                  ``latency_cycles`` counts to valid and ready.                   ``workload``, ``backpressure``
R14   minor     ``ROUND_UNITS`` chosen by size could add logic no function       Kept, with the gain of each value recorded.                     run 005 (46,013 against 60,226 cells)
                needs.
R15   minor     Macro orientation rule fails in the flat frame.                  Rule stated in the lane's frame.                                floorplan check on the lane
R16   minor     Tag expression incomplete.                                       Full expression in the design specification, section 4.2.       reference model against published vectors;
                                                                                                                                                 testbench tag checks
====  ========  ===============================================================  ==============================================================  ==================================================

3. Second Review
================

The cases of the second review are listed below.

====  ========  ===============================================================  ==============================================================  ==================================================
id    severity  failing case                                                     fix                                                             covered by
====  ========  ===============================================================  ==============================================================  ==================================================
N1    serious   Outputs released group by group: after 400 pulses of one test    All outputs are released together, after 400 consecutive        ``testmode`` (400 pulses of ``test_clk_0`` alone
                clock, a capture pulse loads S-box outputs of key-derived        shift cycles in which all four test clocks pulsed; a capture    keep the hold, and a shift or capture pulse
                state from another group, which then shifts out.                 pulse restarts the count.                                       of ``test_clk_3`` alone restarts the count)
N2    serious   Keys survive test mode when the tester stops ``core_clk``: the   A clear flag, set asynchronously by ``test_mode`` or            ``testmode`` with ``core_clk`` stopped
                read force ends with ``test_mode`` and the bank still holds      ``mbist_en``, forces bank reads to zero until a full clear
                round keys.                                                      that started after both fell has ended.
N3    serious   Egress MAC flits follow data of the next epoch, so "a MAC flit   Every data and MAC flit on ``flit_out`` carries its epoch       ``workload`` checks egress epochs by header
                closes an epoch" mis-assigns flits at a receiver.                number and key set; receivers assign flits by these fields.     fields; ``protocol`` (STREAM_TAG_LIMIT, MAC flits
                                                                                 The input port keeps the link order and checks the fields.      held back over four closes of one stream).
                                                                                 With both tag pairs taken, an epoch whose stream has a MAC      Open: ``flit_in`` still takes flits in link
                                                                                 flit waiting stays open, so no number is reused.                order, so one engine cannot feed another
N4    serious   No rule closes egress epochs, and either natural rule needs      At most two egress closes per ingress MAC flit, streams with    ``workload``; message model; ``protocol``
                more masks than a MAC flit gives.                                a switch request first, then the oldest; ingress epochs of 32   (OLDEST_FIRST, KEYSW_IN_ORDER, DEFER_CLOSE)
                                                                                 to 64 data flits; four waiting tags and a job queue of four.
N5    minor     Aligned capture clocks switch every flop on one edge and race    The tester pulses one group's test clock per capture cycle.     capture timing in sign-off (planned); test
                between tester pins.                                             The capture constraints keep the clocks aligned, which is       description hand-off (planned)
                                                                                 conservative for both setup and hold.
N6    serious   The first hash key has no service slot after reset.              The key expander computes ``H = E(K, 0)`` and its powers        ``keys``; ``workload`` after reset
                                                                                 itself; a key is reported loaded only when they are written.
====  ========  ===============================================================  ==============================================================  ==================================================

4. Findings from Runs
=====================

The layout runs found the case below, which neither review covered.

====  ========  ===============================================================  ==============================================================  ==================================================
id    severity  failing case                                                     fix                                                             covered by
====  ========  ===============================================================  ==============================================================  ==================================================
L1    serious   The top's global route does not converge: 1,340 to 1,460 top     Narrower buses across the spine, assembled in registers under   global and detailed route of the top (runs 016,
                nets cross every lane column, against about 1,500 horizontal     the columns at no flit latency (bank writes in two 64-bit       022 and 025 to 030); open until the top's       
                tracks there (the spine's M2, M4 and M6 and the lanes' reserved  beats, H in four 32-bit beats, slot text and ingress counter    route ends clean; run 030's violations stand
                M6 stripes). After one pass, M6 is 87% used and 1.0 million      fields in two beats). Every long net is a trunk with one        under the lanes' densest pins
                track overflows remain around the spine.                         repeater a channel on a reserved stripe or on a band of the
                                                                                 routing strips of 44 rows added along the south and north
                                                                                 edges (block 216.3 um high).
====  ========  ===============================================================  ==============================================================  ==================================================
