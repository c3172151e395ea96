// ============================================================================
// ide_aes_mixcolumn.sv  AES MixColumns of one column
// ============================================================================

module ide_aes_mixcolumn (
  input  logic [31:0] in_column,
  output logic [31:0] out_column
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [7:0] byte_in [4];
  logic [7:0] column_sum;

  // byte 0 in the top bits
  assign byte_in[0] = in_column[31:24];
  assign byte_in[1] = in_column[23:16];
  assign byte_in[2] = in_column[15:8];
  assign byte_in[3] = in_column[7:0];

  assign column_sum = byte_in[0] ^ byte_in[1] ^ byte_in[2] ^ byte_in[3];

  // b(i) = a(i) ^ sum ^ 2 * (a(i) ^ a(i+1))
  assign out_column[31:24] = byte_in[0] ^ column_sum ^ xtime(byte_in[0] ^ byte_in[1]);
  assign out_column[23:16] = byte_in[1] ^ column_sum ^ xtime(byte_in[1] ^ byte_in[2]);
  assign out_column[15:8]  = byte_in[2] ^ column_sum ^ xtime(byte_in[2] ^ byte_in[3]);
  assign out_column[7:0]   = byte_in[3] ^ column_sum ^ xtime(byte_in[3] ^ byte_in[0]);

endmodule
