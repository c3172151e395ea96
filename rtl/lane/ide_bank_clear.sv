// ============================================================================
// ide_bank_clear.sv  bank clear flag and zero-write sequencer
// ============================================================================

// The flag is set at once by test_mode or mbist_en and holds the bank read
// force even while core_clk is stopped. Only a full pass of 128 writes
// that starts after both inputs have fallen, and after the memory BIST has
// let go of the macros, clears it. Passes also run while the inputs are
// high, but the count restarts when they fall, so a pass that began before
// never ends the clear. A core reset sets the flag and restarts the count
// in the same way when it is released.

module ide_bank_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       mbist_en,
  input  logic       mbist_active,

  output logic       clear,
  output logic       clear_write,
  output logic [6:0] clear_addr,
  output logic       key_clear
);

  logic       zone_input;
  logic       released_n;
  logic       released;
  logic       released_before;
  logic       pass_end;

  assign zone_input = test_mode | mbist_en;
  assign key_clear  = zone_input | !rst_n;

  // inputs fallen, on this clock
  ide_reset_sync u_release_sync (
    .clk         (clk),
    .async_rst_n (!zone_input),
    .sync_rst_n  (released_n)
  );

  assign released = released_n && !mbist_active;
  assign pass_end = clear && released && released_before && clear_addr == 7'd127;

  // flag
  always_ff @(posedge clk or posedge zone_input) begin
    if (zone_input) begin
      clear <= 1'b1;
    end else if (!rst_n) begin
      clear <= 1'b1;
    end else if (pass_end) begin
      clear <= 1'b0;
    end
  end

  // pass counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_before <= 1'b0;
      clear_addr      <= 7'd0;
    end else begin
      released_before <= released;
      if (released && !released_before) begin
        clear_addr <= 7'd0;
      end else if (clear) begin
        clear_addr <= clear_addr + 7'd1;
      end
    end
  end

  assign clear_write = clear && !mbist_active;

endmodule
