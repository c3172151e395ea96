// ============================================================================
// ide_clock_gate.sv  clock gate on the kit's ICG cell
// ============================================================================

// The kit cell is instantiated here rather than swapped in by the flow, so
// that the RTL and the netlist hold the same gate. Scan opens a datapath
// gate through its enable (ide_register_gate), so SE stays low.

module ide_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

endmodule
