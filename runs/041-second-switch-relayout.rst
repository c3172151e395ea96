Run 041: the second key switch repair, and the top laid out again
=================================================================

Question
--------

The reassembly keeps one key-switch flit without a MAC flit per stream.
Under backpressure a stream could take a second switch at a close without
a tag pair while the first one's key-switch flit still waited for the
output queue. The second request merged with the first and overwrote its
key set, so only one key-switch flit left, naming the second set, and the
reassembly's own check (no such request for a stream with a switch
pending) failed. Does the repaired top still read as run 040's did?

Repair and test
---------------

==========  ==============================================================
commit      change
==========  ==============================================================
62beda6     epoch control takes a switch, at a close or at an ingress MAC
            flit, only while the stream has no key-switch flit waiting to
            enter the output queue; interface 4.2 says so
b27494e     the bench's stream model follows a second switch of a stream
            requested or loaded before the first one's key-switch flit is
            seen, each with its own key and set, and the ``tag_pairs`` run
            gets the case of the failing input (SECOND_SWITCH)
==========  ==============================================================

The pending bit reaches epoch control at most four cycles after the
request, and closes are at least seven cycles apart, so the one rule
covers both switch paths. The second switch is now taken at the stream's
first close after its first key-switch flit has entered the output queue.
On the RTL before the repair (the egress epoch control of 229e51a) the
case stops on the reassembly's check five cycles after the second close,
on every seed tried (1 to 8, 11 and 23). With the checks off the bench
reports the merged flit:

::

  MISMATCH cycle 31546: stream 2 key-switch flit names set 1, but the oldest switch still expected makes set 0 current
  MISMATCH cycle 34258: SECOND_SWITCH: stream 2 sent 1 key-switch flits, expected one to set 0 and then one to set 1
  BENCH FAIL 18 mismatches

With the repair both key-switch flits leave in order (seed 1):

::

  TRACE cycle 31546 out stream 2: type 2 tag 0 epoch 0 poison 0 set 0 ...
  TRACE cycle 32622 out stream 2: type 1 tag 0 epoch 1 poison 1 set 0 ...
  TRACE cycle 32624 out stream 2: type 2 tag 0 epoch 0 poison 0 set 1 ...
  TRACE cycle 32955 out stream 2: type 1 tag 0 epoch 0 poison 0 set 1 ...

Every one of the twelve runs passes on 62beda6 with seeds 1 to 8, 11 and
23. The top's bench, coverage and mutants checks of sign-off (``--only
lock,design,bench,coverage,mutants -j 2`` at b27494e, beside the detailed
route) pass: 20 of 20 items, 9,143 Mb/s and 37 cycles, 100% of lines and
branches, mutants 26 of 30 (19 of 20 in control logic), as in run 040.
The ``tag_pairs`` run grows from 27,148 to 34,564 cycles. Two changes to the model go with the case and loosen it where noted
below: data flits sent while the output queue is known to be full count
as output drops at once, and, only while the tag pairs may fill, a new
egress epoch may skip one epoch number for each such lost flit, which
counts as a lost tag and requires the stream's next MAC flit to be
poisoned.

Lane
----

