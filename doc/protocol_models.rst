.. ============================================================================
.. protocol_models.rst  Murphi models of epochs, tags and the step pipeline
.. ============================================================================

=================================
Surigao-IDE Protocol Models
=================================

1. Models
=========

The epoch, MAC and key-switch ordering of Surigao-IDE is checked with two
Murphi models in ``model/murphi``, verified with Rumur. Both are written at
the smallest size at which requests collide.

``ide_messages.m`` holds the messages of the interface specification,
section 4: ingress data, MAC and key-switch flits, the ingress tag check
with its result left free, egress epoch open and close at ingress MAC
flits, the tag hold until the covering ingress check, skid-mode poison of
waiting tags and open epochs, output-queue drops, ``KEY_SWITCH`` requests,
key-switch flits and key loads. Each step is one message, and a message
that its state does not expect stops the model. The epoch number and key set
that every data flit carries are checked from the receiver's side.

``ide_pipeline.m`` holds, cycle by cycle, one lane's egress accumulator and
hash port and the top's close and poison for one stream. It follows the
stalls and bypasses of the design specification, sections 3.4 and 4.3: steps
at least 7 cycles apart, a 4-cycle multiply, a one-cycle wait of the
``Hs^4`` read on pair B, the bypass to the entry being written, hash reads 48
cycles after the close and the one-cycle poison from a failed ingress
compare in every order against the close. Each step carries a small token
instead of its 128-bit value, so the model checks that every read sees every
earlier step of its epoch exactly once and in order.

The sizes of the two models are listed below.

===============================  ===================  =========================================
item                             ``ide_messages.m``   ``ide_pipeline.m``
===============================  ===================  =========================================
downstream streams               2                    1
egress closes per MAC flit       1                    free choice at each MAC flit
unchecked ingress epochs         at most 2            at most 2
egress tag registers             2                    2
output queue                     1 entry              not modelled
epoch number                     modulo 2             not modelled
ingress epoch ids                relative             modulo 3
epoch-bank entries               not modelled         2, alternating between epochs
step data                        not modelled         token modulo 2 and a generation bit
===============================  ===================  =========================================

With one close per MAC flit, two streams are the smallest size at which
closes collide, and the bound of four ingress epochs per egress epoch scales
to two. The epoch number runs modulo 2, so a repeated number and key set
appear with two tag registers, as they would with four registers and
numbers modulo 4.

2. Running the Models
=====================

``make model`` in the project root runs ``make -C model/murphi``. It
generates C with ``rumur --threads 2 --pack-state off --deadlock-detection
stuck``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs each model.
Logs are written to ``build/murphi``, and the target fails on any error, on
a cover that is never reached or when a model cannot be built.

``make -C model/murphi cases`` turns off one decided rule at a time (section
4) and expects a counterexample. The traces are left in
``build/murphi/cases``. A variant that finds no error fails the target. The
variants of cases 3 and 4 fail in two ways. The trace that ``make cases``
does not print comes from the same variant generated with ``--max-errors
3000``.

The results of ``make -C model/murphi`` on the project machine are given
below.

=====================  ============  ===========  ========  ======
model                  states        rules fired  time      result
=====================  ============  ===========  ========  ======
``ide_messages.m``     6,774,572     49,805,953   122 s     pass
``ide_pipeline.m``     4,467,627     19,143,303   170 s     pass
=====================  ============  ===========  ========  ======

State exploration takes about a minute in each run, and the liveness proof
takes the rest. All eleven variants of ``make -C model/murphi cases`` stop
on their counterexample, in 38 s together.

3. Properties
=============

The properties checked by the models are listed below.

=========  =========================================================================  ============
kind       property                                                                   model
=========  =========================================================================  ============
ownership  a tag register is released once, for an epoch of its stream and key set    messages
ownership  an epoch-bank entry and an ingress partial are not restarted before read   messages
data       an egress tag is poisoned exactly when a covered ingress epoch failed or   both
           one of its flits was dropped
data       every step and every hash read include each earlier step of the epoch      pipeline
order      a key-switch flit follows every MAC flit under the old key                 messages
order      a data flit's epoch number and key set name no epoch whose MAC flit waits  messages
order      a hash read starts within 8 cycles of its request                          pipeline
liveness   every waiting tag can leave                                                both
liveness   an egress epoch spans at most the scaled bound of ingress epochs           messages
liveness   a loaded switch request is taken within the scaled bound of MAC flits      messages
=========  =========================================================================  ============

