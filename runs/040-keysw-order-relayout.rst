Run 040: the key-switch order repair, and both levels laid out again
=====================================================================

Question
--------

Under backpressure the key-switch flit of a switch without a MAC flit
could leave after the MAC flit of the stream's next epoch, which already
carries the new key set. A receiver that makes the pending set current on
the key-switch flit then fails that epoch and every later one. The
reassembly inserted such a key-switch flit only while no MAC flit of any
stream was offered, and nothing held back a MAC flit under the set that a
pending switch makes current. The machine and its build folder had been
replaced, so both levels start from an empty build. Does the lane still
sign off at this commit, and what does the top read with every repair in?

Repair and test
---------------

==========  ==============================================================
commit      change
==========  ==============================================================
2938af1     a MAC flit whose stream has a direct switch pending, under
            that switch's new set, waits in its tag entry, and the pending
            direct key-switch flits are inserted first; interface 4.2
            states the order
75697f7     the bench's receiver follows the key-switch flits for its
            current set in every run, and the ``tag_pairs`` run gets the
            case of the failing input, once for a switch at a close without
            a pair and once for a stream with no open epoch
==========  ==============================================================

Both switch paths raise the same pending flags in the reassembly, so the
one rule covers both. On the RTL before the repair (351b837) the
``tag_pairs`` run fails on both paths and the other eleven runs pass:

::

  MISMATCH cycle 26011: stream 6 MAC flit under key set 0 ahead of the key-switch flit to that set (receiver's current set 1): type 1 tag 0 epoch 0 poison 1 set 0 ...
  MISMATCH cycle 26013: stream 1 MAC flit under key set 1 ahead of the key-switch flit to that set (receiver's current set 0): type 1 tag 0 epoch 0 poison 0 set 1 ...

With the repair, ``make bench`` at 75697f7 passes every check of both
levels: the top's bench 20 of 20 items (twelve runs, 38.7 s together under
the flow's load), coverage, and mutants 26 of 30 (19 of 20 in control
logic) at the top and 28 of 30 (18 of 20) in the lane. The ``tag_pairs``
run grows from 24,376 to 27,148 cycles. The case runs last in its run,
because the bench's stream model tracks a stream whose epoch lost its MAC
flit and had every data flit dropped one epoch number behind.

Lane
----

The lane's RTL and scripts are unchanged since df93784. ``make
route-lane`` laid it out from an empty build folder on 8 threads in 1 h
40 min, with little else running, and every stage repeated run 039's
figures: global route -27.4 ps, repair passes starting at -24.8, -62.5 and
+28.4 ps, 51,645 final cells.

``signoff run signoff/ide_lane.toml -j 3 --record`` on it passes every
check (``runs/040-signoff-lane.txt``): SIGNOFF PASS, 27 checks, setup
+0.024 ns and hold +0.0075 ns, IR 0.47% and 0.44%, 85.05 mW, the figures
in ``runs/signoff.csv`` unchanged. The project's own checks (``make -k
check-targets-lane check-shift-ir-lane check-cones-lane
doc/scan_chains_lane.rst sim-lane-final``) pass with run 039's figures:
``core_clk`` skew 77.2 ps at SS and 47.2 ps at FF, stagger groups 21.5 ps
or less, hold buffers 2.9%, no SLVT cell, shift IR drop 0.59% (slot 3,
VDD), key cones, and the MBIST and 16-chain shift simulations of the final
netlist. The chain description did not change.

Top
---

``make route-top`` took the top from synthesis (2938af1, the lanes of
this run). Its stitch stage stopped first with FLW-0032: the placement put
3,218 scan flops in the tiles of stagger group 1, whose eight chains take
at most 400 flops each. The stitch stage now gives a group's excess flops
on group 0's multiplexer to the smallest group, those nearest one of its
tiles first (85f006e): 18 flops, at most 0.49 um from a tile of group 2.
The lane, far below its groups' capacity, is not changed by it.

The figures are the stages' own, worst setup at SS in func:

=============  ==================================  ==================
stage          run 040                             run 038
=============  ==================================  ==================
placement      -0.151 ns (TNS -0.255 ns)           -0.150 ns
stitch         -0.096 ns (TNS -0.108 ns), shift    -0.136 ns, shift
               the same                            -0.057 ns
