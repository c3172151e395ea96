// ============================================================================
// ide_aes_sbox_affine.sv  AES S-box basis change and affine transform
// ============================================================================

// Takes the inverse from ide_aes_sbox_inverse in the composite basis and
// returns the S-box output.

module ide_aes_sbox_affine (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  assign out_byte[0] = ~(in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7]);
  assign out_byte[1] = ~(in_byte[0] ^ in_byte[1] ^ in_byte[4]);
  assign out_byte[2] =   in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign out_byte[3] =   in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[6];
  assign out_byte[4] =   in_byte[0] ^ in_byte[3] ^ in_byte[4];
  assign out_byte[5] = ~(in_byte[1] ^ in_byte[2] ^ in_byte[5] ^ in_byte[6]);
  assign out_byte[6] = ~(in_byte[4] ^ in_byte[5] ^ in_byte[6]);
  assign out_byte[7] =   in_byte[1] ^ in_byte[2] ^ in_byte[3];

endmodule
