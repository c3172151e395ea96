// ============================================================================
// ide_aes_sbox_map.sv  AES byte into the S-box composite basis
// ============================================================================

// From GF(2^8) to GF((2^4)^2) with x^2 + x + 10 over y^4 + y + 1, the high
// nibble in bits [7:4].

module ide_aes_sbox_map (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  assign out_byte[7] = in_byte[5] ^ in_byte[7];
  assign out_byte[6] = in_byte[1] ^ in_byte[4] ^ in_byte[6] ^ in_byte[7];
  assign out_byte[5] = in_byte[2] ^ in_byte[3];
  assign out_byte[4] = in_byte[1] ^ in_byte[5] ^ in_byte[7];
  assign out_byte[3] = in_byte[3] ^ in_byte[4];
  assign out_byte[2] = in_byte[2];
  assign out_byte[1] = in_byte[2] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign out_byte[0] = in_byte[0] ^ in_byte[2] ^ in_byte[5] ^ in_byte[7];

endmodule
