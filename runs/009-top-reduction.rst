.. ============================================================================
.. 009-top-reduction.rst  top level brought under its size bar
.. ============================================================================

==========================================
009 Top Level Brought under its Size Bar
==========================================

The top's synthesized netlist, lanes aside, held about 60,400 logic cells
against the 54,000 that the size check allows (run 005). Nineteen changes
to the top's RTL removed state that was stored more widely than needed and
shared logic across the free cycles of the 7-cycle flit spacing. Each was
committed with its own count, taken as every cell of the top module less
buffers and ties in the synthesis report, which counts higher than the
size check.

============================================================  =================
change                                                        logic cells
============================================================  =================
hash keys read through one multiplexer beside their slots     69,762 to 64,115
shared counter fields registered once, lane text from the     64,115 to 62,309
input register
AAD sums circulated in a ring instead of a register file      61,870 to 58,731
clock gates on the key expander's holding registers           58,731 to 58,153
multiplier pipeline registers loaded in every cycle           57,394 to 55,853
MAC flit close counts read through the stream lookup          55,853 to 54,772
clock gates on the top's holding datapath registers           54,772 to 50,465
input register gated on the spacing rule                      50,465 to 49,414
others, each under 700 cells                                  to 47,587
============================================================  =================

``signoff run signoff/surigao_ide.toml --only size`` on the merged design
(commit f05bd48) passed::

   pass cells: 47808 cells (at most 54000), buffers and ties aside; 36000 planned
   figures: synth_cells=54872 logic_cells=47808 registers=11342

The ten earlier bench runs pass on the reduced RTL, with 9,143 MB/s and 37
cycles; the protocol run fails as before (signoff/pending).

Open points
===========

- The clock gates in front of datapath registers tie the gate cell's test
  enable low. Before the top's chains are stitched, the gates must pass the
  clock in shift, or those flops will not shift.
- On the reduced RTL with the ten earlier runs, 25 of 30 mutants were
  caught (the bar is 85%), and 15 of 20 in control logic. The mutant check
  now waits for the protocol run to pass.
