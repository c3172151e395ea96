.. ============================================================================
.. integration.rst  notes for chip integration
.. ============================================================================

===============================
Surigao-IDE Integration Notes
===============================

1. Placement in the Switch
==========================

One engine sits between the link layer and the crossbar of each x4 port.
Flits enter on the west edge and leave on the east edge. The register, key,
scan, test, memory BIST, clock and reset ports sit on the south edge. The
block routes signals on M1 to M7 and takes power on M8 and M9 from bumps
on a 50 um grid, VSS offset from VDD by 25 um in x and y.

2. Start-up
===========

The following sequence brings the engine into service.

1. Hold ``core_rst_n`` low for at least 160 ``core_clk`` cycles and
   ``mgmt_rst_n`` for at least 8 ``mgmt_clk`` cycles, with both clocks
   running.
2. Wait for ``STATUS.ready``.
3. Write the routing table (``ROUTE``) and set ``CONTROL.enable``.
4. Load each downstream stream's key through the key port (eight
   ``KEY_WORD`` writes and a ``KEY_LOAD``) and request its switch through
   ``KEY_SWITCH``. The switch is taken at the next ingress MAC flit.
5. Load the upstream stream's key. The upstream sender makes it current
   with a key-switch flit.

A key is never read back. ``KEY_STATUS`` shows which sets are loaded and
which set is current.

3. Flit Output Framing
======================

Egress MAC flits can follow data flits of the stream's next epoch, because
an egress tag waits for the ingress tags of the epochs it covers. The
crossbar and the downstream receiver assign data flits to epochs by the
epoch and key-set fields of each header. An engine's ``flit_in`` takes the
link order, in which a MAC flit follows the data of its own epoch, so one
engine's output cannot feed another engine's input directly.

4. Test
=======

Before scan, raise ``test_mode``. Every key flop clears at once, and the
banks are cleared by ``core_clk`` before any read is unforced, whether or not
``core_clk`` runs in test mode. Every functional output and ``scan_out`` stays
at zero until 400 consecutive shift cycles in which all four test clocks
pulsed. Shift at 200 MHz with the four test clocks a quarter period apart.
In capture, pulse one group's test clock per capture cycle.

Memory BIST runs while ``mbist_en`` is high and reports pass or fail only.
Keys are cleared by it as by test mode. Apply a core reset after test mode
or memory BIST, before traffic resumes.

5. Lane Views
=============

``make route-lane`` writes the lane's hand-off views in ``build/ide_lane``,
listed below.

=========================  ===============================================
file                       contents
=========================  ===============================================
``6_final.gds``            layout, register files left as empty cells
``ide_lane.lef``           abstract; obstructions follow the lane's own
                           shapes, so the reserved M6 stripes stay open
``ide_lane_slow.lib``      timing view at SS, written in a session of its own
``ide_lane_typical.lib``   timing view at TT
``ide_lane_fast.lib``      timing view at FF
``6_final.v``              netlist without fill and taps
``6_final.spef``           extracted parasitics
=========================  ===============================================

Each view is written with its corner alone and from the lane's SDC with
its clock ports undriven, because a driving cell on the clock port would
enter every arc of the view. Each corner is written twice, in func and in
capture, each in a session of its own, and ``scripts/merge_views.py`` joins
the two: the func view whole, plus every capture timing group whose related
pin is a test clock pin, with the test clock pins' own groups from the
capture view. The joined view times the datapath and scan pins on
``core_clk`` in func and mbist and on the stagger groups' test clocks in
shift and capture. The views give the lane's clock insertion
delay as clock-tree path arcs, so the top's tree reaches the lane's clock
pins that much earlier. The chain description, Lane Scan Chains, is
generated from the final database.
