// ============================================================================
// ICGx1_ASAP7_75t_R.v  behavioural model of the kit's clock gate cell
// ============================================================================

// For the project's own RTL benches. Sign-off and the netlist benches take
// the kit's model instead.

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
