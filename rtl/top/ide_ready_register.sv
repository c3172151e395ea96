// ============================================================================
// ide_ready_register.sv  register that a late ready input steers
// ============================================================================

// The module boundary keeps synthesis from folding ready into the logic
// ahead of it, so that ready meets the data at the last multiplexer only.

module ide_ready_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             ready,
  input  logic [WIDTH-1:0] advance,
  input  logic [WIDTH-1:0] hold,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= ready ? advance : hold;
  end

endmodule
