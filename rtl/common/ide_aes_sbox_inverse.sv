// ============================================================================
// ide_aes_sbox_inverse.sv  AES S-box field inversion in the composite basis
// ============================================================================

// Input and output are in the basis of ide_aes_sbox_map, so that the round
// unit can map ahead of its first stage and apply ide_aes_sbox_affine in its
// second.

module ide_aes_sbox_inverse (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    gf16_multiply = product[3:0] ^ {product[6:4], 1'b0} ^ {1'b0, product[6:4]};
  endfunction

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] square_sum;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = in_byte[7:4];
  assign low  = in_byte[3:0];

  // norm = 10 * high^2 + high * low + low^2
  assign square_sum[0] = high[2] ^ high[3] ^ low[0] ^ low[2];
  assign square_sum[1] = high[0] ^ high[1] ^ low[2];
  assign square_sum[2] = high[1] ^ high[2] ^ low[1] ^ low[3];
  assign square_sum[3] = high[0] ^ high[1] ^ high[2] ^ low[3];

  assign norm = square_sum ^ gf16_multiply(high, low);

  // GF(2^4) inverse
  always_comb begin
    case (norm)
      4'd0:    norm_inverse = 4'd0;
      4'd1:    norm_inverse = 4'd1;
      4'd2:    norm_inverse = 4'd9;
      4'd3:    norm_inverse = 4'd14;
      4'd4:    norm_inverse = 4'd13;
      4'd5:    norm_inverse = 4'd11;
      4'd6:    norm_inverse = 4'd7;
      4'd7:    norm_inverse = 4'd6;
      4'd8:    norm_inverse = 4'd15;
      4'd9:    norm_inverse = 4'd2;
      4'd10:   norm_inverse = 4'd12;
      4'd11:   norm_inverse = 4'd5;
      4'd12:   norm_inverse = 4'd10;
      4'd13:   norm_inverse = 4'd4;
      4'd14:   norm_inverse = 4'd3;
      default: norm_inverse = 4'd8;
    endcase
  end

  // (high * x + low)^-1 = (high * x + high + low) / norm
  assign out_byte = {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};

endmodule
