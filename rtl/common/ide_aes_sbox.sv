// ============================================================================
// ide_aes_sbox.sv  AES S-box, composite field
// ============================================================================

// The same inversion as ide_aes_sbox_inverse, except that the GF(2^4)
// inverse of the norm is looked up straight from the input byte. That
// costs area but takes the S-box from about 15 gate levels to 10, for
// users that need the whole S-box in one cycle. The round unit instead
// spreads the map, inversion and affine parts over its two stages.

module ide_aes_sbox (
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

  logic [7:0] mapped;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  ide_aes_sbox_map u_map (
    .in_byte  (in_byte),
    .out_byte (mapped)
  );

  // inverse of the norm by input byte
  always_comb begin
    case (in_byte)
      8'h00: norm_inverse = 4'h0;
      8'h01: norm_inverse = 4'h1;
      8'h02: norm_inverse = 4'h6;
      8'h03: norm_inverse = 4'he;
      8'h04: norm_inverse = 4'h7;
      8'h05: norm_inverse = 4'hb;
      8'h06: norm_inverse = 4'h2;
      8'h07: norm_inverse = 4'h8;
      8'h08: norm_inverse = 4'h1;
      8'h09: norm_inverse = 4'h9;
      8'h0a: norm_inverse = 4'hf;
      8'h0b: norm_inverse = 4'h3;
      8'h0c: norm_inverse = 4'hc;
      8'h0d: norm_inverse = 4'h5;
      8'h0e: norm_inverse = 4'h5;
      8'h0f: norm_inverse = 4'h8;
      8'h10: norm_inverse = 4'h6;
      8'h11: norm_inverse = 4'h9;
      8'h12: norm_inverse = 4'h3;
      8'h13: norm_inverse = 4'h3;
      8'h14: norm_inverse = 4'h4;
      8'h15: norm_inverse = 4'hc;
      8'h16: norm_inverse = 4'ha;
      8'h17: norm_inverse = 4'h3;
      8'h18: norm_inverse = 4'he;
      8'h19: norm_inverse = 4'hd;
      8'h1a: norm_inverse = 4'hd;
      8'h1b: norm_inverse = 4'h7;
      8'h1c: norm_inverse = 4'hd;
      8'h1d: norm_inverse = 4'h1;
      8'h1e: norm_inverse = 4'h5;
      8'h1f: norm_inverse = 4'h5;
      8'h20: norm_inverse = 4'h7;
      8'h21: norm_inverse = 4'h3;
      8'h22: norm_inverse = 4'h3;
      8'h23: norm_inverse = 4'he;
      8'h24: norm_inverse = 4'ha;
      8'h25: norm_inverse = 4'h7;
      8'h26: norm_inverse = 4'ha;
      8'h27: norm_inverse = 4'he;
      8'h28: norm_inverse = 4'hb;
      8'h29: norm_inverse = 4'h8;
      8'h2a: norm_inverse = 4'he;
      8'h2b: norm_inverse = 4'ha;
      8'h2c: norm_inverse = 4'h9;
      8'h2d: norm_inverse = 4'hc;
      8'h2e: norm_inverse = 4'ha;
      8'h2f: norm_inverse = 4'h1;
      8'h30: norm_inverse = 4'h2;
      8'h31: norm_inverse = 4'hb;
      8'h32: norm_inverse = 4'h8;
      8'h33: norm_inverse = 4'h7;
      8'h34: norm_inverse = 4'h8;
      8'h35: norm_inverse = 4'h1;
      8'h36: norm_inverse = 4'h1;
      8'h37: norm_inverse = 4'hc;
      8'h38: norm_inverse = 4'h8;
      8'h39: norm_inverse = 4'h1;
      8'h3a: norm_inverse = 4'h6;
      8'h3b: norm_inverse = 4'ha;
      8'h3c: norm_inverse = 4'hd;
      8'h3d: norm_inverse = 4'hf;
      8'h3e: norm_inverse = 4'hd;
      8'h3f: norm_inverse = 4'h4;
      8'h40: norm_inverse = 4'h1;
      8'h41: norm_inverse = 4'hd;
      8'h42: norm_inverse = 4'ha;
      8'h43: norm_inverse = 4'ha;
      8'h44: norm_inverse = 4'ha;
      8'h45: norm_inverse = 4'h5;
      8'h46: norm_inverse = 4'h2;
      8'h47: norm_inverse = 4'h5;
      8'h48: norm_inverse = 4'h9;
      8'h49: norm_inverse = 4'hb;
      8'h4a: norm_inverse = 4'h1;
      8'h4b: norm_inverse = 4'he;
      8'h4c: norm_inverse = 4'h9;
      8'h4d: norm_inverse = 4'h6;
      8'h4e: norm_inverse = 4'h2;
      8'h4f: norm_inverse = 4'h2;
      8'h50: norm_inverse = 4'hf;
      8'h51: norm_inverse = 4'h2;
      8'h52: norm_inverse = 4'h5;
      8'h53: norm_inverse = 4'h8;
      8'h54: norm_inverse = 4'h2;
      8'h55: norm_inverse = 4'hc;
      8'h56: norm_inverse = 4'h9;
      8'h57: norm_inverse = 4'hd;
      8'h58: norm_inverse = 4'h3;
      8'h59: norm_inverse = 4'h4;
      8'h5a: norm_inverse = 4'he;
      8'h5b: norm_inverse = 4'hb;
      8'h5c: norm_inverse = 4'h9;
      8'h5d: norm_inverse = 4'he;
      8'h5e: norm_inverse = 4'h6;
      8'h5f: norm_inverse = 4'he;
      8'h60: norm_inverse = 4'hc;
      8'h61: norm_inverse = 4'h7;
      8'h62: norm_inverse = 4'hf;
      8'h63: norm_inverse = 4'h1;
      8'h64: norm_inverse = 4'h5;
      8'h65: norm_inverse = 4'hb;
      8'h66: norm_inverse = 4'h1;
      8'h67: norm_inverse = 4'hc;
      8'h68: norm_inverse = 4'h5;
      8'h69: norm_inverse = 4'hb;
      8'h6a: norm_inverse = 4'h6;
      8'h6b: norm_inverse = 4'ha;
      8'h6c: norm_inverse = 4'h6;
      8'h6d: norm_inverse = 4'h5;
      8'h6e: norm_inverse = 4'he;
      8'h6f: norm_inverse = 4'hc;
      8'h70: norm_inverse = 4'h5;
      8'h71: norm_inverse = 4'he;
      8'h72: norm_inverse = 4'h6;
      8'h73: norm_inverse = 4'hc;
      8'h74: norm_inverse = 4'h7;
      8'h75: norm_inverse = 4'ha;
      8'h76: norm_inverse = 4'h9;
      8'h77: norm_inverse = 4'h4;
      8'h78: norm_inverse = 4'h8;
      8'h79: norm_inverse = 4'hb;
      8'h7a: norm_inverse = 4'h4;
      8'h7b: norm_inverse = 4'h9;
      8'h7c: norm_inverse = 4'h8;
      8'h7d: norm_inverse = 4'h6;
      8'h7e: norm_inverse = 4'hb;
      8'h7f: norm_inverse = 4'hf;
      8'h80: norm_inverse = 4'h6;
      8'h81: norm_inverse = 4'h5;
      8'h82: norm_inverse = 4'h8;
      8'h83: norm_inverse = 4'h7;
      8'h84: norm_inverse = 4'h9;
      8'h85: norm_inverse = 4'ha;
      8'h86: norm_inverse = 4'h9;
      8'h87: norm_inverse = 4'h2;
      8'h88: norm_inverse = 4'h9;
      8'h89: norm_inverse = 4'ha;
      8'h8a: norm_inverse = 4'hd;
      8'h8b: norm_inverse = 4'h8;
      8'h8c: norm_inverse = 4'hc;
      8'h8d: norm_inverse = 4'h7;
      8'h8e: norm_inverse = 4'hd;
      8'h8f: norm_inverse = 4'h4;
      8'h90: norm_inverse = 4'h3;
      8'h91: norm_inverse = 4'h7;
      8'h92: norm_inverse = 4'hf;
      8'h93: norm_inverse = 4'hb;
      8'h94: norm_inverse = 4'h6;
      8'h95: norm_inverse = 4'h4;
      8'h96: norm_inverse = 4'h2;
      8'h97: norm_inverse = 4'h7;
      8'h98: norm_inverse = 4'h3;
      8'h99: norm_inverse = 4'hd;
      8'h9a: norm_inverse = 4'h7;
      8'h9b: norm_inverse = 4'h2;
      8'h9c: norm_inverse = 4'hc;
      8'h9d: norm_inverse = 4'h9;
      8'h9e: norm_inverse = 4'hc;
      8'h9f: norm_inverse = 4'h6;
      8'ha0: norm_inverse = 4'h4;
      8'ha1: norm_inverse = 4'hf;
      8'ha2: norm_inverse = 4'hc;
      8'ha3: norm_inverse = 4'hc;
      8'ha4: norm_inverse = 4'hd;
      8'ha5: norm_inverse = 4'he;
      8'ha6: norm_inverse = 4'h5;
      8'ha7: norm_inverse = 4'h2;
      8'ha8: norm_inverse = 4'hc;
      8'ha9: norm_inverse = 4'h4;
      8'haa: norm_inverse = 4'he;
      8'hab: norm_inverse = 4'h1;
      8'hac: norm_inverse = 4'h3;
      8'had: norm_inverse = 4'h5;
      8'hae: norm_inverse = 4'h8;
      8'haf: norm_inverse = 4'h8;
      8'hb0: norm_inverse = 4'ha;
      8'hb1: norm_inverse = 4'h4;
      8'hb2: norm_inverse = 4'hb;
      8'hb3: norm_inverse = 4'h1;
      8'hb4: norm_inverse = 4'h2;
      8'hb5: norm_inverse = 4'hc;
      8'hb6: norm_inverse = 4'hf;
      8'hb7: norm_inverse = 4'h3;
      8'hb8: norm_inverse = 4'h3;
      8'hb9: norm_inverse = 4'h4;
      8'hba: norm_inverse = 4'h2;
      8'hbb: norm_inverse = 4'h8;
      8'hbc: norm_inverse = 4'h7;
      8'hbd: norm_inverse = 4'h6;
      8'hbe: norm_inverse = 4'h2;
      8'hbf: norm_inverse = 4'h4;
      8'hc0: norm_inverse = 4'he;
      8'hc1: norm_inverse = 4'h5;
      8'hc2: norm_inverse = 4'h1;
      8'hc3: norm_inverse = 4'ha;
      8'hc4: norm_inverse = 4'h4;
      8'hc5: norm_inverse = 4'h6;
      8'hc6: norm_inverse = 4'h6;
      8'hc7: norm_inverse = 4'hf;
      8'hc8: norm_inverse = 4'hd;
      8'hc9: norm_inverse = 4'h3;
      8'hca: norm_inverse = 4'hf;
      8'hcb: norm_inverse = 4'h6;
      8'hcc: norm_inverse = 4'h6;
      8'hcd: norm_inverse = 4'h8;
      8'hce: norm_inverse = 4'he;
      8'hcf: norm_inverse = 4'h3;
      8'hd0: norm_inverse = 4'hd;
      8'hd1: norm_inverse = 4'hf;
      8'hd2: norm_inverse = 4'hf;
      8'hd3: norm_inverse = 4'h1;
      8'hd4: norm_inverse = 4'h7;
      8'hd5: norm_inverse = 4'hf;
      8'hd6: norm_inverse = 4'h9;
      8'hd7: norm_inverse = 4'h2;
      8'hd8: norm_inverse = 4'h7;
      8'hd9: norm_inverse = 4'hf;
      8'hda: norm_inverse = 4'hd;
      8'hdb: norm_inverse = 4'h8;
      8'hdc: norm_inverse = 4'h2;
      8'hdd: norm_inverse = 4'hb;
      8'hde: norm_inverse = 4'he;
      8'hdf: norm_inverse = 4'hc;
      8'he0: norm_inverse = 4'hd;
      8'he1: norm_inverse = 4'hb;
      8'he2: norm_inverse = 4'h2;
      8'he3: norm_inverse = 4'h4;
      8'he4: norm_inverse = 4'h7;
      8'he5: norm_inverse = 4'hb;
      8'he6: norm_inverse = 4'he;
      8'he7: norm_inverse = 4'hb;
      8'he8: norm_inverse = 4'h1;
      8'he9: norm_inverse = 4'h9;
      8'hea: norm_inverse = 4'h9;
      8'heb: norm_inverse = 4'hd;
      8'hec: norm_inverse = 4'h3;
      8'hed: norm_inverse = 4'h8;
      8'hee: norm_inverse = 4'hb;
      8'hef: norm_inverse = 4'h1;
      8'hf0: norm_inverse = 4'h5;
      8'hf1: norm_inverse = 4'h3;
      8'hf2: norm_inverse = 4'hf;
      8'hf3: norm_inverse = 4'hf;
      8'hf4: norm_inverse = 4'hb;
      8'hf5: norm_inverse = 4'h9;
      8'hf6: norm_inverse = 4'h3;
      8'hf7: norm_inverse = 4'ha;
      8'hf8: norm_inverse = 4'h5;
      8'hf9: norm_inverse = 4'ha;
      8'hfa: norm_inverse = 4'h7;
      8'hfb: norm_inverse = 4'hd;
      8'hfc: norm_inverse = 4'hf;
      8'hfd: norm_inverse = 4'h4;
      8'hfe: norm_inverse = 4'h4;
      8'hff: norm_inverse = 4'h4;
      default: norm_inverse = 4'h0;
    endcase
  end

  assign inverse = {gf16_multiply(mapped[7:4], norm_inverse),
                    gf16_multiply(mapped[7:4] ^ mapped[3:0], norm_inverse)};

  ide_aes_sbox_affine u_affine (
    .in_byte  (inverse),
    .out_byte (out_byte)
  );

endmodule
