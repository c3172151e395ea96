// ============================================================================
// tb_lane.sv  self-checking lane testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_lane;

  parameter int ROUND_UNITS = 1;

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  typedef logic [14:0][127:0] schedule_t;

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // S-box from the field inverse and the affine map
  function automatic logic [7:0] sbox_reference(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = 8'h01;
    for (int i = 0; i < 254; i++) inverse = gf8_multiply(inverse, value);
    if (value == 8'h00) inverse = 8'h00;
    result = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
           ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    return result;
  endfunction

  logic [7:0] sbox_table [256];

  initial begin
    for (int i = 0; i < 256; i++) sbox_table[i] = sbox_reference(8'(i));
  end

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  function automatic schedule_t expand_key(input logic [255:0] key);
    logic [59:0][31:0] word;
    logic [31:0]       temp;
    logic [7:0]        rcon;
    schedule_t         schedule;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++) word[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      temp = word[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = gf8_multiply(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      word[i] = word[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++) schedule[r] = {word[4 * r], word[4 * r + 1], word[4 * r + 2], word[4 * r + 3]};
    return schedule;
  endfunction

  function automatic logic [127:0] encrypt(input schedule_t schedule, input logic [127:0] block);
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   column [4];
    logic [127:0] result;
    for (int i = 0; i < 16; i++) state[i] = block[127 - 8 * i -: 8] ^ schedule[0][127 - 8 * i -: 8];
    for (int r = 1; r <= 14; r++) begin
      for (int i = 0; i < 16; i++) state[i] = sbox_table[state[i]];
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) shifted[row + 4 * c] = state[row + 4 * ((c + row) % 4)];
      end
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) column[row] = shifted[row + 4 * c];
        for (int row = 0; row < 4; row++) begin
          if (r == 14) begin
            state[row + 4 * c] = column[row];
          end else begin
            state[row + 4 * c] = gf8_multiply(column[row], 8'h02) ^ gf8_multiply(column[(row + 1) % 4], 8'h03)
                               ^ column[(row + 2) % 4] ^ column[(row + 3) % 4];
          end
        end
      end
      for (int i = 0; i < 16; i++) state[i] = state[i] ^ schedule[r][127 - 8 * i -: 8];
    end
    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = state[i];
    return result;
  endfunction

  // bitwise GCM multiply, bit 127 is the coefficient of x^0
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] power;
    product = '0;
    power   = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) product = product ^ power;
      power = power[0] ? (power >> 1) ^ {8'he1, 120'h0} : power >> 1;
    end
    return product;
  endfunction

  function automatic logic [127:0] gf_power(input logic [127:0] base, input int exponent);
    logic [127:0] result;
    result = base;
    for (int i = 1; i < exponent; i++) result = gf_multiply(result, base);
    return result;
  endfunction

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         clock_run = 1'b1;
  logic         core_rst_n;
  logic         slot_in_valid;
  logic [127:0] slot_in_text;
  logic [95:0]  slot_in_ctr_in;
  logic [95:0]  slot_in_ctr_out;
  logic         slot_in_use_in;
  logic         slot_in_use_out;
  logic         slot_in_sched_in;
  logic [3:0]   slot_in_sched_out;
  logic         slot_in_hash;
  logic         slot_in_hash_first;
  logic         slot_in_hash_epoch;
  logic         slot_out_valid;
  logic [127:0] slot_out_text;
  logic         step_valid;
  logic [2:0]   step_stream;
  logic [1:0]   step_epoch;
  logic [3:0]   step_sched;
  logic         step_own;
  logic         step_first;
  logic         step_poison;
  logic         bank_write;
  logic [1:0]   bank_select;
  logic [6:0]   bank_addr;
  logic [127:0] bank_data;
  logic         bank_ready;
  logic         hash_req;
  logic         hash_kind;
  logic [4:0]   hash_addr;
  logic         hash_valid;
  logic [31:0]  hash_data;
  logic [8:0]   hash_count;
  logic         hash_poison;
  logic         test_mode;
  logic [3:0]   test_clk;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_en;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  always #0.5 if (clock_run) core_clk = !core_clk;

  ide_lane #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_lane (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .slot_in_valid      (slot_in_valid),
    .slot_in_text       (slot_in_text),
    .slot_in_ctr_in     (slot_in_ctr_in),
    .slot_in_ctr_out    (slot_in_ctr_out),
    .slot_in_use_in     (slot_in_use_in),
    .slot_in_use_out    (slot_in_use_out),
    .slot_in_sched_in   (slot_in_sched_in),
    .slot_in_sched_out  (slot_in_sched_out),
    .slot_in_hash       (slot_in_hash),
    .slot_in_hash_first (slot_in_hash_first),
    .slot_in_hash_epoch (slot_in_hash_epoch),
    .slot_out_valid     (slot_out_valid),
    .slot_out_text      (slot_out_text),
    .step_valid         (step_valid),
    .step_stream        (step_stream),
    .step_epoch         (step_epoch),
    .step_sched         (step_sched),
    .step_own           (step_own),
    .step_first         (step_first),
    .step_poison        (step_poison),
    .bank_write         (bank_write),
    .bank_select        (bank_select),
    .bank_addr          (bank_addr),
    .bank_data          (bank_data),
    .bank_ready         (bank_ready),
    .hash_req           (hash_req),
    .hash_kind          (hash_kind),
    .hash_addr          (hash_addr),
    .hash_valid         (hash_valid),
    .hash_data          (hash_data),
    .hash_count         (hash_count),
    .hash_poison        (hash_poison),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk[0]),
    .test_clk_1         (test_clk[1]),
    .test_clk_2         (test_clk[2]),
    .test_clk_3         (test_clk[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (mbist_en),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // ==========================================================================
  // Checking state
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  schedule_t    ingress_schedule [2];
  logic [127:0] ingress_power [2];
  schedule_t    egress_schedule [16];
  logic [127:0] egress_power [16];

  // expected slot results in order
  typedef struct packed {
    int           start;
    logic [127:0] text;
  } result_t;

  result_t      result_queue [$];
  logic [127:0] last_result;
  int           slot_count = 0;
  int           latency_31 = 0;
  int           latency_32 = 0;

  // reference accumulators
  logic [127:0] ingress_partial [2];
  logic [127:0] entry_partial [32];
  logic [8:0]   entry_count [32];
  logic         entry_poison [32];
  logic         entry_used [32];

  initial begin
    for (int addr = 0; addr < 32; addr++) entry_used[addr] = 1'b0;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic idle_inputs();
    slot_in_valid      = 1'b0;
    slot_in_text       = '0;
    slot_in_ctr_in     = '0;
    slot_in_ctr_out    = '0;
    slot_in_use_in     = 1'b0;
    slot_in_use_out    = 1'b0;
    slot_in_sched_in   = 1'b0;
    slot_in_sched_out  = '0;
    slot_in_hash       = 1'b0;
    slot_in_hash_first = 1'b0;
    slot_in_hash_epoch = 1'b0;
    step_valid         = 1'b0;
    step_stream        = '0;
    step_epoch         = '0;
    step_sched         = '0;
    step_own           = 1'b0;
    step_first         = 1'b0;
    step_poison        = 1'b0;
    bank_write         = 1'b0;
    bank_select        = '0;
    bank_addr          = '0;
    bank_data          = '0;
    hash_req           = 1'b0;
    hash_kind          = 1'b0;
    hash_addr          = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // after the flops of a cycle have settled
  task automatic next_cycle();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic write_bank(input logic [1:0] select, input logic [6:0] addr, input logic [127:0] data);
    @(negedge core_clk);
    bank_write  = 1'b1;
    bank_select = select;
    bank_addr   = addr;
    bank_data   = data;
    @(negedge core_clk);
    bank_write  = 1'b0;
  endtask

  task automatic load_ingress_key(input logic set, input logic [255:0] key);
    schedule_t    schedule;
    logic [127:0] hash_key;
    schedule = expand_key(key);
    hash_key = encrypt(schedule, '0);
    ingress_schedule[set] = schedule;
    ingress_power[set]    = gf_power(hash_key, 8);
    write_bank(2'd3, {5'd0, set, 1'b0}, schedule[0]);
    write_bank(2'd3, {5'd0, set, 1'b1}, ingress_power[set]);
    for (int r = 1; r <= 14; r++) write_bank(2'd2, {2'd0, set, 4'(r - 1)}, schedule[r]);
  endtask

  task automatic load_egress_key(input logic [3:0] sched, input logic [255:0] key);
    schedule_t    schedule;
    logic [127:0] hash_key;
    schedule = expand_key(key);
    hash_key = encrypt(schedule, '0);
    egress_schedule[sched] = schedule;
    egress_power[sched]    = gf_power(hash_key, 4);
    write_bank(2'd1, {sched, 3'd0}, schedule[0]);
    for (int i = 0; i < 7; i++) write_bank(2'd0, {sched, 3'(i)}, schedule[2 * i + 1]);
    write_bank(2'd0, {sched, 3'd7}, schedule[14]);
    for (int i = 1; i < 7; i++) write_bank(2'd1, {sched, 3'(i)}, schedule[2 * i]);
    write_bank(2'd1, {sched, 3'd7}, egress_power[sched]);
  endtask

  // One slot in this cycle. The expected result and the ingress step are
  // recorded from the reference.
  task automatic send_slot(input logic [127:0] text, input logic [95:0] ctr_in, input logic [95:0] ctr_out,
                           input logic use_in, input logic use_out, input logic sched_in,
                           input logic [3:0] sched_out, input logic hash, input logic hash_first,
                           input logic hash_epoch);
    result_t expected;
    @(negedge core_clk);
    slot_in_valid      = 1'b1;
    slot_in_text       = text;
    slot_in_ctr_in     = ctr_in;
    slot_in_ctr_out    = ctr_out;
    slot_in_use_in     = use_in;
    slot_in_use_out    = use_out;
    slot_in_sched_in   = sched_in;
    slot_in_sched_out  = sched_out;
    slot_in_hash       = hash;
    slot_in_hash_first = hash_first;
    slot_in_hash_epoch = hash_epoch;
    expected.start = cycle;
    expected.text  = text
                   ^ (use_in  ? encrypt(ingress_schedule[sched_in], {32'h0, ctr_in})   : '0)
                   ^ (use_out ? encrypt(egress_schedule[sched_out], {32'h0, ctr_out}) : '0);
    result_queue.push_back(expected);
    if (hash) begin
      ingress_partial[hash_epoch] = hash_first ? text
                                  : gf_multiply(ingress_partial[hash_epoch], ingress_power[sched_in]) ^ text;
    end
    @(negedge core_clk);
    slot_in_valid = 1'b0;
  endtask

  task automatic send_step(input logic [2:0] stream, input logic [1:0] epoch, input logic set,
                           input logic own, input logic first, input logic poison);
    int           addr;
    logic [127:0] x;
    addr = {stream, epoch};
    @(negedge core_clk);
    x           = own ? last_result : '0;
    step_valid  = 1'b1;
    step_stream = stream;
    step_epoch  = epoch;
    step_sched  = {stream, set};
    step_own    = own;
    step_first  = first;
    step_poison = poison;
    entry_partial[addr] = first ? x : gf_multiply(entry_partial[addr], egress_power[{stream, set}]) ^ x;
    entry_count[addr]   = first ? 9'd1 : entry_count[addr] + 9'd1;
    entry_poison[addr]  = first ? poison : entry_poison[addr] | poison;
    entry_used[addr]    = 1'b1;
    @(negedge core_clk);
    step_valid = 1'b0;
  endtask

  // ==========================================================================
  // Result and port monitors
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n && clock_run) begin
      if (slot_out_valid) begin
        if (result_queue.size() == 0) begin
          fail("slot result with none expected");
        end else begin
          result_t expected;
          int      latency;
          expected = result_queue.pop_front();
          latency  = cycle - expected.start;
          if (latency == 31) latency_31++;
          else if (latency == 32) latency_32++;
          else fail($sformatf("slot latency %0d", latency));
          if (slot_out_text !== expected.text) begin
            fail($sformatf("slot result %h, expected %h", slot_out_text, expected.text));
          end
          slot_count++;
        end
        last_result <= slot_out_text;
      end else if (slot_out_text !== '0) begin
        fail("slot_out_text not zero outside a result");
      end
      if (!hash_valid && (hash_data !== '0 || hash_count !== '0 || hash_poison !== 1'b0)) begin
        fail("hash outputs not zero outside a read");
      end
      if (scan_out !== scan_in) begin
        fail("scan_out differs from scan_in");
      end
    end
  end

  // ==========================================================================
  // Partial-hash reads
  // ==========================================================================

  int   hash_reads = 0;
  int   hash_latency_max = 0;
  logic reading = 1'b0;

  task automatic read_hash(input logic kind, input logic [4:0] addr, output logic [127:0] word,
                           output logic [8:0] count, output logic poison);
    int start;
    int beat;
    while (reading) @(negedge core_clk);
    reading = 1'b1;
    @(negedge core_clk);
    hash_req  = 1'b1;
    hash_kind = kind;
    hash_addr = addr;
    start     = cycle;
    @(negedge core_clk);
    hash_req  = 1'b0;
    beat      = 0;
    while (beat < 4) begin
      next_cycle();
      if (hash_valid) begin
        if (beat == 0) begin
          count  = hash_count;
          poison = hash_poison;
          if (cycle - start > hash_latency_max) hash_latency_max = cycle - start;
        end else if (hash_count !== '0 || hash_poison !== 1'b0) begin
          fail("hash count or poison outside the first beat");
        end
        word[32 * beat +: 32] = hash_data;
        beat++;
      end else if (beat != 0) begin
        fail("hash beats not contiguous");
        beat = 4;
      end else if (cycle - start > 40) begin
        fail("hash read never answered");
        beat = 4;
      end
    end
    hash_reads++;
    reading = 1'b0;
  endtask

  task automatic check_ingress_partial(input logic parity);
    logic [127:0] word;
    logic [8:0]   count;
    logic         poison;
    read_hash(1'b1, {4'd0, parity}, word, count, poison);
    if (word !== ingress_partial[parity] || count !== '0 || poison !== 1'b0) begin
      fail($sformatf("ingress partial %0d is %h, expected %h", parity, word, ingress_partial[parity]));
    end
  endtask

  task automatic check_entry(input logic [4:0] addr);
    logic [127:0] word;
    logic [8:0]   count;
    logic         poison;
    read_hash(1'b0, addr, word, count, poison);
    if (word !== entry_partial[addr] || count !== entry_count[addr] || poison !== entry_poison[addr]) begin
      fail($sformatf("entry %0d is %h/%0d/%0d, expected %h/%0d/%0d", addr, word, count, poison,
                     entry_partial[addr], entry_count[addr], entry_poison[addr]));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // S-box modules against the reference, every input
  logic [7:0] sbox_probe;
  logic [7:0] sbox_whole;
  logic [7:0] sbox_mapped;
  logic [7:0] sbox_inverse;
  logic [7:0] sbox_split;

  ide_aes_sbox u_sbox (
    .in_byte  (sbox_probe),
    .out_byte (sbox_whole)
  );

  ide_aes_sbox_map u_sbox_map (
    .in_byte  (sbox_probe),
    .out_byte (sbox_mapped)
  );

  ide_aes_sbox_inverse u_sbox_inverse (
    .in_byte  (sbox_mapped),
    .out_byte (sbox_inverse)
  );

  ide_aes_sbox_affine u_sbox_affine (
    .in_byte  (sbox_inverse),
    .out_byte (sbox_split)
  );

  task automatic check_sbox();
    for (int value = 0; value < 256; value++) begin
      sbox_probe = 8'(value);
      #0.01;
      if (sbox_whole !== sbox_table[value] || sbox_split !== sbox_table[value]) begin
        fail($sformatf("S-box of %h", value));
      end
    end
  endtask

  // reference against The Galois/Counter Mode of Operation (GCM), appendix B,
  // test cases 13 to 15
  task automatic check_reference();
    schedule_t    zero_key;
    logic [127:0] hash_key;
    logic [127:0] mask;
    logic [127:0] cipher;
    logic [127:0] tag;
    zero_key = expand_key('0);
    hash_key = encrypt(zero_key, '0);
    mask     = encrypt(zero_key, 128'h1);
    cipher   = encrypt(zero_key, 128'h2);
    tag      = gf_multiply(gf_multiply(cipher, hash_key) ^ {64'd0, 64'd128}, hash_key) ^ mask;
    if (hash_key !== 128'hdc95c078a2408989ad48a21492842087) fail("reference H of test case 14");
    if (mask     !== 128'h530f8afbc74536b9a963b4f1c4cb738b) fail("reference tag of test case 13");
    if (cipher   !== 128'hcea7403d4d606b6e074ec5d3baf39d18) fail("reference ciphertext of test case 14");
    if (tag      !== 128'hd0d1c8a799996bf0265b98b5d48ab919) fail("reference tag of test case 14");
    hash_key = encrypt(expand_key(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308), '0);
    if (hash_key !== 128'hacbef20579b4b8ebce889bac8732dad7) fail("reference H of test case 15");
  endtask

  task automatic reset_lane();
    int release_cycle;
    core_rst_n = 1'b0;
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    release_cycle = cycle;
    while (!bank_ready && cycle - release_cycle < 400) next_cycle();
    $display("bank_ready %0d cycles after reset release", cycle - release_cycle);
    if (cycle - release_cycle != 129) fail("bank clear length after reset");
  endtask

  // Data flits alternate rows every 7 cycles with some extra gaps, so this
  // lane gets a slot every 14 to 16 cycles. Every data flit steps the egress
  // accumulator once its results return.
  task automatic run_traffic(input int flits);
    logic [2:0] stream;
    logic       own;
    logic [1:0] epoch [8];
    logic       open [8];
    logic       set [8];
    int         stream_flits [8];
    int         ingress_left;
    logic       ingress_parity;
    logic       ingress_first;
    logic       ingress_set;
    logic [4:0] closed [$];
    int         closed_at [$];
    for (int s = 0; s < 8; s++) begin
      epoch[s]        = 2'(s);
      open[s]         = 1'b0;
      set[s]          = 1'(s / 4);
      stream_flits[s] = 0;
    end
    ingress_left   = 6;
    ingress_parity = 1'b0;
    ingress_first  = 1'b1;
    ingress_set    = 1'b0;

    for (int flit = 0; flit < flits; flit++) begin
      int           gap;
      logic [127:0] text;
      logic         poison;
      logic         use_in;
      logic         use_out;
      own    = flit % 2 == 0;
      stream = 3'($urandom_range(0, 3) + (flit % 3 == 0 ? 4 : 0));
      text   = {$urandom, $urandom, $urandom, $urandom};
      poison = $urandom_range(0, 19) == 0;

      // this lane's slot, occasionally a service slot
      if (own) begin
        logic hash;
        use_in  = 1'b1;
        use_out = 1'b1;
        hash    = 1'b1;
        if ($urandom_range(0, 9) == 0) begin
          text    = '0;
          use_in  = 1'($urandom_range(0, 1));
          use_out = !use_in;
          hash    = 1'b0;
        end
        fork
          send_slot(text, {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom},
                    use_in, use_out, ingress_set, {stream, set[stream]}, hash, ingress_first, ingress_parity);
        join_none
        if (hash) begin
          ingress_first = 1'b0;
          ingress_left--;
        end
        if (ingress_left == 0) begin
          ingress_left   = 4 + $urandom_range(0, 4);
          ingress_parity = !ingress_parity;
          ingress_first  = 1'b1;
          ingress_set    = 1'($urandom_range(0, 1));
        end
      end

      // step at the return of the flit's results
      fork
        automatic logic [2:0] step_stream_value = stream;
        automatic logic [1:0] step_epoch_value  = epoch[stream];
        automatic logic       step_set_value    = set[stream];
        automatic logic       step_own_value    = own;
        automatic logic       step_first_value  = !open[stream];
        automatic logic       step_poison_value = poison;
        begin
          wait_cycles(34);
          send_step(step_stream_value, step_epoch_value, step_set_value, step_own_value,
                    step_first_value, step_poison_value);
        end
      join_none
      open[stream] = 1'b1;
      stream_flits[stream]++;

      // close an epoch now and then, and read it back later
      if (stream_flits[stream] >= 3 && $urandom_range(0, 3) == 0) begin
        closed.push_back({stream, epoch[stream]});
        closed_at.push_back(cycle);
        epoch[stream]        = epoch[stream] + 2'd1;
        open[stream]         = 1'b0;
        stream_flits[stream] = 0;
      end

      gap = 7 + ($urandom_range(0, 5) == 0 ? 1 : 0);
      wait_cycles(gap - 1);
      if (closed.size() != 0 && cycle - closed_at[0] > 60 && !reading) begin
        fork
          automatic logic [4:0] addr = closed.pop_front();
          check_entry(addr);
        join_none
        void'(closed_at.pop_front());
      end
      wait_cycles(1);
    end
    wait_cycles(60);
  endtask

  // Reads requested in the cycle after a step to the same entry or partial,
  // with blocks in flight so that the Hs^4 read has to wait for pair B.
  task automatic check_read_after_step();
    for (int trial = 0; trial < 14; trial++) begin
      fork
        send_slot({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom},
                  {$urandom, $urandom, $urandom}, 1'b1, 1'b1, 1'b0, 4'(trial), 1'b0, 1'b0, 1'b0);
      join_none
      wait_cycles(2 + trial % 9);
      fork
        send_step(3'd2, 2'd3, 1'b0, 1'b0, trial == 0, 1'(trial % 5 == 1));
      join_none
      @(negedge core_clk);
      check_entry({3'd2, 2'd3});
      wait_cycles(20 - trial % 9);
    end
    fork
      send_slot({$urandom, $urandom, $urandom, $urandom}, '0, '0, 1'b0, 1'b0, 1'b1, 4'd0, 1'b1, 1'b0, 1'b1);
    join_none
    @(negedge core_clk);
    check_ingress_partial(1'b1);
    wait_cycles(40);
  endtask

  // Slots 6 to 13 cycles apart with two units, 14 to 17 with one. A block
  // holds its phase for 28 cycles and a slot in cycle c can take the phase
  // of c on unit 0 or that of c + 1 on either unit, so a slot is held back
  // until fewer than three others arrived in the 28 cycles before it.
  task automatic run_close_slots(input int slots);
    int arrival [$];
    int now;
    int three_in_flight;
    now             = 0;
    three_in_flight = 0;

    for (int slot = 0; slot < slots; slot++) begin
      int   gap;
      logic use_in;
      logic use_out;
      gap = ROUND_UNITS == 1 ? 14 + $urandom_range(0, 3) : 6 + $urandom_range(0, 7);
      if ($urandom_range(0, 7) == 0) gap += $urandom_range(1, 30);
      if (arrival.size() >= 3 && arrival[$ - 2] + 29 > now + gap) gap = arrival[$ - 2] + 29 - now;
      wait_cycles(gap);
      now += gap;

      // two earlier blocks still hold their phases in cycle c + 1
      if (arrival.size() >= 2 && arrival[$ - 1] >= now - 26) three_in_flight++;
      arrival.push_back(now);

      use_in  = 1'($urandom_range(0, 3) != 0);
      use_out = 1'($urandom_range(0, 3) != 0);
      fork
        send_slot({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom},
                  {$urandom, $urandom, $urandom}, use_in, use_out, 1'($urandom_range(0, 1)),
                  4'($urandom_range(0, 15)), 1'b0, 1'b0, 1'b0);
      join_none
    end
    wait_cycles(40);

    $display("close slots %0d, %0d with two others in flight", slots, three_in_flight);
    if (ROUND_UNITS > 1 && three_in_flight < slots / 8) fail("too few slots with two others in flight");
  endtask

  task automatic run_mbist(input logic expect_fail);
    int start;
    @(negedge core_clk);
    mbist_en = 1'b1;
    wait_cycles(2);
    if (bank_ready) fail("bank_ready high in memory BIST");
    @(negedge core_clk);
    mbist_start = 1'b1;
    start       = cycle;
    while (!mbist_done && cycle - start < 2000) next_cycle();
    $display("memory BIST done after %0d cycles, fail %0d", cycle - start, mbist_fail);
    if (!mbist_done) fail("memory BIST never finished");
    if (mbist_fail !== expect_fail) fail("memory BIST result");
    wait_cycles(5);
    @(negedge core_clk);
    mbist_en = 1'b0;
    wait_cycles(2);
    @(negedge core_clk);
    mbist_start = 1'b0;
    wait_cycles(2);
    if (mbist_done || mbist_fail) fail("memory BIST result held after mbist_start fell");
  endtask

  task automatic check_banks_zero();
    int nonzero;
    nonzero = 0;
    for (int word = 0; word < 128; word++) begin
      if (u_lane.u_pair_a.g_macro[0].u_macro.memory[word] !== '0) nonzero++;
      if (u_lane.u_pair_a.g_macro[1].u_macro.memory[word] !== '0) nonzero++;
      if (u_lane.u_pair_b.g_macro[0].u_macro.memory[word] !== '0) nonzero++;
      if (u_lane.u_pair_b.g_macro[1].u_macro.memory[word] !== '0) nonzero++;
    end
    for (int word = 0; word < 32; word++) begin
      for (int part = 0; part < 3; part++) begin
        if (part == 0 && u_lane.u_ingress_bank.g_macro[0].u_macro.memory[word] !== '0) nonzero++;
        if (part == 1 && u_lane.u_ingress_bank.g_macro[1].u_macro.memory[word] !== '0) nonzero++;
        if (part == 2 && u_lane.u_ingress_bank.g_macro[2].u_macro.memory[word] !== '0) nonzero++;
        if (part == 0 && u_lane.u_epoch_bank.g_macro[0].u_macro.memory[word] !== '0) nonzero++;
        if (part == 1 && u_lane.u_epoch_bank.g_macro[1].u_macro.memory[word] !== '0) nonzero++;
        if (part == 2 && u_lane.u_epoch_bank.g_macro[2].u_macro.memory[word] !== '0) nonzero++;
      end
    end
    if (nonzero != 0) fail($sformatf("%0d macro words not zero after the clear", nonzero));
  endtask

  // Keys loaded, core_clk stopped, test mode entered and left with the test
  // clocks running, then core_clk restarted. The read force must hold until
  // a clear that started afterwards has run to its end.
  task automatic check_test_mode_entry();
    int restart;
    @(negedge core_clk);
    clock_run = 1'b0;
    #5;
    test_mode = 1'b1;
    #1;
    if (bank_ready) fail("bank_ready high in test mode");
    if (u_lane.u_key_registers.round_key_set !== '0 || u_lane.u_key_registers.hash_key_set !== '0) begin
      fail("key registers not cleared by test_mode");
    end
    scan_en = 1'b1;
    repeat (20) begin
      #2.5 test_clk = 4'hf;
      #2.5 test_clk = 4'h0;
    end
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    #5;
    if (bank_ready) fail("bank_ready high after test mode with core_clk stopped");
    clock_run = 1'b1;
    restart   = cycle;
    while (!bank_ready && cycle - restart < 400) begin
      next_cycle();
      if (u_lane.pair_a_data !== '0 || u_lane.pair_b_data !== '0 || u_lane.ingress_bank_data !== '0
          || u_lane.entry_data !== '0) begin
        fail("bank read data not forced to zero during the clear");
      end
    end
    $display("bank_ready %0d cycles after core_clk restarted", cycle - restart);
    if (cycle - restart < 129) fail("clear ended early after test mode");
    check_banks_zero();
  endtask

  // keystream of all-zero keys once every key is gone
  task automatic check_zero_keys();
    schedule_t zero_schedule;
    zero_schedule = '0;
    ingress_schedule[0] = zero_schedule;
    ingress_schedule[1] = zero_schedule;
    for (int s = 0; s < 16; s++) egress_schedule[s] = zero_schedule;
    send_slot({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom},
              {$urandom, $urandom, $urandom}, 1'b1, 1'b1, 1'b1, 4'd9, 1'b0, 1'b0, 1'b0);
    wait_cycles(40);
  endtask

  initial begin
    idle_inputs();
    core_rst_n  = 1'b0;
    test_mode   = 1'b0;
    test_clk    = '0;
    scan_en     = 1'b0;
    scan_in     = 16'h5a3c;
    mbist_en    = 1'b0;
    mbist_start = 1'b0;

    check_reference();
    check_sbox();
    reset_lane();

`ifdef FAKEREGFILE_32X46_STUCK_BIT
    run_mbist(1'b1);
`else
    for (int set = 0; set < 2; set++) load_ingress_key(1'(set), {$urandom, $urandom, $urandom, $urandom,
                                                                 $urandom, $urandom, $urandom, $urandom});
    for (int sched = 0; sched < 16; sched++) load_egress_key(4'(sched), {$urandom, $urandom, $urandom, $urandom,
                                                                         $urandom, $urandom, $urandom, $urandom});
    run_traffic(400);
    for (int addr = 0; addr < 32; addr++) begin
      if (entry_used[addr]) check_entry(5'(addr));
    end
    check_ingress_partial(1'b0);
    check_ingress_partial(1'b1);
    check_read_after_step();
    run_close_slots(300);
    $display("slots %0d (latency 31: %0d, 32: %0d), hash reads %0d, longest read wait %0d cycles",
             slot_count, latency_31, latency_32, hash_reads, hash_latency_max);
    if (result_queue.size() != 0) fail("slot results missing");
    if (hash_latency_max > 11) fail("hash read started more than 11 cycles after its request");
    if (latency_31 == 0 || latency_32 == 0) fail("both slot latencies expected");

    run_mbist(1'b0);
    wait_cycles(140);
    if (!bank_ready) fail("bank_ready low after memory BIST");
    check_banks_zero();

    for (int set = 0; set < 2; set++) load_ingress_key(1'(set), {$urandom, $urandom, $urandom, $urandom,
                                                                 $urandom, $urandom, $urandom, $urandom});
    load_egress_key(4'd9, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    check_test_mode_entry();
    check_zero_keys();
`endif

`ifdef FAKEREGFILE_32X46_STUCK_BIT
    if (errors == 0) $display("PASS tb_lane memory BIST with a stuck bit");
    else $display("FAIL tb_lane memory BIST with a stuck bit, %0d errors", errors);
`else
    if (errors == 0) $display("PASS tb_lane ROUND_UNITS=%0d", ROUND_UNITS);
    else $display("FAIL tb_lane ROUND_UNITS=%0d, %0d errors", ROUND_UNITS, errors);
`endif
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_lane timeout");
    $finish;
  end

endmodule
