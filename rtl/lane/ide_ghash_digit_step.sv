// ============================================================================
// ide_ghash_digit_step.sv  one digit step of a GF(2^128) multiply
// ============================================================================

// result = accumulator * x^SHIFT + digit * operand, reduced once by
// x^128 + x^7 + x^2 + x + 1. Vectors are in GCM bit order (bit 127 is the
// coefficient of x^0), and digit bit DIGIT-1 is the lowest coefficient. The
// product is formed unreduced and folded in one pass, which keeps the
// depth to the partial-product tree plus three XOR levels.

module ide_ghash_digit_step #(
  parameter int DIGIT = 16,
  parameter int SHIFT = 0
) (
  input  logic [DIGIT-1:0] digit,
  input  logic [127:0]     operand,
  input  logic [127:0]     accumulator,
  output logic [127:0]     result
);

  localparam int OVERFLOW = (DIGIT - 1 > SHIFT) ? DIGIT - 1 : SHIFT;
  localparam int WIDE     = 128 + OVERFLOW;

  // coefficient of x^power in digit * operand
  function automatic logic product_bit(input logic [DIGIT-1:0] digit_value,
                                       input logic [127:0]     operand_value,
                                       input int               power);
    product_bit = 1'b0;
    for (int j = 0; j < DIGIT; j++) begin
      if (power - j >= 0 && power - j < 128) begin
        product_bit = product_bit ^ (digit_value[DIGIT - 1 - j] & operand_value[127 + j - power]);
      end
    end
  endfunction

  // x^(128+m) = x^m * (x^7 + x^2 + x + 1)
  function automatic logic fold_bit(input logic [OVERFLOW-1:0] overflow, input int power);
    fold_bit = 1'b0;
    for (int m = 0; m < OVERFLOW; m++) begin
      if (power == m || power == m + 1 || power == m + 2 || power == m + 7) begin
        fold_bit = fold_bit ^ overflow[m];
      end
    end
  endfunction

  logic [WIDE-1:0] wide;
  logic [127:0]    folded;

  // unreduced sum, index = power of x
  for (genvar power = 0; power < WIDE; power++) begin : g_wide
    if (power >= SHIFT && power < SHIFT + 128) begin : g_sum
      assign wide[power] = accumulator[127 + SHIFT - power] ^ product_bit(digit, operand, power);
    end else begin : g_product
      assign wide[power] = product_bit(digit, operand, power);
    end
  end

  // reduction
  for (genvar power = 0; power < 128; power++) begin : g_fold
    assign folded[power] = wide[power] ^ fold_bit(wide[WIDE-1:128], power);
  end

  // back to GCM bit order
  for (genvar i = 0; i < 128; i++) begin : g_result
    assign result[127 - i] = folded[i];
  end

endmodule