clock trees    -0.187 ns (TNS -17.6 ns), 13,288    -0.202 ns, 12,568
               hold buffers                        hold buffers
global route   -0.725 ns (TNS -370.7 ns), hold     -0.820 ns (TNS
               -48 ps, overflow 153,680            -394.8 ns), 160,664
=============  ==================================  ==================

The worst path at global route runs from the core reset synchroniser in
test control through epoch control's reset gating to its
``keysw_direct_q`` registers, 1.13 ns of it over three trunk hops (570,
205 and 184 ps) across the block:

::

  u_test_control/u_core_reset/sync_rst_n$_DFF_PN0_/CLK              826.8
  wire12068/Y (BUFx16f_ASAP7_75t_L)                       37.9   1255.4
  trunk7127/Y (BUFx16f_ASAP7_75t_L)                      570.2   1825.6
  trunk7126/Y (BUFx16f_ASAP7_75t_L)                      204.7   2030.3
  trunk7125/Y (BUFx16f_ASAP7_75t_L)                      184.4   2214.7
  u_flit_path/u_epoch_control/keysw_direct_q[4]$_SDFF_PN0_/D    2383.6
  slack (VIOLATED)                                               -724.9

These are the one-cycle paths across the block that runs 032 and 033
found and that need a register stage in the RTL.

The detailed route followed on 14 threads and ran its six passes in 3 h
27 min. A CI run beside its second pass left the machine without free
memory and slowed that pass to 1 h 45 min before it was stopped.

=====  ==========  ==========
pass   run 040     run 039
=====  ==========  ==========
0      101,110     99,336
1      21,843      21,256
2      18,294      18,729
3      7,367       7,605
4      6,364       6,383
5      5,816       5,723
=====  ==========  ==========

1,986 of the 5,816 are shorts (M2 922, M4 578, M3 276, M6 159, M5 51),
2,217 end-of-line keep-outs and 630 metal spacings. 3,975 markers stand in
the spine (y = 101.5 to 112.5 um), 2,299 of them at x = 20 to 100 um,
where the west column meets lane column 0, as in runs 032 to 039. The
nets that they name most are ``lane_slot_in_ctr_in`` (411), the front's
``ingress_beat`` (308), ``lane_hash_data`` (189) and ``lane_bank_data``
(143). The repairs leave the routing problem where it was: the spine at
the west column needs its own fix.

Sign-off of the routed top
--------------------------

Sign-off on the routed top ran in two parts on the same build folder.
The first (tree c605f55, ``runs/040-signoff-top.txt``) read lock,
structure, placement, equiv, grid, crossings (17 of 17), power, macros,
parasitics and corners passing; size open (58,335 cells against 54,000);
rtl open (407 of 13,339 registers behind base_select and copy_entry, as in
runs 032 and 033); ir open as its ``tool:`` row (6.252% on VDD at
u_lane_2's centre line, 4.885% on VSS at u_lane_0's, run again and
unchanged); routing 4 of 34 items (5,804 markers, 1,998 shorts, 0 of
100,226 nets open); slack open (func setup -1.288 ns at SS over 2,739 of
26,494 endpoints, worst the key expander's load_state to epoch control's
``keysw_direct_q``; hold -16 ps at SS and -51 ps at FF in the AAD unit;
shift -0.983 ns at the key expander's hash_beat; recovery -0.089 ns);
electrical open (1,838 slew pins at SS, worst the front's
spine_close_count[57] at 1.522 ns).

The rest ran at f06eff2, where no input of the layout had changed
(``--only clocks,lvs,sdc,constrained,exceptions,levels -j 6`` and
``--only drc -j 3``, each with its own ``--out``):

==========  ======  ==========================================================
check       status  reading
==========  ======  ==========================================================
clocks      open    46 of 50 items: 3 of 13,314 clock pins over the 60 ps
                    slew limit at TT in every mode (78.0 ps at the key
                    expander's g_bank_column[1] register); port skew passes
                    in every mode and corner (core_clk 37.6 ps at SS against
                    50 ps; run 033: 52.96 ps)
lvs         open    338 shorts (VDD to VSS among them), 0 of 100,228 nets open
                    (run 033: 319 shorts)
sdc         pass    43 of 43 items
constrained pass    33 of 33 items
exceptions  pass    3 of 3 items; the five multicycle and false paths inside
                    one clock need the project's proof or assertion, as before
levels      pass    the lane's sign-off report says PASS
drc         open    15 of 18 items on 383 of 1,914 windows: M4.W.3 5,483
                    markers and 889 markers in 14 other items (M4.S.2 316,
                    M4.AUX.3 184, M4.S.1 168, V4 spacing 73, M5.S.2 62, M6.S.2
                    34 and fewer on M3, M5, M6 and V3 to V6)
==========  ======  ==========================================================

Of the 889 markers outside M4.W.3, 645 lie in the spine (406 of them at x
below 100 um, where the west column meets lane column 0) and 202 beside
the west edge's flit pins (x below 12 um): the places of the detailed
route's violations. Every one of the 5,483 M4.W.3 markers lies within
0.108 um of the centre of one of the lanes' M4 to M5 vias onto the
register files' supply pins (3,530 in each lane, placed in each lane's
orientation), traced by a short odb and Python script outside the tree,
so the ``tool:`` row's reason holds on run 040 as it did on run 030.

The project's own checks on the final top (``make -k -o
build/ide_lane/stitch.sha -o build/surigao_ide/stitch.sha`` with the
targets below; the ``-o`` keeps make from stitching again for the message
number that 18b7dfc changed in the stitch script, and every other stage's
input digest was compared and found unchanged):

