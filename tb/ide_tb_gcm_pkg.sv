// ============================================================================
// ide_tb_gcm_pkg.sv  AES-256 and GHASH reference for the testbench
// ============================================================================

package ide_tb_gcm_pkg;

  // Block byte 0 is in bits [127:120]; key byte 0 is in bits [255:248]
  typedef logic [127:0]       block_t;
  typedef logic [255:0]       key_t;
  typedef logic [14:0][127:0] schedule_t;

  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  localparam logic [7:0] RCON [8] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40};

  // ==========================================================================
  // AES-256
  // ==========================================================================

  // The heavy functions carry no_inline_task. Verilator otherwise copies their
  // unrolled loops into every caller, and the C++ takes hours to compile.

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic schedule_t expand_key(key_t key);
    /* verilator no_inline_task */
    logic [31:0] words [60];
    logic [31:0] temp;
    schedule_t   schedule;

    for (int i = 0; i < 8; i++)
      words[i] = key[255 - 32*i -: 32];

    for (int i = 8; i < 60; i++) begin
      temp = words[i-1];
      if (i % 8 == 0)
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {RCON[i/8], 24'h0};
      else if (i % 8 == 4)
        temp = sub_word(temp);
      words[i] = words[i-8] ^ temp;
    end

    for (int r = 0; r < 15; r++)
      schedule[r] = {words[4*r], words[4*r+1], words[4*r+2], words[4*r+3]};
    return schedule;
  endfunction

  function automatic block_t aes_encrypt(schedule_t schedule, block_t plain);
    /* verilator no_inline_task */
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] a0, a1, a2, a3, all;
    block_t     result;

    for (int b = 0; b < 16; b++)
      state[b] = plain[127 - 8*b -: 8] ^ schedule[0][127 - 8*b -: 8];

    for (int r = 1; r <= 14; r++) begin
      // SubBytes and ShiftRows, byte b = 4 * column + row
      for (int c = 0; c < 4; c++)
        for (int row = 0; row < 4; row++)
          shifted[4*c + row] = SBOX[state[4*((c + row) % 4) + row]];

      // MixColumns except in the last round
      if (r < 14) begin
        for (int c = 0; c < 4; c++) begin
          a0  = shifted[4*c];
          a1  = shifted[4*c+1];
          a2  = shifted[4*c+2];
          a3  = shifted[4*c+3];
          all = a0 ^ a1 ^ a2 ^ a3;
          shifted[4*c]   = a0 ^ all ^ xtime(a0 ^ a1);
          shifted[4*c+1] = a1 ^ all ^ xtime(a1 ^ a2);
          shifted[4*c+2] = a2 ^ all ^ xtime(a2 ^ a3);
          shifted[4*c+3] = a3 ^ all ^ xtime(a3 ^ a0);
        end
      end

      for (int b = 0; b < 16; b++)
        state[b] = shifted[b] ^ schedule[r][127 - 8*b -: 8];
    end

    for (int b = 0; b < 16; b++)
      result[127 - 8*b -: 8] = state[b];
    return result;
  endfunction

  // ==========================================================================
  // GHASH
  // ==========================================================================

  // Bit 0 of the GCM bit string is bit 127 here
  function automatic block_t gf_multiply(block_t x, block_t y);
    /* verilator no_inline_task */
    block_t z = '0;
    block_t v = y;

    for (int i = 127; i >= 0; i--) begin
      if (x[i])
        z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic block_t ghash(block_t hash_key, block_t blocks [$]);
    /* verilator no_inline_task */
    block_t y = '0;

    foreach (blocks[i])
      y = gf_multiply(y ^ blocks[i], hash_key);
    return y;
  endfunction

  // ==========================================================================
  // GCM as used on the flit ports
  // ==========================================================================

  function automatic block_t counter_block(logic [63:0] count, int unsigned index);
    return {32'h0, count, 32'(index + 2)};
  endfunction

  function automatic block_t j0_block(logic [63:0] count);
    return {32'h0, count, 32'd1};
  endfunction

  // Headers go two bytes each, bits [15:8] first, zero-padded to a block
  function automatic block_t epoch_tag(schedule_t schedule, logic [63:0] count,
                                       logic [15:0] headers [$], block_t blocks [$]);
    /* verilator no_inline_task */
    block_t         hash_key;
    block_t         stream [$];
    block_t         aad;
    longint unsigned flits;

    hash_key = aes_encrypt(schedule, '0);
    flits    = headers.size();

    for (int i = 0; i < headers.size(); i += 8) begin
      aad = '0;
      for (int j = 0; j < 8 && i + j < headers.size(); j++)
        aad[127 - 16*j -: 16] = headers[i+j];
      stream.push_back(aad);
    end

    foreach (blocks[i])
      stream.push_back(blocks[i]);
    stream.push_back({64'(16 * flits), 64'(512 * flits)});

    return ghash(hash_key, stream) ^ aes_encrypt(schedule, j0_block(count));
  endfunction

  // ==========================================================================
  // Published vectors
  // ==========================================================================

  // FIPS-197, appendix C.3 (AES-256), and the GCM specification (McGrew and
  // Viega, "The Galois/Counter Mode of Operation", appendix B, test case 16:
  // 256-bit key, 96-bit IV, 20-byte AAD, 60-byte plaintext). Returns the
  // number of mismatches.
  function automatic int self_test();
    /* verilator no_inline_task */
    schedule_t schedule;
    block_t    hash_key;
    block_t    iv_counter;
    block_t    plain  [4];
    block_t    cipher [4];
    block_t    stream [$];
    block_t    tag;
    int        mismatches = 0;

    localparam key_t   FIPS_KEY    = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    localparam block_t FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
    localparam block_t FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

    localparam key_t          GCM_KEY   = 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308;
    localparam logic [95:0]   GCM_IV    = 96'hcafebabefacedbaddecaf888;
    localparam logic [159:0]  GCM_AAD   = 160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2;
    localparam logic [479:0]  GCM_PLAIN = {128'hd9313225f88406e5a55909c5aff5269a,
                                           128'h86a7a9531534f7da2e4c303d8a318a72,
                                           128'h1c3c0c95956809532fcf0e2449a6b525,
                                            96'hb16aedf5aa0de657ba637b39};
    localparam logic [479:0]  GCM_CIPHER = {128'h522dc1f099567d07f47f37a32a84427d,
                                            128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
                                            128'h8cb08e48590dbb3da7b08b1056828838,
                                             96'hc5f61e6393ba7a0abcc9f662};
    localparam block_t        GCM_TAG   = 128'h76fc6ece0f4e1768cddf8853bb2d551b;

    // AES-256 block
    schedule = expand_key(FIPS_KEY);
    if (aes_encrypt(schedule, FIPS_PLAIN) !== FIPS_CIPHER)
      mismatches++;

    // GCM with a partial last block
    schedule = expand_key(GCM_KEY);
    hash_key = aes_encrypt(schedule, '0);
    for (int i = 0; i < 3; i++)
      plain[i] = GCM_PLAIN[479 - 128*i -: 128];
    plain[3] = {GCM_PLAIN[95:0], 32'h0};

    for (int i = 0; i < 4; i++) begin
      iv_counter = {GCM_IV, 32'(i + 2)};
      cipher[i]  = plain[i] ^ aes_encrypt(schedule, iv_counter);
    end
    cipher[3][31:0] = '0;

    for (int i = 0; i < 3; i++)
      if (cipher[i] !== GCM_CIPHER[479 - 128*i -: 128])
        mismatches++;
    if (cipher[3][127:32] !== GCM_CIPHER[95:0])
      mismatches++;

    stream.push_back(GCM_AAD[159:32]);
    stream.push_back({GCM_AAD[31:0], 96'h0});
    for (int i = 0; i < 4; i++)
      stream.push_back(cipher[i]);
    stream.push_back({64'd160, 64'd480});
    tag = ghash(hash_key, stream) ^ aes_encrypt(schedule, {GCM_IV, 32'd1});
    if (tag !== GCM_TAG)
      mismatches++;

    return mismatches;
  endfunction

endpackage