An egress MAC flit leaves only with no data flit waiting, so it follows
every data flit of its epoch by construction. A data flit still in the lanes
when its epoch's tag is released would break this, and the model relies on
the tag's read wait (48 cycles) being longer than the flit latency (36 to 39
cycles).

Covers make sure that the runs reach the collisions: an ingress check later
than the next MAC flit, an egress epoch left open by a MAC flit, a switch
request left waiting, a key-switch flit behind a MAC flit, every tag
register in use, a step read in the cycle of the previous write to its
entry and a hash read that waits for the bank port.

4. Decided Rules
================

The specification leaves the points below open or contradicts itself on
them. Each is a constant in its model and is turned off by ``make cases``.
The case numbers refer to section 5.

======================  =====  ==============================================================
rule                    case   decision
======================  =====  ==============================================================
``OLDEST_FIRST``        1      A MAC flit closes the oldest open epochs. A requested switch
                               is taken at the MAC flit that closes its stream's epoch, or
                               at the next MAC flit if the stream has none.
``KEYSW_IN_ORDER``      2      The key-switch flit of a switch without a close follows every
                               waiting MAC flit of its stream.
``LOAD_AFTER_TAGS``     3      A load into a pending set waits until no ingress check and no
                               egress MAC flit under that set is outstanding.
``EXACT_POISON``        4      Open epochs and tag registers record each ingress epoch they
                               hold flits of, and a failure poisons exactly those.
``DEFER_CLOSE``         5      With both tag pairs taken, the engine leaves open an epoch
                               whose stream has a MAC flit waiting, and the younger close
                               behind it, and closes any other without a MAC flit. The
                               message model defers every close that finds no free tag
                               register.
``STREAM_TAG_LIMIT``    6      An epoch is not closed while three earlier epochs of its
                               stream wait for their MAC flits.
``BANK_SLOT_ROTATES``   7      The epoch-bank entry of a stream advances at every close and
                               is not reset by a key switch.
``PARITY_BY_SEQUENCE``  8      The ingress partial parity is bit 0 of the ingress epoch
                               sequence number, which a key switch does not reset.
``BYPASS``              9      The bypass of section 3.4 is kept, because a hash read takes
                               the epoch-bank read port ahead of a step.
``FORWARD_AT_CLOSE``    10     A failure in the cycle of a close reaches the new tag register.
``TAG_AT_CLOSE``        11     The tag register, with its poison bit and ingress record, is
                               written in the cycle of the close.
======================  =====  ==============================================================

An ingress MAC flit that is ignored for lack of a current ingress key still
marks an epoch boundary, so a key-switch flit right after it is legal. This
rule has no variant.

The order of the epoch-bank read port is a design choice, ``HASH_READ_FIRST``
in ``ide_pipeline.m``. With hash reads first, the bypass is needed (case 9).
With steps first, the model passes without the bypass, and the cover of a
step read in the cycle of a write is never reached, so the bypass would
never be used. Hash reads start within 8 cycles in both orders.

5. Counterexamples
==================

5.1 Close order starves the oldest epoch
----------------------------------------

The model (``OLDEST_FIRST`` off) shows that closing switch-requested streams
first keeps an older epoch open without limit:

1. Streams A and B have current keys. A data flit for A opens epoch A1, then
   a data flit for B opens epoch B1.
2. A pending key is loaded for B and ``KEY_SWITCH[B]`` is written.
3. MAC flit 1 closes B1 because of its switch request. A1 stays open.
4. A data flit for B opens B2. A pending key is loaded for B and
   ``KEY_SWITCH[B]`` is written again.
5. MAC flit 2 closes B2. A1 now spans three ingress epochs against the
   scaled bound of two.

At full size, two streams that switch at every MAC flit take both closes.
Ingress epochs of 64 flits last 455 cycles, which leaves room for two loads
of about 200 cycles. The oldest epoch then passes the four ingress epochs
and 256 flits of interface section 4.2, its ingress ids wrap modulo 8 and
its 9-bit flit count can overflow.

5.2 Key-switch flit overtakes a waiting MAC flit
------------------------------------------------

The model (``KEYSW_IN_ORDER`` off) sends the key-switch flit of a switch
without a close at once:

1. Stream S has a current key. A data flit for S opens epoch E.
2. MAC flit m closes E. E's MAC flit waits for the check of ingress epoch m.
3. A pending key is loaded for S and ``KEY_SWITCH[S]`` is written. No data
   flit for S follows.