======================  ======  ==============================================
check                   status  reading
======================  ======  ==============================================
check-targets-top       fail    core_clk skew 104.3 ps at SS over 13,274 sinks
                                against 100 ps (front column 1's text register
                                at 727.0 ps to the tag combiner's egress
                                stream_ids at 831.3 ps), 97.3 ps at FF; every
                                stagger group 98.3 ps or less at SS and 93.9
                                ps or less at FF; hold buffers 6.0%, SLVT 0%;
                                channels 11.664 um, spine 10.592 um, lane grid,
                                orientation, tracks, pin sides, layers and
                                power sources pass
check-ir-top            pass    0.96% on VDD and 1.14% on VSS at 719.0 mW
                                (lanes' pins 0.41% and 0.38%), against 1.8%
check-shift-ir-top      pass    after f06eff2: worst 1.54% (slot 1, VSS)
                                against 2.25%; before it the check stopped
                                with FLW-0067, because the lane's joined view
                                times a lane output such as bank_ready on
                                several test clocks
check-cones-top         pass    no key bit reaches a scan flop or an output
                                outside the stops
scan chain description  pass    160 chains, 9,263 top flops, eight lanes of
                                16 chains; top chains of at most 400 flops
                                (``doc/scan_chains_top.rst``, 15738e9)
sim-top-final           pass    four-state run, and the scan shift run of 160
                                chains over 464 shift cycles
flat-timing             fail    func setup -1.288 ns and hold -30 ps at SS,
                                -0.928 ns and -51 ps at FF; shift -0.983 ns
                                and -1.4 ps at SS, -0.518 ns and -34 ps at FF;
                                capture -0.983 ns and -44 ps at SS, -0.518 ns
                                and -55 ps at FF; mbist as func
======================  ======  ==============================================

So the top with every repair reads as run 033's did, with fewer misses
in clocks (port skew now met) and the same kinds elsewhere: one-cycle
paths across the block, the routing where the west column meets the
spine, and the cell count.

Not run or not met
------------------

- Every sign-off check of the top has now run on its final database
  (above); the top is not signed off. Its open items stand in
  ``signoff/pending`` with run 040's figures.
- A CI run (``.ci/run`` on a clean clone) started beside the detailed
  route was stopped when the two together left no free memory (the router
  holds 31 GB). CI then ran on c3e0a4a and passed in 1,281 s, and on a
  clean clone of f06eff2 with an empty HOME it passed again, 8 steps in
  23 min.
- The top's ``core_clk`` skew reads 104.3 ps at SS against 100 ps (own
  check); run 033's top read 92.7 ps.
- The top misses its placement target (-0.096 ns against -0.050 ns) and
  its global route reads -0.725 ns. Its cell count stays above its bar.
