.. ============================================================================
.. 003-top-first-synthesis.rst  top synthesis with black-box lanes
.. ============================================================================

======================================
003 Top Synthesis with Black-Box Lanes
======================================

The top was synthesized with ``make synth-top``, the lanes as black boxes
and the key expander's clock gates mapped to ``ICGx1``. The settings are
the lane's. The first attempt stopped in the timer's Verilog reader, because
the slang front end writes every parameter, local parameter and genvar of a
black box onto its instances.

.. code-block:: text

   [ERROR STA-0171] .../1_2_yosys.v line 748651, syntax error
     ide_lane #(
       .ROUND_UNITS(32'b00000000000000000000000000000001),
       .group(32'b00000000000000000000000000000011),

A synthesis hook now drops them, since the lanes take none from the top.
The flow stops at the netlist, because a database of the top needs the
lane's LEF, which its later stages write.

The second synthesis, on the RTL as it then stood, is summarized below.

==============================  =========================================
figure                          value
==============================  =========================================
cells, lanes aside              79,072 (9,214 buffers, 31 ties)
flops                           9,592 plain, 3,252 with asynchronous clear
cell area                       10,320 um2
largest units                   key expander 10,428; tag engine 13,196
                                (its multiplier 9,542); AAD 8,510;
                                reassembly 7,798; egress epochs 7,385;
                                front 6,880
==============================  =========================================

The logic cells, about 69,800, exceed the 54,000 that the sign-off size
check allows (1.5 times the planned 36,000). The top's early sign-off
(``make early-top``) passed lock, sdc, constrained and exceptions, with the
lanes' paths left out until their Liberty views exist.