4. MAC flit m+1 arrives before the check of ingress epoch m completes. S has
   no open epoch, so the switch is taken without a close.
5. The key-switch flit leaves ahead of E's MAC flit, and the receiver checks
   E under the new key.

Delaying such a switch until no MAC flit of the stream waits gives the same
order.

5.3 Key load overwrites a key still in use
------------------------------------------

The model (``LOAD_AFTER_TAGS`` off) lets a load start whenever the key port
is free. On the ingress side:

1. An ingress key is loaded and switched in, so set 1 is current.
2. MAC flit m closes ingress epoch m under set 1.
3. A key is loaded into set 0, and a key-switch flit follows MAC flit m at
   the next slot. Set 1 becomes the pending set.
4. A key is loaded into set 1 before the check of ingress epoch m
   completes. The check then uses ``H`` and the tag mask of the new key.

On the egress side:

1. Stream S's epoch E under set 1 is closed with a key switch at MAC flit m.
   Set 1 becomes the pending set.
2. A key is loaded into set 1 of S before E's tag is computed. E's tag waits
   for the check of ingress epoch m and is computed with the new ``H``.

5.4 Poison of waiting tags misses or overreaches
------------------------------------------------

The model (``EXACT_POISON`` off) poisons tag registers waiting on the failed
ingress epoch, as design specification section 4.3 says, and open epochs
whose first ingress epoch is at or before it. Both directions fail. A tag
that is not poisoned:

1. Both tag registers hold flits that cannot leave yet (key-switch flits in
   the model, MAC flits held by ``flit_out_ready`` at full size).
2. A data flit for S in ingress epoch e opens epoch W.
3. MAC flit e finds no free tag register, so W stays open.
4. A flit leaves and frees a register. MAC flit e+1 closes W, whose tag
   waits on ingress epoch e+1.
5. The check of ingress epoch e completes after MAC flit e+1 and fails. W
   holds flits of e but does not wait on it, so its tag leaves unpoisoned.

A tag that is poisoned without cause:

1. Steps 1 to 3 as above.
2. The check of ingress epoch e passes.
3. MAC flit e+1 closes W. W holds no flit of ingress epoch e+1.
4. The check of e+1 fails, and W's tag, waiting on e+1, is poisoned.

At full size, W stays open past MAC flit e when older epochs take both
closes. The first-epoch rule fails in the same way for an open epoch with
flits of e-1 and e+1 but none of e.

5.5 No free tag register at a close
-----------------------------------

The model (``DEFER_CLOSE`` off) closes whatever the close rule selects:

1. Both tag registers hold flits that cannot leave, because a data flit
   waits in the output queue.
2. A data flit for S opens epoch E.
3. A MAC flit selects E for a close, and no tag register is free.

The model defers such a close. The RTL defers it only when the stream has
a MAC flit waiting, together with the younger close of the same MAC flit,
as the interface specification (section 4.3) states. Any other such epoch
is closed without a MAC flit and the stream's next tag is poisoned, so a
receiver must accept an epoch that ends without a MAC flit. The message
model has not been run with that choice, and this difference stays open. A
close without a MAC flit still advances the stream's epoch number, which
keeps the counter blocks of the next epoch fresh, and the number it moves
onto names no waiting epoch, because the stream has none.

5.6 Epoch number reused while its MAC flit waits
------------------------------------------------

The model (``STREAM_TAG_LIMIT`` off, numbers modulo 2) closes an epoch
whatever its stream has waiting:

1. Stream S has a current key. A data flit for S opens E0, and MAC flit 1
   closes it.
2. A data flit for S opens E1. MAC flit 2 closes it while E0's MAC flit still
   waits for the check of ingress epoch 1.
3. A data flit for S opens E2, which carries the epoch number and key set of
   E0. The receiver cannot tell E2's flits from E0's.

At full size, four epochs of one stream must wait, which needs MAC flits
held back by ``flit_out_ready`` for about three MAC flits. In the engine at
most two epochs of a stream wait, one in each tag pair. A close that finds
both pairs taken while its stream has a MAC flit waiting is deferred, so
every close of the stream after a waiting one takes a pair, and at most one
such close follows it. The number of a new epoch is then at most two ahead
of a waiting one. The testbench case of section 8 passes.

5.7 Epoch-bank entry restarted before it is read
------------------------------------------------

