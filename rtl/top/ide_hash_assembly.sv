// ============================================================================
// ide_hash_assembly.sv  hash key assembly beside the H slots
// ============================================================================

module ide_hash_assembly (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   beat,
  output logic [127:0]  key
);

  // Beats arrive on consecutive cycles, bits [127:96] first, and the key is
  // whole in the cycle after the last one. The register shifts in every
  // cycle, because the bus holds still between loads. Key zone: cleared by
  // the key reset and never scanned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= '0;
    end else begin
      key <= {key[95:0], beat};
    end
  end

endmodule
