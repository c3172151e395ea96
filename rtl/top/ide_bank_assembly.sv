// ============================================================================
// ide_bank_assembly.sv  bank write assembly under one lane column
// ============================================================================

module ide_bank_assembly (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          write,
  input  logic [1:0]    select,
  input  logic [6:0]    addr,
  input  logic [63:0]   beat,
  output logic [137:0]  q
);

  // The upper half of a word arrives a cycle ahead of the lower half and
  // the write strobe, and moves up as the lower half lands. Every flop
  // takes its input in every cycle, so writes must be at least two cycles
  // apart. Key zone: cleared by the column's key reset and never scanned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= {write, select, addr, q[63:0], beat};
    end
  end

endmodule