The model (``BANK_SLOT_ROTATES`` off) addresses the epoch bank with the
epoch number, which a key switch resets:

1. Stream S has switched to a new key. A data flit for S opens S's first
   epoch under that key, number 0.
2. A pending key is loaded for S and ``KEY_SWITCH[S]`` is written.
3. MAC flit m closes epoch 0 with the key switch. S's next epoch is number 0
   again.
4. A data flit for S is decoded 7 cycles after MAC flit m. Its step, 40
   cycles after the close, restarts entry ``{S, 0}`` before the tag unit
   reads it at 48 cycles.

5.8 Ingress partial restarted before it is read
-----------------------------------------------

The model (``PARITY_BY_SEQUENCE`` off) takes the ingress partial parity from
bit 0 of ``count``, which a key switch resets:

1. An ingress key is loaded and switched in. MAC flit m closes the epoch
   with ``count`` 0, which leaves its partial in parity 0.
2. A key is loaded into the pending set, and a key-switch flit follows MAC
   flit m at the next slot.
3. The next data flit starts an epoch with ``count`` 0 again. Its first hash
   step, about 16 cycles after the close, restarts the parity-0 partial
   before the read at 24 cycles.

5.9 Step read before the previous step's write
----------------------------------------------

The pipeline model (``BYPASS`` off, hash reads first) gives this lane
sequence, in cycles from the close C of the stream's epoch A:

1. A data flit for the stream is decoded at C+14 and opens epoch B on the
   other entry. Its step comes at C+47.
2. At C+48 the ``Hs^4`` read of that step waits for pair B, and the hash read
   of A is requested.
3. At C+49 the hash read takes the epoch-bank port, and the step waits again.
   It reads at C+50 and writes at C+55.
4. The next data flit of B, decoded at C+21, steps at C+54 and reads its
   entry at C+55, in the cycle of the write. Without the bypass it misses
   the first step of B.

5.10 Failure in the cycle of the close
--------------------------------------

The pipeline model (``FORWARD_AT_CLOSE`` off) takes only the open-epoch
flop into the tag at the close:

1. A data flit of ingress epoch e opens the stream's epoch W.
2. MAC flit e does not close W.
3. MAC flit e+1 closes W in cycle T, and the check of ingress epoch e fails
   in the same cycle T.
4. The flop is set at the end of T, after the close has read it, and W's tag
   leaves unpoisoned.

A failure at T-1 sets the flop before the close, and one at T+1 or later
finds the tag register. Both pass.

5.11 Failure before the tag register exists
-------------------------------------------

The pipeline model (``TAG_AT_CLOSE`` off) writes the tag register only when
the lanes return the partials:

1. A data flit of ingress epoch e opens the stream's epoch W.
2. MAC flit e closes W at cycle C. The hash read follows at C+48 and returns
   at about C+50.
3. The check of ingress epoch e fails at C+17. No tag register holds W yet,
   and its tag leaves unpoisoned.

6. Timing Assumptions
=====================

The message model has no cycles. It relies on the timing facts below, each
derived from the specification and each a condition on a rule.

============================================  ==============================================
assumption                                    basis
============================================  ==============================================
partials of a close are read before the next  reads start 24 or 48 cycles after the close,
MAC flit                                      MAC flits are at least 231 cycles apart
at most two ingress epochs wait for checks    the ingress unit needs 25 multiplies in 231
                                              cycles
a MAC flit follows every data flit of its     tag read wait of 48 cycles against a flit
epoch                                         latency of 36 to 39 cycles
============================================  ==============================================

A step leaves the flit path 33 cycles after the decode of its flit, one
more for round-unit phase alignment and one more when two steps would be
closer than 7 cycles. The last step of an epoch therefore comes at most 28
cycles after the decode of the closing MAC flit. The pipeline model leaves
out 32 cycles of this fixed delay and issues the hash read 32 cycles earlier
to match, exactly 48 cycles after the close in real time, the earliest the
rule allows. The next MAC flit may come as soon as the partials of the last
close are read, earlier than the 231 cycles of the shortest ingress epoch.

7. Limits
=========

The models leave out the points below.

- Eight streams with two closes per MAC flit are scaled to two streams with
  one, and four tag registers to two.
- Field errors in ingress flits and short or long epochs are covered by the
  free pass or fail result of the ingress check, not modelled one by one.
- Route drops and poisoned data flits join no egress epoch and are left out.
- A key load and its ``KEY_SWITCH`` write form one step in the message
  model, and the serialisation of loads on the key port is not modelled.
