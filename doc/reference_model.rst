.. ============================================================================
.. reference_model.rst  Python reference model of the engine
.. ============================================================================

=================================
Surigao-IDE Reference Model
=================================

1. Model
========

The reference model in ``model/ide_model`` gives the flits that Surigao-IDE
sends on ``flit_out`` for a sequence of input flits, register writes and key
loads. It follows sections 3 to 5 of the interface specification at flit
level and keeps functional order only, not cycle timing. It is written for
Python 3.11 and uses the standard library only, with its own AES and GHASH.

The package contains the modules below.

============  ==============================================================
module        contents
============  ==============================================================
aes.py        AES-256 key schedule and block encryption
ghash.py      field multiply and GHASH in the GCM bit order
gcm.py        AES-256-GCM encryption and tag for a 96-bit IV
lanes.py      lane accumulators and the top's tag combination
engine.py     flit format, routing table, key sets, epochs, poison, counters
__main__.py   expected output of a stimulus trace
============  ==============================================================

2. Engine
=========

An ``Engine`` starts in the state after a core reset: disabled, every route
off, set 0 current and no key valid. The calls below stand for the port
actions.

=====================================  ==========================================
call                                   port action
=====================================  ==========================================
``set_enable(enable)``                 write of ``CONTROL.enable``
``write_route(tag, enable, stream)``   write of ``ROUTE[tag]``
``start_key_load(stream)``             ``KEY_LOAD`` accepted, pending set invalid
``load_key(key, stream)``              load finished, pending set valid
``request_switch(stream)``             ``KEY_SWITCH`` bit written
``receive(flit, cycle, output_drop)``  one flit on ``flit_in``
=====================================  ==========================================

A ``stream`` of ``None`` selects the ingress key, and a key is 32 bytes with
byte 0 in key bits [255:248]. ``receive`` returns the flits sent, each with
its stream index, and also appends them to ``outputs``. Counters are kept
under their register names in ``counters``. Closed epochs are kept in
``ingress_epochs`` and ``egress_epochs`` with their flits, tags, poison and
the row that took each flit.

Data flits are given in arrival order. An egress MAC flit and a key-switch
flit are given right after the ingress MAC flit that closes the epoch. On
``flit_out`` they leave later, once the ingress epochs are checked and no
data flit is waiting, so a testbench must compare them per stream, in order
among themselves, and not by their place among the data flits.

Two rules depend on timing, so the caller supplies them. The spacing rule
is applied only to flits given with a ``cycle``. A data flit that finds the
output queue full is marked with ``output_drop``, and the model then counts
it, leaves it out of ``outputs`` and poisons its egress tag.

3. Lane Arithmetic
==================

``lanes.py`` models the accumulators of the lanes (section 3.4 of the
design specification) and the tag expression of the top (section 4.2). The
ingress accumulator steps with ``Hin^8`` on alternate rows, the egress
accumulator steps every lane with ``Hs^4`` and adds the slot only in the
row that took the flit, and the top forms ``H^(c-4)`` by squaring and
multiplying. The tests compare the combined tags with GHASH for random
epochs of up to 256 flits and for every epoch of an interleaved engine run,
using the rows recorded by the engine. Stale lane state is loaded first, so
the first-flit flags are checked as well.

4. Use
======

The tests are run from the repository root, and a trace is run from
``model/``:

.. code-block:: sh

   python3 -m unittest discover -s model
   cd model && python3 -m ide_model trace.txt

A trace holds one command per line, and ``#`` starts a comment. Numbers are
decimal except flits and keys, which are hexadecimal.

=====================================  =====================================
command                                action
=====================================  =====================================
``enable E``                           ``set_enable``
``route TAG E STREAM``                 ``write_route``
``keystart ingress|STREAM``            ``start_key_load``
``key ingress|STREAM KEY``             ``load_key``
``switch STREAM``                      ``request_switch``
``flit HEX [cycle N] [drop]``          ``receive``, 544-bit flit
=====================================  =====================================

The output has one line per flit sent (``data``, ``mac`` or ``keyswitch``,
the stream and the flit as 136 hexadecimal digits), followed by one line per
counter.

5. Vectors
==========

The primitives are checked against published vectors typed into
``tests/cases/``. ``aes256_fips197.txt`` holds the AES-256 example of
FIPS-197, appendix C.3. ``gcm_aes256.txt`` holds test cases 13 to 16 of
"The Galois/Counter Mode of Operation (GCM)", appendix B, with ``H`` and
the GHASH value of each. Test cases 17 and 18 are left out, because they
use IVs of 64 and 480 bits and the engine uses only 96-bit IVs.

6. Limits
=========

The model leaves out the following:

- cycle timing, latency, the output queue and ``flit_out_ready``
- the register and key port handshakes, clock domains and the requests
  that meet in section 6.3 of the interface specification
- resets other than a new ``Engine``, test mode and memory BIST
- the ``ID``, ``STATUS`` and ``KEY_STATUS`` registers, counter saturation
  and the clear on write
- drops while ``STATUS.ready`` is 0
- the bank organisation, the bypass and the digit-serial multipliers of
  the lanes
