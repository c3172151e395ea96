// ============================================================================
// ide_sync.sv  two-flop synchroniser
// ============================================================================

// Every bit is synchronised on its own, so only levels that need no
// coherence with each other may share one instance.

module ide_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first  <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first  <= async_in;
      stage_second <= stage_first;
    end
  end

  assign sync_out = stage_second;

endmodule