- Resets, test mode, memory BIST and the management clock domain are not
  modelled.
- The pipeline model has one lane and one stream. The tag combiner's
  multiplies are not modelled, and a tag is ready when its partials return.
- ``Hs^4`` waits at most one cycle per step, as section 3.3 of the design
  specification states.
- The flit count of an egress epoch whose close is deferred (case 5) is not
  bounded by the models.

8. Testbench Cases
==================

Every counterexample of section 5 is driven at the ports of ``surigao_ide``
by the testbench run ``protocol`` (``+test=protocol``). The bench sends
the flits, MAC flits, key-switch flits, key loads and ``KEY_SWITCH`` writes
of the trace in the same order and checks the outcome that the decided rule
guarantees. Its receiver model checks every data flit, tag and key switch on
``flit_out`` besides. In the run, tag ``s`` is routed to stream ``s`` for
streams 0 to 5, and fill flits go to a disabled route, so that they count in
the ingress epoch and open no egress epoch. Each case is labelled with its
rule in the bench, and its phase name starts with the rule.

======================  ================================================================  ==========================================================
rule                    sequence at the ports                                             outcome checked
======================  ================================================================  ==========================================================
``OLDEST_FIRST``        Streams 0 to 3 open in that order, and switches of streams 2      The MAC flit closes streams 0 and 1. Streams 2 and 3
                        and 3 are requested with their pending keys loaded.               close at the next MAC flit, with their flits of both
                                                                                          ingress epochs, and switch there.
``KEYSW_IN_ORDER``      Stream 4's epoch closes, the switch request follows, and an       Stream 4's MAC flit leaves after the second MAC flit, and
                        empty ingress epoch brings the next MAC flit at once.             its key-switch flit after its MAC flit.
``LOAD_AFTER_TAGS``     A load into the set just retired follows the switch at once,      The pending valid bit stays low for 2,048 cycles after
                        for the ingress key and for stream 5.                             the switch, and the last ingress epoch and the last tag
                                                                                          of stream 5 under the old key are correct.
``EXACT_POISON``        Stream 2 opens after streams 0 and 1, so the MAC flit of its      A tag is poisoned exactly when an ingress epoch that it
                        first ingress epoch leaves it open. The failing epoch is          holds flits of failed.
                        checked after stream 2's close, holds no flit of a waiting
                        tag, or lies between two epochs that stream 4 holds flits of.
``DEFER_CLOSE``         Three MAC flits in a row close streams 0 and 1, 2 and 3, and 4.   The engine's rule: stream 4's epoch gets no MAC flit and
                                                                                          stream 4's next MAC flit is poisoned. Streams 0 to 3 get
                                                                                          good tags.
``STREAM_TAG_LIMIT``    The crossbar takes stream 1's data flits but never lets the       No data flit carries the epoch number and key set of an
                        output queue empty, over four closes of stream 1.                 epoch whose MAC flit has not been sent, and every epoch
                                                                                          of stream 1 gets its MAC flit.
``BANK_SLOT_ROTATES``   Stream 5's first epoch after a switch closes with another         Both tags of stream 5 are correct.
                        switch, and its next epoch, number 0 again, starts 7 cycles
                        after the MAC flit.
``PARITY_BY_SEQUENCE``  An ingress epoch of even count closes, and the key-switch flit    The epoch before the switch passes.
                        and the next data flit follow 7 and 14 cycles later.
``BYPASS``              Five epochs of stream 0 close with nothing else open, and the     Every tag is correct.
                        next epoch's first flit follows the MAC flit by 7 to 35 cycles.
``FORWARD_AT_CLOSE``    Stream 2 opens after streams 0 and 1 in a failing ingress         Every tag of stream 2 is poisoned.
                        epoch, and an empty epoch closes it 131 to 147 cycles later,
                        around the cycle in which the failure reaches the tags.
``TAG_AT_CLOSE``        Stream 0 closes at a bad MAC flit, and at short epochs behind     Every tag of stream 0 is poisoned.
                        good ones that fail 12 to 41 cycles after the close.
======================  ================================================================  ==========================================================

``DEFER_CLOSE`` is tested with the engine's choice, not the model's. The
timing of ``FORWARD_AT_CLOSE`` and ``TAG_AT_CLOSE`` depends on the tag
combiner's schedule, and their sweeps are centred on the delays of the
current RTL.
