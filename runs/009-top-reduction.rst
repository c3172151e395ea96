.. ============================================================================
.. 009-top-reduction.rst  top level brought under its size bar
.. ============================================================================

==========================================
009 Top Level Brought under its Size Bar
==========================================

The top's synthesized netlist, lanes aside, held 69,762 logic cells
against the 54,000 that the size check allows (run 005 gave about 60,400,
with the buffers counted twice). Nineteen changes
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

- The datapath clock gates (``ide_register_gate``) are opened by
  ``scan_en``, so their flops shift. Stagger-group assignment must keep each
  gated register with its gate, which the stitching stage does.
- Some combinational paths are deeper: 261 endpoints now sit behind 14 or
  more cell levels, against 59 before, mostly in the AAD port and its
  queues. The deepest is 16 levels, against 17. The top is not placed yet,
  so no slack has been read.
- On the final reduced RTL (1920284) with the ten earlier runs, 26 of 30
  mutants were caught and 17 of 20 in control logic. With the protocol run
  merged, the mutant check waits for that run to pass.
- Run 005's figure of about 60,400 logic cells counted the buffers twice.
  The report lists each cell type per module and again in the hierarchy
  total, so the starting figure by this count was 69,762.
