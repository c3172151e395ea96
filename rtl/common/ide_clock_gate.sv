// ============================================================================
// ide_clock_gate.sv  clock gate
// ============================================================================

// The enable is taken on the falling edge, so the gated clock has no glitch.
// The flow maps the module to the kit's integrated clock gate cell.

module ide_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  logic enable_low;

  always_ff @(negedge clk) begin
    enable_low <= enable;
  end

  assign clk_gated = clk & enable_low;

endmodule
