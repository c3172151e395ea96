// ============================================================================
// ide_lane.sv  lane partition with keystream engines, GHASH and banks
// ============================================================================

module ide_lane #(
  parameter int ROUND_UNITS = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // slots
  input  logic         slot_in_valid,
  input  logic [127:0] slot_in_text,
  input  logic [95:0]  slot_in_ctr_in,
  input  logic [95:0]  slot_in_ctr_out,
  input  logic         slot_in_use_in,
  input  logic         slot_in_use_out,
  input  logic         slot_in_sched_in,
  input  logic [3:0]   slot_in_sched_out,
  input  logic         slot_in_hash,
  input  logic         slot_in_hash_first,
  input  logic         slot_in_hash_epoch,
  output logic         slot_out_valid,
  output logic [127:0] slot_out_text,

  // egress steps
  input  logic         step_valid,
  input  logic [2:0]   step_stream,
  input  logic [1:0]   step_epoch,
  input  logic [3:0]   step_sched,
  input  logic         step_own,
  input  logic         step_first,
  input  logic         step_poison,

  // key writes
  input  logic         bank_write,
  input  logic [1:0]   bank_select,
  input  logic [6:0]   bank_addr,
  input  logic [127:0] bank_data,
  output logic         bank_ready,

  // partial-hash reads
  input  logic         hash_req,
  input  logic         hash_kind,
  input  logic [4:0]   hash_addr,
  output logic         hash_valid,
  output logic [31:0]  hash_data,
  output logic [8:0]   hash_count,
  output logic         hash_poison,

  // test and scan
  input  logic         test_mode,
  input  logic         test_clk_0,
  input  logic         test_clk_1,
  input  logic         test_clk_2,
  input  logic         test_clk_3,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // memory BIST
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int SLOTS = 2 * ROUND_UNITS;

  localparam logic [1:0] SELECT_PAIR_A   = 2'd0;
  localparam logic [1:0] SELECT_PAIR_B   = 2'd1;
  localparam logic [1:0] SELECT_INGRESS  = 2'd2;
  localparam logic [1:0] SELECT_KEY_REGS = 2'd3;

  // ==========================================================================
  // Clocks and scan
  // ==========================================================================

  // Groups 1 to 3 receive their flops after placement, and the chains are
  // stitched there too.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] group_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] test_clk;
  logic       clk;

  assign test_clk = {test_clk_3, test_clk_2, test_clk_1, test_clk_0};

  for (genvar group = 0; group < 4; group++) begin : g_group
    ide_clock_mux u_clock_mux (
      .clk_functional (core_clk),
      .clk_test       (test_clk[group]),
      .select_test    (test_mode),
      .clk_out        (group_clk[group])
    );
  end

  assign clk      = group_clk[0];
  assign scan_out = scan_in;

  // ==========================================================================
  // Input register and slot control
  // ==========================================================================

  logic         slot_new;
  logic [127:0] input_text;
  logic [95:0]  input_ctr_in;
  logic [95:0]  input_ctr_out;
  logic         input_use_in;
  logic         input_use_out;
  logic         input_sched_in;
  logic [3:0]   input_sched_out;
  logic         input_hash;
  logic         input_hash_first;
  logic         input_hash_epoch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_new <= 1'b0;
    end else begin
      slot_new <= slot_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_in_valid) begin
      input_text       <= slot_in_text;
      input_ctr_in     <= slot_in_ctr_in;
      input_ctr_out    <= slot_in_ctr_out;
      input_use_in     <= slot_in_use_in;
      input_use_out    <= slot_in_use_out;
      input_sched_in   <= slot_in_sched_in;
      input_sched_out  <= slot_in_sched_out;
      input_hash       <= slot_in_hash;
      input_hash_first <= slot_in_hash_first;
      input_hash_epoch <= slot_in_hash_epoch;
    end
  end

  logic                        start_now;
  logic                        start_late;
  logic [SLOTS-1:0]            load_schedule;
  logic [SLOTS-1:0]            load_text;
  logic [ROUND_UNITS-1:0]      first_round_next;
  logic [ROUND_UNITS-1:0]      last_round;
  logic [ROUND_UNITS-1:0]      read_valid;
  logic [ROUND_UNITS-1:0][4:0] read_step;
  logic [ROUND_UNITS-1:0]      read_phase;
  logic [ROUND_UNITS-1:0]      finish;
  logic                        finish_phase;

  ide_lane_slot_control #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_slot_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_valid       (slot_in_valid),
    .start_now        (start_now),
    .start_late       (start_late),
    .load_schedule    (load_schedule),
    .load_text        (load_text),
    .first_round_next (first_round_next),
    .last_round       (last_round),
    .read_valid       (read_valid),
    .read_step        (read_step),
    .read_phase       (read_phase),
    .finish           (finish),
    .finish_phase     (finish_phase)
  );

  // per-slot state of the blocks in flight
  logic [SLOTS-1:0]        slot_sched_in;
  logic [SLOTS-1:0][3:0]   slot_sched_out;
  logic [SLOTS-1:0][127:0] slot_text;
  logic [SLOTS-1:0]        slot_use_in;
  logic [SLOTS-1:0]        slot_use_out;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load_schedule[slot]) begin
        slot_sched_in[slot]  <= input_sched_in;
        slot_sched_out[slot] <= input_sched_out;
      end
      if (load_text[slot]) begin
        slot_text[slot]    <= input_text;
        slot_use_in[slot]  <= input_use_in;
        slot_use_out[slot] <= input_use_out;
      end
    end
  end

  // ==========================================================================
  // Round key reads
  // ==========================================================================

  // Round key r is read at step 2r - 1 of its block, from pair A for odd r
  // and for key 14. Every unit after the first reads its own copies of
  // pair A, pair B and the ingress bank.

  logic [ROUND_UNITS-1:0]      egress_a_request;
  logic [ROUND_UNITS-1:0]      egress_b_request;
  logic [ROUND_UNITS-1:0][6:0] egress_a_addr;
  logic [ROUND_UNITS-1:0][6:0] egress_b_addr;
  logic [ROUND_UNITS-1:0]      ingress_request;
  logic [ROUND_UNITS-1:0][4:0] ingress_addr;

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_read
    logic [4:0] step_count;
    logic [3:0] sched_out;
    logic       sched_in;
    logic       last_key;

    assign step_count = read_step[unit];
    assign sched_out  = slot_sched_out[2 * unit + int'(read_phase[unit])];
    assign sched_in   = slot_sched_in[2 * unit + int'(read_phase[unit])];
    assign last_key   = step_count == 5'd27;

    assign egress_a_request[unit] = read_valid[unit] && (!step_count[1] || last_key);
    assign egress_b_request[unit] = read_valid[unit] && step_count[1] && !last_key;
    assign egress_a_addr[unit]    = {sched_out, last_key ? 3'd7 : step_count[4:2]};
    assign egress_b_addr[unit]    = {sched_out, step_count[4:2] + 3'd1};
    assign ingress_request[unit]  = read_valid[unit];
    assign ingress_addr[unit]     = {sched_in, step_count[4:1]};
  end

  // Round key 0 of the egress engine is read in the start cycle, from the
  // slot port itself when the block starts at once.
  logic       whiten_request;
  logic [6:0] whiten_addr;

  assign whiten_request = start_now || start_late;
  assign whiten_addr    = {start_now ? slot_in_sched_out : input_sched_out, 3'd0};

  // A held slot goes to the first unit whose starting phase, the one now in
  // stage 1, is free. Slot control makes the same choice.
  logic [ROUND_UNITS-1:0] unit_free;
  logic [ROUND_UNITS-1:0] start_copy;
  logic                   lower_busy;
  logic                   whiten_first;

  always_comb begin
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      unit_free[unit] = !read_valid[unit] || read_step[unit] == 5'd27;
    end
    start_copy   = '0;
    whiten_first = whiten_request;
    lower_busy   = start_late && !unit_free[0];
    for (int unit = 1; unit < ROUND_UNITS; unit++) begin
      start_copy[unit] = lower_busy && unit_free[unit];
      whiten_first     = whiten_first && !start_copy[unit];
      lower_busy       = lower_busy && !unit_free[unit];
    end
  end

  // first unit's port multiplexers, one request at a time
  logic         power_port_busy;
  logic         power_read;
  logic [3:0]   power_sched;
  logic         pair_a_read;
  logic [6:0]   pair_a_addr;
  logic         pair_b_read;
  logic [6:0]   pair_b_addr;
  logic         ingress_read;
  logic [4:0]   ingress_read_addr;

  assign power_port_busy = egress_b_request[0] || whiten_first;

  always_comb begin
    pair_a_read       = egress_a_request[0];
    pair_b_read       = power_port_busy || power_read;
    ingress_read      = ingress_request[0];
    pair_a_addr       = egress_a_request[0] ? egress_a_addr[0] : 7'd0;
    pair_b_addr       = (whiten_first ? whiten_addr : 7'd0)
                      | (power_read ? {power_sched, 3'd7} : 7'd0)
                      | (egress_b_request[0] ? egress_b_addr[0] : 7'd0);
    ingress_read_addr = ingress_request[0] ? ingress_addr[0] : 5'd0;
  end

  // ==========================================================================
  // Keystream engines
  // ==========================================================================

  logic                         key_from_a;
  logic [127:0]                 pair_a_data;
  logic [127:0]                 pair_b_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0]                 ingress_bank_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]                 ingress_round_key_0;
  logic [127:0]                 ingress_hash_key;
  logic [ROUND_UNITS-1:0][127:0] ingress_round_key;
  logic [ROUND_UNITS-1:0][127:0] egress_round_key;
  logic [ROUND_UNITS-1:0][127:0] egress_whitening_key;
  logic [ROUND_UNITS-1:0][127:0] keystream_in;
  logic [ROUND_UNITS-1:0][127:0] keystream_out;
  logic                         key_clear;

  always_ff @(posedge clk) begin
    key_from_a <= pair_a_read;
  end

  // first unit's banks
  assign ingress_round_key[0]    = ingress_bank_data[127:0];
  assign egress_round_key[0]     = key_from_a ? pair_a_data : pair_b_data;
  assign egress_whitening_key[0] = pair_b_data;

  ide_keystream_engine #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_ingress_engine (
    .clk              (clk),
    .key_clk          (core_clk),
    .key_clear        (key_clear),
    .counter_block    (input_ctr_in),
    .whitening_key    (ingress_round_key_0),
    .round_key        (ingress_round_key),
    .use_block        (input_use_in),
    .first_round_next (first_round_next),
    .last_round       (last_round),
    .keystream        (keystream_in)
  );

  ide_keystream_engine #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_egress_engine (
    .clk              (clk),
    .key_clk          (core_clk),
    .key_clear        (key_clear),
    .counter_block    (input_ctr_out),
    .whitening_key    (egress_whitening_key[ROUND_UNITS-1]),
    .round_key        (egress_round_key),
    .use_block        (input_use_out),
    .first_round_next (first_round_next),
    .last_round       (last_round),
    .keystream        (keystream_out)
  );

  // ==========================================================================
  // Result register
  // ==========================================================================

  // The register keeps the last result, which the egress accumulator takes
  // as X, so the port is gated instead.
  logic [127:0] result;
  logic [127:0] result_text;

  always_comb begin
    result = '0;
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      if (finish[unit]) begin
        result = slot_text[2 * unit + int'(finish_phase)]
               ^ (slot_use_in[2 * unit + int'(finish_phase)]  ? keystream_in[unit]  : '0)
               ^ (slot_use_out[2 * unit + int'(finish_phase)] ? keystream_out[unit] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_out_valid <= 1'b0;
    end else begin
      slot_out_valid <= |finish;
    end
  end

  always_ff @(posedge clk) begin
    if (|finish) begin
      result_text <= result;
    end
  end

  assign slot_out_text = result_text & {128{slot_out_valid}};

  // ==========================================================================
  // Key zone
  // ==========================================================================

  logic       clear;
  logic       clear_write;
  logic [6:0] clear_addr;
  logic       key_write;

  assign bank_ready = !clear;
  assign key_write  = bank_write && !clear;

  ide_lane_key_registers u_key_registers (
    .clk            (core_clk),
    .key_clear      (key_clear),
    .write          (key_write && bank_select == SELECT_KEY_REGS),
    .write_set      (bank_addr[1]),
    .write_hash_key (bank_addr[0]),
    .write_data     (bank_data),
    .read_set       (input_sched_in),
    .round_key      (ingress_round_key_0),
    .hash_key       (ingress_hash_key)
  );

  ide_bank_clear u_bank_clear (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .mbist_en     (mbist_en),
    .mbist_active (mbist_start),
    .clear        (clear),
    .clear_write  (clear_write),
    .clear_addr   (clear_addr),
    .key_clear    (key_clear)
  );

  // ==========================================================================
  // GHASH accumulators and hash read port
  // ==========================================================================

  logic [1:0][127:0] ingress_partial;
  logic              ingress_busy;
  logic              egress_entry_read;
  logic [4:0]        egress_entry_addr;
  logic              entry_write;
  logic [4:0]        entry_write_addr;
  logic [137:0]      entry_write_data;
  logic [137:0]      entry_data;
  logic [4:0]        check_addr;
  logic              check_busy;
  logic              readout_entry_read;

  ide_ingress_ghash u_ingress_ghash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slot_valid  (slot_in_valid),
    .slot_parity (slot_in_hash_epoch),
    .step        (slot_new && input_hash),
    .step_first  (input_hash_first),
    .step_parity (input_hash_epoch),
    .text        (input_text),
    .hash_key    (ingress_hash_key),
    .partial     (ingress_partial),
    .busy        (ingress_busy)
  );

  ide_egress_ghash u_egress_ghash (
    .clk              (clk),
    .key_clk          (core_clk),
    .key_clear        (key_clear),
    .rst_n            (core_rst_n),
    .bank_clear       (clear),
    .step_valid       (step_valid),
    .step_addr        ({step_stream, step_epoch}),
    .step_sched       (step_sched),
    .step_own         (step_own),
    .step_first       (step_first),
    .step_poison      (step_poison),
    .text             (result_text),
    .power_port_busy  (power_port_busy),
    .power_read       (power_read),
    .power_sched      (power_sched),
    .power_data       (pair_b_data),
    .entry_read       (egress_entry_read),
    .entry_read_addr  (egress_entry_addr),
    .entry_data       (entry_data),
    .entry_write      (entry_write),
    .entry_write_addr (entry_write_addr),
    .entry_write_data (entry_write_data),
    .check_addr       (check_addr),
    .check_busy       (check_busy)
  );

  ide_hash_readout u_hash_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hash_req        (hash_req),
    .hash_kind       (hash_kind),
    .hash_addr       (hash_addr),
    .ingress_partial (ingress_partial),
    .ingress_busy    (ingress_busy),
    .ingress_parity  (input_hash_epoch),
    .check_addr      (check_addr),
    .check_busy      (check_busy),
    .entry_port_busy (egress_entry_read),
    .entry_read      (readout_entry_read),
    .entry_data      (entry_data),
    .hash_valid      (hash_valid),
    .hash_data       (hash_data),
    .hash_count      (hash_count),
    .hash_poison     (hash_poison)
  );

  // ==========================================================================
  // Banks, clear and memory BIST
  // ==========================================================================

  logic                           test_read;
  logic                           test_write;
  logic [6:0]                     test_addr;
  logic                           test_pattern;
  logic                           maintenance_select;
  logic                           maintenance_read;
  logic                           maintenance_write;
  logic [6:0]                     maintenance_addr;
  logic                           maintenance_pattern;
  logic [4*ROUND_UNITS-1:0][63:0] wide_raw;
  logic [3*ROUND_UNITS+2:0][45:0] narrow_raw;

  // BIST owns the macros while it is enabled, the clear sequencer otherwise
  assign maintenance_select  = mbist_start || clear_write;
  assign maintenance_read    = mbist_start && test_read;
  assign maintenance_write   = mbist_start ? test_write : clear_write;
  assign maintenance_addr    = mbist_start ? test_addr  : clear_addr;
  assign maintenance_pattern = mbist_start && test_pattern;

  ide_bank_128x128 u_pair_a (
    .clk                 (core_clk),
    .read                (pair_a_read),
    .read_addr           (pair_a_addr),
    .write               (key_write && bank_select == SELECT_PAIR_A),
    .write_addr          (bank_addr),
    .write_data          (bank_data),
    .read_data           (pair_a_data),
    .maintenance_select  (maintenance_select),
    .maintenance_read    (maintenance_read),
    .maintenance_write   (maintenance_write),
    .maintenance_addr    (maintenance_addr),
    .maintenance_pattern (maintenance_pattern),
    .clear               (clear),
    .raw_data            ({wide_raw[1], wide_raw[0]})
  );

  ide_bank_128x128 u_pair_b (
    .clk                 (core_clk),
    .read                (pair_b_read),
    .read_addr           (pair_b_addr),
    .write               (key_write && bank_select == SELECT_PAIR_B),
    .write_addr          (bank_addr),
    .write_data          (bank_data),
    .read_data           (pair_b_data),
    .maintenance_select  (maintenance_select),
    .maintenance_read    (maintenance_read),
    .maintenance_write   (maintenance_write),
    .maintenance_addr    (maintenance_addr),
    .maintenance_pattern (maintenance_pattern),
    .clear               (clear),
    .raw_data            ({wide_raw[3], wide_raw[2]})
  );

  ide_bank_32x138 u_ingress_bank (
    .clk                 (core_clk),
    .read                (ingress_read),
    .read_addr           (ingress_read_addr),
    .write               (key_write && bank_select == SELECT_INGRESS),
    .write_addr          (bank_addr[4:0]),
    .write_data          ({10'd0, bank_data}),
    .read_data           (ingress_bank_data),
    .maintenance_select  (maintenance_select),
    .maintenance_read    (maintenance_read),
    .maintenance_write   (maintenance_write),
    .maintenance_addr    (maintenance_addr),
    .maintenance_pattern (maintenance_pattern),
    .clear               (clear),
    .raw_data            ({narrow_raw[2], narrow_raw[1], narrow_raw[0]})
  );

  ide_bank_32x138 u_epoch_bank (
    .clk                 (core_clk),
    .read                (egress_entry_read || readout_entry_read),
    .read_addr           (egress_entry_read ? egress_entry_addr : check_addr),
    .write               (entry_write),
    .write_addr          (entry_write_addr),
    .write_data          (entry_write_data),
    .read_data           (entry_data),
    .maintenance_select  (maintenance_select),
    .maintenance_read    (maintenance_read),
    .maintenance_write   (maintenance_write),
    .maintenance_addr    (maintenance_addr),
    .maintenance_pattern (maintenance_pattern),
    .clear               (clear),
    .raw_data            ({narrow_raw[5], narrow_raw[4], narrow_raw[3]})
  );

  // copies of the round key banks for every later unit
  for (genvar unit = 1; unit < ROUND_UNITS; unit++) begin : g_copy
    logic         copy_a_read;
    logic         copy_b_read;
    logic [6:0]   copy_b_addr;
    logic [127:0] copy_a_data;
    logic [127:0] copy_b_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [137:0] copy_ingress_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         copy_from_a;
    logic         copy_whitened;

    // The whitening read never meets a round key read here, because the
    // phase that starts is either empty or reading key 14 from pair A.
    assign copy_a_read = egress_a_request[unit];
    assign copy_b_read = egress_b_request[unit] || start_copy[unit];
    assign copy_b_addr = start_copy[unit] ? whiten_addr : egress_b_addr[unit];

    always_ff @(posedge clk) begin
      copy_from_a   <= copy_a_read;
      copy_whitened <= start_copy[unit];
    end

    assign ingress_round_key[unit] = copy_ingress_data[127:0];
    assign egress_round_key[unit]  = copy_from_a ? copy_a_data : copy_b_data;

    // The engine loads its whitening register in every cycle, so the copy
    // supplies round key 0 only in the cycle after its own whitening read.
    assign egress_whitening_key[unit] = copy_whitened ? copy_b_data : egress_whitening_key[unit - 1];

    ide_bank_128x128 u_pair_a (
      .clk                 (core_clk),
      .read                (copy_a_read),
      .read_addr           (egress_a_addr[unit]),
      .write               (key_write && bank_select == SELECT_PAIR_A),
      .write_addr          (bank_addr),
      .write_data          (bank_data),
      .read_data           (copy_a_data),
      .maintenance_select  (maintenance_select),
      .maintenance_read    (maintenance_read),
      .maintenance_write   (maintenance_write),
      .maintenance_addr    (maintenance_addr),
      .maintenance_pattern (maintenance_pattern),
      .clear               (clear),
      .raw_data            ({wide_raw[4 * unit + 1], wide_raw[4 * unit]})
    );

    ide_bank_128x128 u_pair_b (
      .clk                 (core_clk),
      .read                (copy_b_read),
      .read_addr           (copy_b_addr),
      .write               (key_write && bank_select == SELECT_PAIR_B),
      .write_addr          (bank_addr),
      .write_data          (bank_data),
      .read_data           (copy_b_data),
      .maintenance_select  (maintenance_select),
      .maintenance_read    (maintenance_read),
      .maintenance_write   (maintenance_write),
      .maintenance_addr    (maintenance_addr),
      .maintenance_pattern (maintenance_pattern),
      .clear               (clear),
      .raw_data            ({wide_raw[4 * unit + 3], wide_raw[4 * unit + 2]})
    );

    ide_bank_32x138 u_ingress_bank (
      .clk                 (core_clk),
      .read                (ingress_request[unit]),
      .read_addr           (ingress_addr[unit]),
      .write               (key_write && bank_select == SELECT_INGRESS),
      .write_addr          (bank_addr[4:0]),
      .write_data          ({10'd0, bank_data}),
      .read_data           (copy_ingress_data),
      .maintenance_select  (maintenance_select),
      .maintenance_read    (maintenance_read),
      .maintenance_write   (maintenance_write),
      .maintenance_addr    (maintenance_addr),
      .maintenance_pattern (maintenance_pattern),
      .clear               (clear),
      .raw_data            ({narrow_raw[3 * unit + 5], narrow_raw[3 * unit + 4], narrow_raw[3 * unit + 3]})
    );
  end

  ide_mbist #(
    .WIDE_MACROS   (4 * ROUND_UNITS),
    .NARROW_MACROS (3 * ROUND_UNITS + 3)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
    .test_read    (test_read),
    .test_write   (test_write),
    .test_addr    (test_addr),
    .test_pattern (test_pattern),
    .wide_data    (wide_raw),
    .narrow_data  (narrow_raw),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No two round-key reads on one bank port. Pair A and the ingress bank of
  // each unit take only that unit's stage-1 block.
  logic [ROUND_UNITS-1:0][1:0] pair_b_round_request;

  assign pair_b_round_request[0] = {egress_b_request[0], whiten_first};

  for (genvar unit = 1; unit < ROUND_UNITS; unit++) begin : g_copy_request
    assign pair_b_round_request[unit] = {egress_b_request[unit], start_copy[unit]};

    // slot control loads the unit whose copies gave round key 0
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (!ide_check_pkg::reset_seen || g_copy[unit].copy_whitened == |load_schedule[2 * unit +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    // An edge in reset outside test mode turns the checks on, and an edge in
    // test mode, where scan leaves the lane's state arbitrary, turns them off.
    // Synthesis drops both actions.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    assert (!test_mode) else ide_check_pkg::reset_seen <= 1'b0;
    if (core_rst_n) begin
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        assert (!ide_check_pkg::reset_seen || pair_b_round_request[unit] != 2'b11);
      end
    end
  end

endmodule
