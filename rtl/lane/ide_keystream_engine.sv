// ============================================================================
// ide_keystream_engine.sv  AES-256 counter-mode keystream engine
// ============================================================================

// The whitening register is loaded every cycle. It is read only in the
// cycle after a block's whitening cycle, when it holds that block, mapped
// to the S-box basis. An engine takes a block only if its keystream is
// used, which also gives each engine its own round-select register for a
// select that fans out to every state bit.
//
// Round key 0 enters the whitening register outside the round units, and
// the top word of the counter block is zero, so the register belongs to the
// key zone. It runs on core_clk with the key registers' clear and is never
// scanned.

module ide_keystream_engine #(
  parameter int ROUND_UNITS = 1
) (
  input  logic                          clk,
  input  logic                          key_clk,
  input  logic                          key_clear,

  input  logic [95:0]                   counter_block,
  input  logic [127:0]                  whitening_key,
  input  logic [ROUND_UNITS-1:0][127:0] round_key,
  input  logic                          use_block,
  input  logic [ROUND_UNITS-1:0]        first_round_next,
  input  logic [ROUND_UNITS-1:0]        last_round,

  output logic [ROUND_UNITS-1:0][127:0] keystream
);

  logic [ROUND_UNITS-1:0] first_round;
  logic [127:0]           whitened;
  logic [127:0]           whitened_mapped_next;
  logic [127:0]           whitened_mapped;

  assign whitened = {32'h0, counter_block} ^ whitening_key;

  for (genvar i = 0; i < 16; i++) begin : g_map
    ide_aes_sbox_map u_map (
      .in_byte  (whitened[127 - 8 * i -: 8]),
      .out_byte (whitened_mapped_next[127 - 8 * i -: 8])
    );
  end

  always_ff @(posedge key_clk or posedge key_clear) begin
    if (key_clear) begin
      whitened_mapped <= '0;
    end else begin
      whitened_mapped <= whitened_mapped_next;
    end
  end

  always_ff @(posedge clk) begin
    first_round <= first_round_next & {ROUND_UNITS{use_block}};
  end

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    ide_round_unit u_round_unit (
      .clk             (clk),
      .whitened_mapped (whitened_mapped),
      .first_round     (first_round[unit]),
      .last_round      (last_round[unit]),
      .round_key       (round_key[unit]),
      .state           (keystream[unit])
    );
  end

endmodule
