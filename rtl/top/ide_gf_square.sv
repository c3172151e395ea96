// ============================================================================
// ide_gf_square.sv  GF(2^128) squarer, GCM bit order
// ============================================================================

module ide_gf_square (
  input  logic [127:0] operand,
  output logic [127:0] square
);

  logic [254:0] spread;

  always_comb begin
    spread = '0;

    // coefficient of x^i moves to x^2i
    for (int i = 0; i < 128; i++) begin
      spread[2 * i] = operand[127 - i];
    end

    // reduce by x^128 + x^7 + x^2 + x + 1 from the top degree down
    for (int degree = 254; degree >= 128; degree--) begin
      spread[degree - 121] = spread[degree - 121] ^ spread[degree];
      spread[degree - 126] = spread[degree - 126] ^ spread[degree];
      spread[degree - 127] = spread[degree - 127] ^ spread[degree];
      spread[degree - 128] = spread[degree - 128] ^ spread[degree];
    end

    for (int i = 0; i < 128; i++) begin
      square[127 - i] = spread[i];
    end
  end

endmodule
