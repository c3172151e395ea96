// ============================================================================
// ide_round_unit.sv  two-stage AES round unit
// ============================================================================

// Two blocks share the unit in alternate cycles. The first stage takes the
// block that the second stage wrote a cycle earlier (or the whitened block
// in round 1), so the registers need no enables. SubBytes is split over the
// stages: the field inversion fills stage 1, and its linear output map
// joins ShiftRows and MixColumns in stage 2, which is otherwise short. The
// whitened block arrives already in the composite basis, so the round
// select, which fans out to every bit, settles while the state is mapped.

module ide_round_unit (
  input  logic         clk,

  input  logic [127:0] whitened_mapped,
  input  logic         first_round,
  input  logic         last_round,
  input  logic [127:0] round_key,

  output logic [127:0] state
);

  logic [127:0] state_mapped;
  logic [127:0] inverse_source;
  logic [127:0] inverse_result;
  logic [127:0] inverse;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  // stage 1: S-box inversion
  for (genvar i = 0; i < 16; i++) begin : g_map
    ide_aes_sbox_map u_map (
      .in_byte  (state[127 - 8 * i -: 8]),
      .out_byte (state_mapped[127 - 8 * i -: 8])
    );
  end

  assign inverse_source = first_round ? whitened_mapped : state_mapped;

  for (genvar i = 0; i < 16; i++) begin : g_inverse
    ide_aes_sbox_inverse u_inverse (
      .in_byte  (inverse_source[127 - 8 * i -: 8]),
      .out_byte (inverse_result[127 - 8 * i -: 8])
    );
  end

  always_ff @(posedge clk) begin
    inverse <= inverse_result;
  end

  // stage 2: S-box affine map, ShiftRows, MixColumns, AddRoundKey
  for (genvar i = 0; i < 16; i++) begin : g_affine
    ide_aes_sbox_affine u_affine (
      .in_byte  (inverse[127 - 8 * i -: 8]),
      .out_byte (substituted[127 - 8 * i -: 8])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127 - 8 * (row + 4 * column) -: 8] =
        substituted[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
    end

    ide_aes_mixcolumn u_mixcolumn (
      .in_column  (shifted[127 - 32 * column -: 32]),
      .out_column (mixed[127 - 32 * column -: 32])
    );
  end

  always_ff @(posedge clk) begin
    state <= (last_round ? shifted : mixed) ^ round_key;
  end

endmodule