The lane's RTL and scripts are unchanged, so run 040's lane, its abstract
and its timing views serve the top. The first start of the top's flow
(at 62beda6) reran the lane's extraction, because that rule compares the
extraction script by date and the checkout is new, and then its first
repair stage, which gave a database of the same size as run 040's. It
was stopped there, and the top was taken on with every lane file held
(``make -o`` on each file in the lane's build folder).

Top
---

``make route-top`` took the top from synthesis (62beda6, run 040's
lanes). The figures are the stages' own, worst setup at SS in func:

=============  ==================================  ==================
stage          run 041                             run 040
=============  ==================================  ==================
placement      -0.216 ns (TNS -0.653 ns)           -0.151 ns
stitch         -0.208 ns (TNS -0.641 ns), shift    -0.096 ns, shift
               +0.4 ps                             the same
clock trees    -0.294 ns (TNS -24.0 ns), 12,939    -0.187 ns, 13,288
               hold buffers                        hold buffers
global route   -0.713 ns (TNS -356.4 ns), hold     -0.725 ns (TNS
               -57 ps, overflow 164,272            -370.7 ns), 153,680
=============  ==================================  ==================

The worst path at global route runs from the reassembly's ``mac_sent``
register in the east column to epoch control's MAC flit count in the
west, 0.94 ns of it over four trunk hops:

::

  u_flit_path/u_reassembly/mac_sent$_SDFF_PN0_/CLK                  846.4
  u_flit_path/u_epoch_control/u_egress/trunk6432/Y       631.5   1630.7
  u_flit_path/u_epoch_control/u_egress/trunk6431/Y       157.4   1788.1
  u_flit_path/u_epoch_control/u_egress/trunk6430/Y       161.0   1949.1
  u_flit_path/u_epoch_control/u_egress/trunk6429/Y       156.0   2105.1
  u_flit_path/u_epoch_control/u_egress/waiting[2][1]$_DFFE_PP_/D  2344.8
  slack (VIOLATED)                                                -713.3

It is one of the one-cycle paths across the block that runs 032 to 040
found and that need a register stage in the RTL. The ``keysw_direct_q``
registers of run 040's worst path follow at -702 ps.

The detailed route followed on 14 threads and ran its six passes in 2 h
46 min, with only the bench checks beside it, at a peak of 31.9 GB.

=====  ==========  ==========
pass   run 041     run 040
=====  ==========  ==========
0      107,010     101,110
1      23,580      21,843
2      20,110      18,294
3      8,601       7,367
4      6,719       6,364
5      6,139       5,816
=====  ==========  ==========

2,232 of the 6,139 are shorts (M2 1,044, M4 658, M3 337, M6 137, M5 51,
M7 5), with 71 cut shorts, 2,254 end-of-line keep-outs and 673 metal
spacings. 3,810 markers stand in the spine (y = 101.5 to 112.5 um), 2,571
of them at x = 20 to 100 um, where the west column meets lane column 0, as
in runs 032 to 040. The nets that they name most are again
``lane_slot_in_ctr_in`` (466), the front's ``ingress_beat`` (260) and
``lane_bank_data`` (218).

Sign-off of the routed top
--------------------------

Sign-off ran on run 041's final top from tree 92cb05b in four parts side
by side, each with its own ``--out`` (the first part's checks at ``-j 4``,
clocks at ``-j 4``, drc at ``-j 5``, lvs and routing at ``-j 2``):

==========  ======  ==========================================================
check       status  reading
==========  ======  ==========================================================
lock        pass
structure   pass    7 of 7 items
placement   pass    4 of 4 items
equiv       pass    6 of 6 items
grid        pass    7 of 7 items
macros      pass    7 of 7 items
power       pass    4 of 4 items
parasitics  pass    3 of 3 items
corners     pass    17 of 17 items
clocks      pass    every clock pin within its slew limit and port skew met
                    in every mode and corner; the check failed only on the
                    pending row with no miss under it, now removed (run 040:
                    3 clock pins over the limit at TT)
size        open    58,482 cells against 54,000 (run 040: 58,335)
crossings   open    16 of 17 items: chains 137 and 152 end on the register
                    port's request synchroniser's first stages, which then
                    also drive ``scan_out`` in capture (new row in
                    ``signoff/pending``)
rtl         open    407 of 13,339 registers, as in run 040
ir          open    ``tool:`` row, 6.2519% on VDD and 4.8853% on VSS at the
                    lanes' centre lines, unchanged
slack       open    59 of 84 items: func setup -1.108 ns at SS over 2,826 of
                    26,494 endpoints (u_lane_4 hash_data to the tag
                    combiner's chain), TT -0.851 ns, FF -0.700 ns; hold -12
                    ps at SS and -40 ps at FF (853 endpoints); shift setup
                    -0.938 ns at SS; recovery -0.321 ns at SS on 6
                    endpoints of the column key reset synchronisers
electrical  open    1,900 slew pins at SS, 1,570 at TT, worst 1.647 ns
drc         open    12 rule items fail: M4.W.3 5,380 markers (``tool:`` row)
                    and 762 others, M4.S.2 292, M4.AUX.3 192, M4.S.1 160,
                    M5.S.2 60, M6.S.2 26 and fewer on M3, M5, M6 and V3
==========  ======  ==========================================================

sdc (43 of 43), constrained (33 of 33) and exceptions (3 of 3) pass.
levels fails: the lane's sign-off report (run 040, 75697f7) says PASS but
names ``rtl/top/ide_epoch_egress.sv`` among its inputs, which 62beda6
changed, so the lane's sign-off must run again at this commit although
its layout is unchanged. That run was started at the end of the session.

Against run 040 the top reads about the same: func setup is 0.18 ns
better, recovery 0.23 ns worse, and the clocks check now passes.

Not run or not met
------------------

- The lvs and routing part was ended by the kernel's out-of-memory killer
  25 minutes in, while four sign-off runs and an extra crossings run
  shared the machine (its Python process held 12 GB); routing alone was
  started again at the end and lvs was not. the project's own
  checks (check-ir-top, check-targets-top, sim-top-final, check-cones-top,
  check-shift-ir-top, the chain description and flat timing) were not run
  on it. Their last figures are run 040's. ``doc/scan_chains_top.rst``
  still describes run 040's chains.
- ``.ci/run`` on a clean clone of 7d64c4d with an empty HOME passed, 8
  steps, beside the end of the top's sign-off. The commits after it change
  the README and this record only.
- The model's two loosenings for the case stay listed: a new egress epoch
  may skip one number per lost flit while the tag pairs may fill, and a
  switch taken at an ingress MAC flit for a stream with no open epoch is
  not tracked as taken, so a load after it and before its key-switch flit
  would be modelled as replacing its key (no run does this).
- The extraction rules compare their script by date, not by content, so
  a new checkout restarts the lane's repair stages unless its files are
  held.
