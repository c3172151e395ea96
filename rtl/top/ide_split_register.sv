// ============================================================================
// ide_split_register.sv  column register loaded in two beats
// ============================================================================

// The first beat waits a cycle in the staging register, which stands under
// the column beside the register, so that the bus across the block carries
// half the width.

module ide_split_register #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   beat,
  output logic [2*WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= beat;
    q     <= {beat, stage};
  end

endmodule
