// ============================================================================
// ide_reset_sync.sv  reset synchroniser, asynchronous assert
// ============================================================================

module ide_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign sync_rst_n = stage_second;

endmodule
