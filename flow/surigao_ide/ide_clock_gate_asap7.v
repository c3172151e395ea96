// ============================================================================
// ide_clock_gate_asap7.v  clock gate on the kit's ICG cell
// ============================================================================

// Stands in for rtl/common/ide_clock_gate.sv in synthesis only. The cell's
// latch holds the enable while the clock is high, as the RTL's falling-edge
// flop does. The gated flops are key-zone flops, so SE is never used.

module ide_clock_gate (
  input  wire clk,
  input  wire enable,
  output wire clk_gated
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

endmodule
