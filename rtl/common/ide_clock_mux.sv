// ============================================================================
// ide_clock_mux.sv  stagger-group clock multiplexer
// ============================================================================

// A plain mux in the RTL. The flow maps it to the kit's clock mux cell.

module ide_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
