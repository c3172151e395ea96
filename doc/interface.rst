.. ============================================================================
.. interface.rst  ports, flit format, registers and key port
.. ============================================================================

===================================
Surigao-IDE Interface Specification
===================================

1. Overview
===========

Surigao-IDE receives 68-byte flits on ``flit_in`` from the upstream link
layer, checks and removes the upstream IDE stream's AES-256-GCM protection,
and sends each data flit on ``flit_out`` encrypted for one of eight
downstream streams. Configuration uses the register port on ``mgmt_clk``.
Keys enter only through the write-only key port. Every number that a
testbench needs is given in this document.

All cycle counts are ``core_clk`` cycles unless stated. A signal is sampled
at the rising edge of its clock.

2. Ports
========

The ports of ``surigao_ide`` are listed below.

======================  =====  ======  ===========  =========================================
port                    dir    width   clock        function
======================  =====  ======  ===========  =========================================
core_clk                in     1                    core clock, 1.000 ns
core_rst_n              in     1       async        core reset, active low
mgmt_clk                in     1                    management clock, 4.000 ns
mgmt_rst_n              in     1       async        management reset, active low
flit_in_valid           in     1       core_clk     flit present, no backpressure
flit_in_data            in     544     core_clk     flit
flit_out_valid          out    1       core_clk     flit present
flit_out_ready          in     1       core_clk     crossbar accepts the flit
flit_out_data           out    544     core_clk     flit
flit_out_stream         out    3       core_clk     downstream stream index
reg_req                 in     1       mgmt_clk     register request
reg_write               in     1       mgmt_clk     1 write, 0 read
reg_addr                in     8       mgmt_clk     register word address
reg_wdata               in     32      mgmt_clk     write data
reg_ack                 out    1       mgmt_clk     acknowledge, one cycle
reg_rdata               out    32      mgmt_clk     read data, valid with reg_ack
key_req                 in     1       mgmt_clk     key port request
key_addr                in     4       mgmt_clk     key port word address
key_wdata               in     32      mgmt_clk     key port write data
key_ack                 out    1       mgmt_clk     acknowledge, one cycle
scan_en                 in     1       test clocks  scan shift enable
scan_in                 in     160     test clocks  scan chain inputs
scan_out                out    160     test clocks  scan chain outputs
test_mode               in     1       static       test mode
test_clk_0 .. _3        in     1 each               stagger-group test clocks, 5.000 ns
mbist_en                in     1       async        memory BIST enable, level
mbist_done              out    1       async        memory BIST finished, level
mbist_fail              out    1       async        memory BIST found a fault, level
======================  =====  ======  ===========  =========================================

Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
127 are in the lanes (16 per lane, lane ``l`` owning chains ``16l`` to
``16l+15``), and chains 128 to 159 are in the top. The chain and
stagger-group description generated from the final database gives each
chain's group and length.

3. Flit Format
==============

A flit is 544 bits. Bit 0 of ``flit_in_data`` is the least significant bit.

============  ==============  ===============================================
bits          field           meaning
============  ==============  ===============================================
[1:0]         type            0 data, 1 MAC, 2 key switch, 3 reserved
[5:2]         tag             destination tag (data flits), 0 otherwise
[7:6]         epoch           epoch number, modulo 4
[8]           poison          data flit: payload is not valid; MAC flit: tag is poisoned
[9]           key set         key set of the epoch (0 or 1)
[15:10]       reserved        forwarded as received on data flits, 0 on other flits on ``flit_out``
[143:16]      slot 0          ciphertext block 0 (MAC flit: the epoch tag)
[271:144]     slot 1          ciphertext block 1
[399:272]     slot 2          ciphertext block 2
[527:400]     slot 3          ciphertext block 3
[543:528]     CRC             owned by the link layers, sent as 0
============  ==============  ===============================================

