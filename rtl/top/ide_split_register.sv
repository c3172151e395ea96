// ============================================================================
// ide_split_register.sv  column register loaded in two beats
// ============================================================================

// The first beat enters the upper half and moves on to the lower half when
// the second beat arrives. The register thus takes a bus of half its width
// and needs no staging copy beside it.

module ide_split_register #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   beat,
  output logic [2*WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q[2*WIDTH-1:WIDTH] <= beat;
    q[WIDTH-1:0]       <= q[2*WIDTH-1:WIDTH];
  end

endmodule