Bits [15:0] are the header. A 128-bit slot holds one AES block with byte 0
in bits [127:120] of the slot, as in the GCM specification's bit strings.
Every slot of a key-switch flit on ``flit_out`` is zero, slot 0 included,
as are the slots of a MAC flit other than slot 0. Slots of MAC and
key-switch flits other than slot 0 are ignored on ``flit_in``. A flit of
type 3 is accepted and counted in ``CNT_FLITS_IN``, and otherwise ignored.

4. Streams, Epochs and Tags
===========================

4.1 Ingress
-----------

``flit_in`` carries one upstream IDE stream. Its key has two sets, current
and pending. The pending set is always the other of sets 0 and 1, and after
a core reset set 0 is current with no key valid. A key-switch flit makes
the pending set current, and its epoch and key set fields are ignored. It
is legal only at an epoch boundary, that is, with no data flit since the
last MAC flit or key-switch flit, and only while a pending key is loaded.
Otherwise it is ignored and counted in ``CNT_KEYSW_ERR``. An ignored
key-switch flit is not a boundary.

An ingress epoch is the data flits between two boundaries, closed by a MAC
flit. It must hold at least 48 and at most 64 data flits. Each epoch is one
GCM message under the current key:

- IV is ``{32'h0, count}``, where ``count`` is the 64-bit number of epochs
  closed under this key since it became current (0 for the first).
  ``J0 = {IV, 32'd1}``, and data block ``i`` of the epoch
  (``i = 4n + k`` for slot ``k`` of data flit ``n``) is encrypted with the
  counter block ``{IV, 32'(i + 2)}``.
- The AAD is the concatenation of the epoch's data-flit headers, two bytes
  each (bits [15:8] first), zero-padded to a whole block.
- The ciphertext is the concatenation of the slots, slot 0 first.
- The tag is ``GHASH_H(AAD, C) ^ E(K, J0)`` with ``H = E(K, 0^128)``, and
  the MAC flit carries it in slot 0.

A data flit whose epoch field differs from ``count[1:0]``, or whose key set
field differs from the current set, is still forwarded but fails its epoch.
An epoch fails when its tag does not match, when it holds fewer than 48 or
more than 64 data flits, or when its MAC flit's epoch or key set field is
wrong or its header bit 8 is set. An epoch followed by one of fewer than
48 data flits can fail as well, because the epoch after that one can
replace its partial sums in the lanes before they have been read. Failures
are counted in ``CNT_TAG_FAIL`` and passes in ``CNT_TAG_PASS``. A failed
epoch is closed all the same, so ``count`` advances at every MAC flit while
a key is current.

The engine works in skid mode: data flits are forwarded before their
epoch's tag is checked. A failed ingress epoch poisons every egress epoch
that holds one of its flits (section 4.3).

With no current ingress key, data flits are forwarded poisoned (section
4.4) and MAC flits are ignored. No epoch is open then, so a key-switch flit
is legal whenever a pending key is loaded. An ignored MAC flit still marks
an epoch boundary.

4.2 Egress
----------

A data flit's tag selects a routing-table entry (``ROUTE`` registers). A
disabled entry drops the flit (``CNT_DROP_ROUTE``). Otherwise the entry's
stream index is driven on ``flit_out_stream``. Each of the eight downstream
streams has current and pending key sets, as in 4.1.

Egress epochs are opened by the stream's first data flit after the previous
close and closed only when an ingress MAC flit arrives. Each MAC flit closes
the two oldest open egress epochs, by first flit, except as section 4.3
states. An epoch that is not closed stays open. With eight streams an egress
epoch therefore spans at most four ingress epochs and 256 data flits.

The GCM rules of 4.1 apply with the stream's own key and ``count``. Data
flits on ``flit_out`` carry the egress epoch number and key set in their
header, and the AAD is built from these output headers. The egress MAC flit
(type 1, the stream's index on ``flit_out_stream``) carries the closed
epoch's number and key set in its header and the tag in slot 0. It leaves
after every ingress epoch that the egress epoch holds flits of has been
checked, and can therefore follow data flits of the stream's next epoch.
With ``flit_out_ready`` high, the egress MAC and key-switch flits that an
ingress MAC flit of legal traffic causes are transferred at most 700 cycles
after it. The bound follows from the tag schedule of the design
specification, section 4.2, with every AAD block product and power step
taken ahead of the tag's own steps. A receiver assigns each data flit to
an epoch by its epoch and key set fields, not by the position of MAC
flits. No data flit carries the epoch number and key set of an earlier
epoch of its stream whose MAC flit is still to come.

A key switch of a downstream stream is requested through ``KEY_SWITCH``
and is taken once the pending set is loaded and no key-switch flit of the
stream waits to enter the output queue, at the stream's next close,
or at the next ingress MAC flit if the stream has no open epoch and no tag
waiting. No tag waiting means that no MAC flit of the stream is held in a
tag register, and one in the output queue counts as sent. The engine then
sends a key-switch flit (type 2, epoch 0, the new key set) for the stream,
after the closed epoch's MAC flit if there is one, and before any MAC flit
under the new set.
The next epoch of the stream uses the new set with ``count`` 0.

4.3 Poison
----------

A poisoned egress tag is sent with every bit of slot 0 inverted and header
bit 8 set. An egress tag is poisoned when any ingress epoch that it holds
flits of fails, or when one of its flits was dropped at the output queue.
Ingress epochs shorter than 48 data flits in quick succession, or MAC flits
held back by ``flit_out_ready``, can close egress epochs faster than their
tags leave. The tag registers form two pairs, and each MAC flit that closes
egress epochs takes one pair. An egress epoch whose closing MAC flit finds
both tag pairs taken stays open if its stream still has a MAC flit to send,
because closing it would let the stream's next epoch take the number of a
waiting one. When the older of the two epochs that a MAC flit would close
stays open, the younger stays open as well. Any other epoch whose MAC flit
finds both pairs taken is closed without a MAC flit, and the stream's next
MAC flit is poisoned. The rule is applied again at every later MAC flit. An
epoch kept open takes the flits of every ingress epoch that it stays open
over, and may then pass the bounds of section 4.2. One of more than 256
data flits gets a wrong tag.

4.4 Poisoned data flits
-----------------------

A data flit whose stream has no current key, or that arrives with no
current ingress key, or with header bit 8 set, is sent with header bit 8
set and an all-zero payload, and joins no egress epoch. Its other header
fields are as received. It is counted in ``CNT_POISONED``. A data flit that
arrives with header bit 8 set still belongs to its ingress epoch, whose AAD
and ciphertext include it.

5. Flit Timing
==============

5.1 Input
---------

``flit_in_valid`` high in cycle ``t`` delivers a flit. A flit that arrives
fewer than 7 cycles after the previous accepted flit is dropped and
counted in ``CNT_DROP_SPACING``. Flits are also dropped and counted in
``CNT_DROP_OFF`` while ``CONTROL.enable`` is 0 or ``STATUS.ready`` is 0
(bank clear, memory BIST). A flit that arrives while ``core_rst_n`` is low
or in the two cycles after it rises is dropped and not counted, and so is
a flit in test mode. A flit dropped while disabled or not ready is not also
counted in ``CNT_DROP_SPACING``.

5.2 Output
----------

``flit_out`` is a valid/ready interface. While ``flit_out_valid`` is high,
``flit_out_data`` and ``flit_out_stream`` are stable until the cycle in which
``flit_out_ready`` is high. A flit accepted in cycle ``t`` is transferred in
cycle ``t + 36`` or ``t + 37`` when ``flit_out_ready`` is high, and never
later than ``t + 39`` if ``flit_out_ready`` has been low for at most two
cycles from cycle ``t + 30`` on. Low cycles before that can leave older
flits queued ahead of it. Data flits leave in arrival order. MAC and
key-switch flits are inserted in cycles in which no data flit is waiting.

Completed flits wait in a two-entry output queue. A data flit that finds
the queue full is dropped, counted in ``CNT_DROP_OUTPUT``, and its egress
epoch's tag is poisoned. The dropped flit keeps its place in the egress
epoch, so the flits after it keep their counter blocks. A poisoned data
flit dropped there is counted in ``CNT_DROP_OUTPUT`` only.

6. Register Port
================

6.1 Handshake
-------------

A request holds ``reg_req`` high with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until ``reg_ack`` is high for one cycle. Read data is
valid in that cycle. ``reg_req`` must then be low for at least one cycle.
Accesses are carried out in the core clock domain and take about ten
``mgmt_clk`` cycles. No acknowledge is given while the core domain is in
reset, except for an access that the core domain finished before the reset
began, which can still be acknowledged in the first four ``mgmt_clk`` cycles
of the reset. Reads of undefined addresses return 0, and writes to them are
acknowledged and ignored.

6.2 Registers
-------------

The registers are listed below. Counters saturate at ``32'hFFFF_FFFF`` and
are cleared by any write; a write and an increment in the same core cycle
leave the counter at 0. An event is counted up to four core cycles after it
occurs. The check of an ingress epoch of legal traffic is counted in
``CNT_TAG_PASS`` or ``CNT_TAG_FAIL`` at most 350 cycles after its MAC flit,
on the basis of the bound in section 4.2.

=======  ================  ======  ===========================================================
addr     name              access  fields
=======  ================  ======  ===========================================================
0x00     ID                RO      ``32'h1DE0_0100``
0x01     CONTROL           RW      [0] enable; reset 0
0x02     STATUS            RO      [0] ready, [1] key load busy
0x03     KEY_STATUS        RO      [7:0] egress current valid, [15:8] egress pending valid,
                                   [16] ingress current valid, [17] ingress pending valid,
                                   [25:18] egress current set of each stream, [26] ingress current set
0x04     KEY_SWITCH        RW      [7:0] switch request per stream, write 1 to set; read gives
                                   requests not yet taken
0x10+t   ROUTE[t]          RW      [3] enable, [2:0] stream, for destination tag t (0 to 15); reset 0
0x20     CNT_FLITS_IN      RO/C    flits accepted
0x21     CNT_FLITS_OUT     RO/C    flits transferred on flit_out
0x22     CNT_DROP_SPACING  RO/C    flits dropped by the spacing rule
0x23     CNT_DROP_ROUTE    RO/C    data flits dropped by a disabled route
0x24     CNT_DROP_OFF      RO/C    flits dropped while disabled or not ready
0x25     CNT_DROP_OUTPUT   RO/C    data flits dropped at a full output queue
0x26     CNT_POISONED      RO/C    poisoned data flits, counted as they enter the output queue
0x27     CNT_TAG_PASS      RO/C    ingress epochs that passed
0x28     CNT_TAG_FAIL      RO/C    ingress epochs that failed
0x29     CNT_KEYSW_ERR     RO/C    ingress key-switch flits ignored
0x2A     CNT_EGRESS_TAGS   RO/C    egress MAC flits sent
=======  ================  ======  ===========================================================

6.3 Requests that meet
----------------------

- A flit uses the ``ROUTE`` entry as it stands in the cycle in which the
  flit is accepted. A flit accepted after ``reg_ack`` of a write sees the
  new value, and one accepted during the access sees either value.
- A ``KEY_SWITCH`` request written in the same core cycle as an ingress MAC
  flit is decoded is taken at the next MAC flit.
- A counter read returns the value of the core cycle of the access.

7. Key Port
===========

The key port uses the handshake of 6.1 with ``key_req``, ``key_addr``,
``key_wdata`` and ``key_ack``. It has no read.

=======  ==========  ==========================================================
addr     name        function
=======  ==========  ==========================================================
0 to 7   KEY_WORD    key word ``n``: key bits ``[255-32n:224-32n]``
8        KEY_LOAD    [3] 1 ingress, 0 egress; [2:0] stream: load the staged key
                     into the target's pending set, then clear the staging words
=======  ==========  ==========================================================

A load clears the target's pending valid bit at once and sets it when the
schedule, ``H`` and its powers are written, 93 core cycles after the core
domain takes the load, unless the load has to wait for the banks or for the
guard time below. A switch clears the pending valid bit of the set that it
retires, and only a new load sets it, so no second switch can make a
retired key current again. A load into a set that stopped being current
less than 2,048 core cycles ago waits until then, because the tag of the
epoch that closed with it can still need it. While a load is busy
(``STATUS[1]``), the key port withholds ``key_ack`` of the next request
until the load ends. A load into a target with a switch requested delays
that switch until the load ends. An ingress key-switch flit during a load
of the ingress key is ignored and counted.

8. Resets and Modes
===================

8.1 Resets
----------

Both resets are asserted asynchronously and released synchronously.

===========  ================  ===================================================
reset        minimum length    what it clears
===========  ================  ===================================================
core_rst_n   160 core_clk      datapath, routing table, counters, keys and key
                               banks (the bank clear runs for 131 cycles after
                               the reset ends), open epochs, output queue
mgmt_rst_n   8 mgmt_clk        register and key port handshakes, key staging words
===========  ================  ===================================================

A core reset alone loses every flit in flight and every open epoch, and
``flit_out_valid`` can still be high at the second ``core_clk`` edge after
``core_rst_n`` falls. An acknowledge that is high on ``reg_ack`` or
``key_ack`` when ``core_rst_n`` falls stays high for its whole ``mgmt_clk``
cycle and completes the access. Any other register or key request in flight
completes in the management domain once the core domain leaves reset, or
earlier as section 6.1 allows, and the access is carried out at most once.
A management reset alone abandons the request in flight, although
``reg_ack`` or ``key_ack`` of an access already carried out can still be
high at the first ``mgmt_clk`` edge after ``mgmt_rst_n`` falls. If the core
domain had already taken the request, the access has been carried out
exactly once. The core domain's configuration is kept. A core reset keeps
the key staging words and abandons a key load in progress, whose target
then stays not valid.

``STATUS.ready`` rises when the bank clear has ended after a core reset.

8.2 Test mode and memory BIST
-----------------------------

``test_mode`` and ``mbist_en`` each clear every key flop at once and start
a bank clear. Bank read data stay forced to zero until a bank clear that
began after both inputs fell has ended, so keys never survive test mode or
memory BIST even if ``core_clk`` is stopped. Every key valid bit is 0 after
either mode. The current-set bits of ``KEY_STATUS`` are undefined from test
mode or memory BIST until the next core reset. Scan leaves every datapath
flop in an arbitrary state and either mode leaves open epochs without their
keys, so a core reset must follow test mode or memory BIST before traffic
resumes.

In test mode, ``scan_out`` and the functional outputs ``flit_out_valid``,
``flit_out_data``, ``flit_out_stream``, ``reg_ack``, ``reg_rdata`` and
``key_ack`` are held at zero from the rise of ``test_mode`` until 400
consecutive shift cycles (``scan_en`` high) in which all four test clocks
pulsed. A capture pulse on any test clock before that restarts the count,
and so does a shift cycle in which only some of the test clocks pulse.
Irregular clock patterns can delay the release but never advance it.
``scan_out`` is released at the rising edge of ``test_clk_3`` that ends the
400th cycle, ``flit_out`` at the second rising edge of ``test_clk_0`` after
it, and the register and key ports two or three ``mgmt_clk`` cycles after
it. While ``test_mode`` is low, ``scan_out`` is 0.

In test mode no test clock rises for one and a half test periods (7.5 ns)
after ``scan_en`` changes, in either direction: the tester lowers
``scan_en`` and waits before each capture pulse, and raises it and waits
before the next shift cycle.

``mbist_en`` high starts the memory BIST of all 80 macros on ``core_clk``.
``mbist_done`` rises when it ends, 771 to 780 cycles after ``mbist_en``
rose, with ``mbist_fail`` high if any macro failed. Both stay until
``mbist_en`` falls.
