// ============================================================================
// ide_key_expander.sv  key staging, AES-256 schedule and hash keys
// ============================================================================

module ide_key_expander (
  input  logic            core_clk,
  input  logic            zone_clear_n,
  input  logic            key_clear_n,
  input  logic            key_clear_east_n,
  input  logic [3:0]      column_key_rst_n,
  input  logic            mgmt_rst_core_n,

  // key port
  input  logic            key_write,
  input  logic [3:0]      key_write_addr,
  input  logic [31:0]     key_wdata,

  // lane banks, by lane column
  input  logic            bank_ready,
  output logic [3:0]      bank_write,
  output logic [7:0]      bank_select,
  output logic [27:0]     bank_addr,
  output logic [511:0]    bank_data,

  // key switches
  input  logic            switch_in,
  input  logic [7:0]      switch_out,

  // key state
  output logic            key_load_busy,
  output logic            key_load_busy_in,
  output logic [7:0]      key_load_busy_out,
  output logic            key_in_cur_valid,
  output logic            key_in_pend_valid,
  output logic            key_in_set,
  output logic [7:0]      key_out_cur_valid,
  output logic [7:0]      key_out_pend_valid,
  output logic [7:0]      key_out_set,

  // hash key read, {ingress, stream, set}
  input  logic [4:0]      hash_key_select,
  output logic [127:0]    hash_key
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] BANK_PAIR_A    = 2'd0;
  localparam logic [1:0] BANK_PAIR_B    = 2'd1;
  localparam logic [1:0] BANK_INGRESS   = 2'd2;
  localparam logic [1:0] BANK_KEY_REG   = 2'd3;

  localparam logic [3:0] KEY_LOAD_ADDR  = 4'd8;
  localparam logic [3:0] LAST_ROUND     = 4'd14;

  // A retired set can still be read for the tag of the epoch that closed
  // with it, so a load into it waits 2,048 cycles after the switch.
  localparam int         GUARD_BITS     = 11;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_WHITEN,
    LOAD_ROUND,
    LOAD_SQUARE,
    LOAD_FINISH
  } load_state_t;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic           zone_rst_n;
  logic           key_rst_n;

  logic           load_taken;


  load_state_t    load_state;
  logic           target_ingress;
  logic [2:0]     target_stream;
  logic           target_set;
  logic           target_recent;
  logic [3:0]     round;
  logic [2:0]     phase;
  logic           mix_phase;
  logic           loaded;
  logic           round_step;
  logic           window_shift;
  logic [255:0]   window;
  logic [127:0]   cipher_state;

  logic [31:0]    key_word;
  logic [31:0]    sbox_in;
  logic [31:0]    sbox_out;
  logic [7:0]     rcon;
  logic [31:0]    schedule_word;
  logic [127:0]   next_round_key;
  logic [127:0]   shifted;
  logic [127:0]   mixed;
  logic [127:0]   round_out;
  logic [127:0]   squared;
  logic           hash_write;
  logic [4:0]     hash_slot;

  logic           write_now;
  logic           power_write;
  logic [3:0]     key_number;
  logic [1:0]     write_select;
  logic [6:0]     write_addr;

  logic [8:0]     recent_switch;

  // The key zone clears are synchronised here, beside the flops that they
  // clear, so that their trees stay in the west column
  ide_reset_sync u_zone_reset (
    .clk         (core_clk),
    .async_rst_n (zone_clear_n),
    .sync_rst_n  (zone_rst_n)
  );

  ide_reset_sync u_key_reset (
    .clk         (core_clk),
    .async_rst_n (key_clear_n),
    .sync_rst_n  (key_rst_n)
  );

  // A core reset clears the expander with the key zone. The staging words
  // belong to the key port and survive it.
  assign load_taken = key_write & (key_write_addr == KEY_LOAD_ADDR) & key_rst_n;

  // ==========================================================================
  // Key staging and schedule window
  // ==========================================================================

  // The window holds the staging words, and from the take of a load on the
  // last two round keys of the schedule. The key port writes no word while a
  // load is busy, so the staging words need no register of their own. The
  // window is cleared once the load has ended or a core reset has abandoned
  // it, which leaves the staging words cleared as the load requires.
  // Key-zone registers that hold their value most of the time sit behind
  // clock gates, like the hash key slots.
  logic        window_clear;
  logic [31:0] staging_word;

  assign window_clear = loaded ? (load_state == LOAD_IDLE) : ~mgmt_rst_core_n;
  assign staging_word = window_clear ? 32'd0 : key_wdata;

  for (genvar word = 0; word < 8; word++) begin : g_window
    logic        word_clk;
    logic [31:0] word_value;
    logic [31:0] word_shifted;

    // the upper half takes the lower half, the lower half the next round key
    if (word < 4) begin : g_upper
      assign word_shifted = window[32 * (3 - word) +: 32];
    end else begin : g_lower
      assign word_shifted = next_round_key[32 * (7 - word) +: 32];
    end

    ide_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (window_clear || window_shift || (key_write && key_write_addr == 4'(word))),
      .clk_gated (word_clk)
    );

    // The upper half is held inverted, so that the lower half's inverted
    // flop outputs shift into it directly.
    always_ff @(posedge word_clk or negedge zone_rst_n) begin
      if (!zone_rst_n) begin
        word_value <= (word < 4) ? '1 : '0;
      end else if (window_shift) begin
        word_value <= (word < 4) ? ~word_shifted : word_shifted;
      end else begin
        word_value <= (word < 4) ? ~staging_word : staging_word;
      end
    end

    assign window[32 * (7 - word) +: 32] = (word < 4) ? ~word_value : word_value;
  end

  always_ff @(posedge core_clk or negedge zone_rst_n) begin
    if (!zone_rst_n) begin
      loaded <= 1'b0;
    end else if (load_taken) begin
      loaded <= 1'b1;
    end else if (window_clear) begin
      loaded <= 1'b0;
    end
  end

  // ==========================================================================
  // Round datapath
  // ==========================================================================

  // byte 4c + r is row r of column c, byte 0 in bits [127:120]
  function automatic logic [127:0] shift_rows(input logic [127:0] block);
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shift_rows[127 - 8 * (4 * column + row) -: 8] =
          block[127 - 8 * (4 * ((column + row) % 4) + row) -: 8];
      end
    end
  endfunction

  // The S-boxes sit behind a column register, which takes the state columns
  // in phases 0 to 3 and the schedule word in phase 4. Their results return
  // one phase later.
  assign key_word = round[0] ? {window[23:0], window[31:24]} : window[31:0];

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    ide_aes_sbox u_sbox (
      .in_byte  (sbox_in[8 * i +: 8]),
      .out_byte (sbox_out[8 * i +: 8])
    );
  end

  assign rcon = round[0] ? (8'h01 << round[3:1]) : 8'h00;

  // next round key from the registered schedule word
  assign next_round_key[127:96] = window[255:224] ^ schedule_word;
  assign next_round_key[95:64]  = (window[223:192] ^ window[255:224]) ^ schedule_word;
  assign next_round_key[63:32]  = (window[191:160] ^ window[223:192] ^ window[255:224]) ^ schedule_word;
  assign next_round_key[31:0]   = (window[159:128] ^ window[191:160] ^ window[223:192] ^ window[255:224]) ^ schedule_word;

  // round output: MixColumns skipped in the last round
  assign shifted = shift_rows(cipher_state);

  for (genvar column = 0; column < 4; column++) begin : g_mix
    ide_aes_mixcolumn u_mix (
      .in_column  (shifted[127 - 32 * column -: 32]),
      .out_column (mixed[127 - 32 * column -: 32])
    );
  end

  assign round_out = ((round == LAST_ROUND) ? shifted : mixed) ^ window[127:0];

  ide_gf_square u_square (
    .operand (cipher_state),
    .square  (squared)
  );

  // ==========================================================================
  // Load sequencer
  // ==========================================================================

  always_ff @(posedge core_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      load_state     <= LOAD_IDLE;
      target_ingress <= 1'b0;
      target_stream  <= 3'd0;
      round          <= 4'd0;
      phase          <= 3'd0;
      mix_phase      <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_taken) begin
            target_ingress <= key_wdata[3];
            target_stream  <= key_wdata[2:0];
            load_state     <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (bank_ready && !target_recent) begin
            load_state <= LOAD_WHITEN;
          end
        end

        // plaintext is zero, so the whitened state is round key 0
        LOAD_WHITEN: begin
          round      <= 4'd1;
          phase      <= 3'd0;
          mix_phase  <= 1'b0;
          load_state <= LOAD_ROUND;
        end

        LOAD_ROUND: begin
          if (mix_phase) begin
            phase     <= 3'd0;
            mix_phase <= 1'b0;
            round     <= round + 4'd1;
            if (round == LAST_ROUND) begin
              load_state <= LOAD_SQUARE;
            end
          end else begin
            phase     <= phase + 3'd1;
            mix_phase <= (phase == 3'd4);
          end
        end

        // H^2, H^4 and for the ingress key H^8, then a wait until H has
        // reached its slot
        LOAD_SQUARE: begin
          phase <= phase + 3'd1;
          if (phase == 3'd4) begin
            load_state <= LOAD_FINISH;
          end
        end

        LOAD_FINISH: begin
          load_state <= LOAD_IDLE;
        end

        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // The schedule word is registered in the mix phase and becomes the next
  // round key in phase 0, so the S-box and the key XORs sit in separate
  // cycles. Round key 0 is the whitened state, because the plaintext is zero.
  logic         state_load;
  logic         state_clk;
  logic         column_clk;
  logic         schedule_clk;
  logic [127:0] state_next;

  assign round_step   = (load_state == LOAD_ROUND) & ~mix_phase;
  assign window_shift = round_step & (phase == 3'd0) & (round != 4'd1);
  assign state_load   = (load_state == LOAD_WHITEN) | (load_state == LOAD_ROUND)
                      | ((load_state == LOAD_SQUARE) & (phase <= {2'b0, target_ingress} + 3'd1));

  // the S-box column takes the last multiplexer, the longest path
  always_comb begin
    if (round_step) begin
      state_next = {cipher_state[95:0], sbox_out};
    end else if (load_state == LOAD_ROUND) begin
      state_next = round_out;
    end else if (load_state == LOAD_WHITEN) begin
      state_next = window[255:128];
    end else begin
      state_next = squared;
    end
  end

  ide_clock_gate u_state_gate (
    .clk       (core_clk),
    .enable    (state_load),
    .clk_gated (state_clk)
  );

  ide_clock_gate u_column_gate (
    .clk       (core_clk),
    .enable    (round_step),
    .clk_gated (column_clk)
  );

  ide_clock_gate u_schedule_gate (
    .clk       (core_clk),
    .enable    ((load_state == LOAD_ROUND) && mix_phase),
    .clk_gated (schedule_clk)
  );

  always_ff @(posedge state_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      cipher_state <= '0;
    end else begin
      cipher_state <= state_next;
    end
  end

  always_ff @(posedge column_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      sbox_in <= '0;
    end else begin
      sbox_in <= (phase == 3'd4) ? key_word : cipher_state[127:96];
    end
  end

  always_ff @(posedge schedule_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      schedule_word <= '0;
    end else begin
      schedule_word <= sbox_out ^ {rcon, 24'h0};
    end
  end

  assign key_load_busy = (load_state != LOAD_IDLE);

  always_comb begin
    key_load_busy_out = '0;
    key_load_busy_out[target_stream] = key_load_busy & ~target_ingress;
  end

  assign key_load_busy_in = key_load_busy & target_ingress;

  // the target's set cannot switch while the load is busy
  assign target_set    = ~(target_ingress ? key_in_set : key_out_set[target_stream]);
  assign target_recent = target_ingress ? recent_switch[8] : recent_switch[{1'b0, target_stream}];

  // ==========================================================================
  // Switch guard
  // ==========================================================================

  // Each target keeps the guard time of its last switch, and stays recent
  // until the free-running guard time comes round to it again, so that a
  // switch of one target never lengthens the wait of another.
  logic [8:0]            switched;
  logic [GUARD_BITS-1:0] guard_time;

  assign switched = {switch_in, switch_out};

  always_ff @(posedge core_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      guard_time <= '0;
    end else begin
      guard_time <= guard_time + 1'b1;
    end
  end

  for (genvar target = 0; target < 9; target++) begin : g_guard
    logic                  time_clk;
    logic [GUARD_BITS-1:0] switch_time;

    ide_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (switched[target]),
      .clk_gated (time_clk)
    );

    always_ff @(posedge time_clk or negedge key_rst_n) begin
      if (!key_rst_n) begin
        switch_time <= '0;
      end else begin
        switch_time <= guard_time;
      end
    end

    always_ff @(posedge core_clk or negedge key_rst_n) begin
      if (!key_rst_n) begin
        recent_switch[target] <= 1'b0;
      end else if (switched[target]) begin
        recent_switch[target] <= 1'b1;
      end else if (guard_time == switch_time) begin
        recent_switch[target] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  assign key_number  = (load_state == LOAD_WHITEN) ? 4'd0 : round;
  assign power_write = (load_state == LOAD_FINISH);
  assign write_now   = (load_state == LOAD_WHITEN)
                     | ((load_state == LOAD_ROUND) & (phase == 3'd2))
                     | power_write;

  // egress: odd keys and key 14 in pair A, key 0, even keys and Hs^4 in pair B
  always_comb begin
    if (target_ingress) begin
      if (power_write) begin
        write_select = BANK_KEY_REG;
        write_addr   = {5'd0, target_set, 1'b1};
      end else if (key_number == 4'd0) begin
        write_select = BANK_KEY_REG;
        write_addr   = {5'd0, target_set, 1'b0};
      end else begin
        write_select = BANK_INGRESS;
        write_addr   = {2'd0, target_set, key_number - 4'd1};
      end
    end else begin
      if (power_write) begin
        write_select = BANK_PAIR_B;
        write_addr   = {target_stream, target_set, 3'd7};
      end else if (key_number == LAST_ROUND) begin
        write_select = BANK_PAIR_A;
        write_addr   = {target_stream, target_set, 3'd7};
      end else begin
        write_select = key_number[0] ? BANK_PAIR_A : BANK_PAIR_B;
        write_addr   = {target_stream, target_set, key_number[3:1]};
      end
    end
  end

  // A write crosses the block in two 64-bit beats, the upper half in the
  // cycle before the strobe and the lower half with it. Round keys are
  // written in phase 2, so that the window holds each of them through both
  // beats, as the staging words and the cipher state hold key 0 and the
  // last power. The load state then picks the beat.
  logic        upper_beat;
  logic [63:0] beat_data;

  assign upper_beat = (load_state == LOAD_WAIT)
                    | ((load_state == LOAD_ROUND) & (phase == 3'd1))
                    | ((load_state == LOAD_SQUARE) & (phase == 3'd4));

  always_comb begin
    case (load_state)
      LOAD_WAIT:   beat_data = window[255:192];
      LOAD_WHITEN: beat_data = window[191:128];
      LOAD_ROUND:  beat_data = phase[1] ? window[63:0] : window[127:64];
      LOAD_SQUARE: beat_data = cipher_state[127:64];
      default:     beat_data = cipher_state[63:0];
    endcase
  end

  logic         bank_clk;
  logic         beat_clk;
  logic         broadcast_write;
  logic [1:0]   broadcast_select;
  logic [6:0]   broadcast_addr;
  logic [63:0]  broadcast_data_n;

  ide_clock_gate u_bank_gate (
    .clk       (core_clk),
    .enable    (write_now),
    .clk_gated (bank_clk)
  );

  ide_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (upper_beat || write_now),
    .clk_gated (beat_clk)
  );

  always_ff @(posedge core_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      broadcast_write <= 1'b0;
    end else begin
      broadcast_write <= write_now;
    end
  end

  always_ff @(posedge bank_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      broadcast_select <= 2'd0;
      broadcast_addr   <= 7'd0;
    end else begin
      broadcast_select <= write_select;
      broadcast_addr   <= write_addr;
    end
  end

  // The data are held inverted, so that the flops' inverted outputs drive
  // the column registers.
  always_ff @(posedge beat_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      broadcast_data_n <= '1;
    end else begin
      broadcast_data_n <= ~beat_data;
    end
  end

  // Column registers, under each column's pins, take the beats across the
  // block in a cycle of their own, so the lanes see a write a cycle after
  // the broadcast registers.
  for (genvar column = 0; column < 4; column++) begin : g_bank_column
    ide_bank_assembly u_register (
      .clk    (core_clk),
      .rst_n  (column_key_rst_n[column]),
      .write  (broadcast_write),
      .select (broadcast_select),
      .addr   (broadcast_addr),
      .beat   (~broadcast_data_n),
      .q      ({bank_write[column], bank_select[2*column +: 2], bank_addr[7*column +: 7],
                bank_data[128*column +: 128]})
    );
  end

  // Each write needs the bus for two cycles.
  always_ff @(posedge core_clk) begin
    if (write_now) begin
      assert (!ide_check_pkg::reset_seen || !broadcast_write);
    end
  end

  // ==========================================================================
  // Hash keys
  // ==========================================================================

  assign hash_write = (load_state == LOAD_SQUARE) & (phase == 3'd3);
  assign hash_slot  = target_ingress ? {4'b1000, target_set} : {1'b0, target_stream, target_set};

  // H crosses the block in four 32-bit beats, the first as H enters the
  // cipher state and the others in the first three squaring cycles, from a
  // copy of its lower half. The beat register holds between loads instead
  // of sitting behind a clock gate. Its hold multiplexer is a load in the
  // west column, so the floorplan leaves it there rather than moving it to
  // the slots.
  logic        hash_take;
  logic        hash_clk;
  logic [63:0] hash_rest;
  logic [31:0] hash_beat;

  assign hash_take = (load_state == LOAD_ROUND) & mix_phase & (round == LAST_ROUND);

  ide_clock_gate u_hash_gate (
    .clk       (core_clk),
    .enable    ((load_state == LOAD_SQUARE) && (phase == 3'd0)),
    .clk_gated (hash_clk)
  );

  always_ff @(posedge hash_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      hash_rest <= '0;
    end else begin
      hash_rest <= cipher_state[63:0];
    end
  end

  always_ff @(posedge core_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      hash_beat <= '0;
    end else if (hash_take) begin
      hash_beat <= state_next[127:96];
    end else if ((load_state == LOAD_SQUARE) && (phase == 3'd0)) begin
      hash_beat <= cipher_state[95:64];
    end else if ((load_state == LOAD_SQUARE) && (phase == 3'd1)) begin
      hash_beat <= hash_rest[63:32];
    end else if ((load_state == LOAD_SQUARE) && (phase == 3'd2)) begin
      hash_beat <= hash_rest[31:0];
    end
  end

  // The slots stand beside the tag combiner in the east column. The beats
  // are assembled there, and the write reaches its slot in the cycle after
  // the last beat, a cycle before the power write raises the target's
  // valid bit. The registers and each slot have a key reset synchroniser
  // of their own, so that each reset tree is short and stays in the column.
  logic         hash_rst_n;
  logic         hash_write_q;
  logic [4:0]   hash_slot_q;
  logic [127:0] hash_data;

  ide_reset_sync u_hash_reset (
    .clk         (core_clk),
    .async_rst_n (key_clear_east_n),
    .sync_rst_n  (hash_rst_n)
  );

  ide_hash_assembly u_hash_assembly (
    .clk   (core_clk),
    .rst_n (hash_rst_n),
    .beat  (hash_beat),
    .key   (hash_data)
  );

  always_ff @(posedge core_clk or negedge hash_rst_n) begin
    if (!hash_rst_n) begin
      hash_write_q <= 1'b0;
      hash_slot_q  <= 5'd0;
    end else begin
      hash_write_q <= hash_write;
      hash_slot_q  <= hash_slot;
    end
  end

  // slots 0 to 15 egress {stream, set}, 16 and 17 ingress set 0 and 1;
  // each slot is written once per load, so it has its own clock gate
  logic [127:0] hash_slot_key [18];
  logic [4:0]   read_slot;

  for (genvar slot = 0; slot < 18; slot++) begin : g_hash
    logic         slot_clk;
    logic         slot_rst_n;
    logic [127:0] slot_key;

    ide_reset_sync u_reset (
      .clk         (core_clk),
      .async_rst_n (key_clear_east_n),
      .sync_rst_n  (slot_rst_n)
    );

    ide_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (hash_write_q && hash_slot_q == 5'(slot)),
      .clk_gated (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge slot_rst_n) begin
      if (!slot_rst_n) begin
        slot_key <= '0;
      end else begin
        slot_key <= hash_data;
      end
    end

    assign hash_slot_key[slot] = slot_key;
  end

  // The read multiplexer sits with the slots, so that it absorbs the
  // inversion of their flops.
  assign read_slot = hash_key_select[4] ? {4'b1000, hash_key_select[0]} : {1'b0, hash_key_select[3:0]};

  always_comb begin
    hash_key = '0;
    for (int slot = 0; slot < 18; slot++) begin
      if (read_slot == 5'(slot)) begin
        hash_key = hash_key | hash_slot_key[slot];
      end
    end
  end

  // ==========================================================================
  // Key valid and set bits
  // ==========================================================================

  always_ff @(posedge core_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      key_in_cur_valid   <= 1'b0;
      key_in_pend_valid  <= 1'b0;
      key_in_set         <= 1'b0;
      key_out_cur_valid  <= '0;
      key_out_pend_valid <= '0;
      key_out_set        <= '0;
    end else begin
      // switches
      if (switch_in) begin
        key_in_set        <= ~key_in_set;
        key_in_cur_valid  <= key_in_pend_valid;
        key_in_pend_valid <= 1'b0;
      end
      for (int stream = 0; stream < 8; stream++) begin
        if (switch_out[stream]) begin
          key_out_set[stream]        <= ~key_out_set[stream];
          key_out_cur_valid[stream]  <= key_out_pend_valid[stream];
          key_out_pend_valid[stream] <= 1'b0;
        end
      end

      // load start and end
      if (load_taken) begin
        if (key_wdata[3]) begin
          key_in_pend_valid <= 1'b0;
        end else begin
          key_out_pend_valid[key_wdata[2:0]] <= 1'b0;
        end
      end
      if (power_write) begin
        if (target_ingress) begin
          key_in_pend_valid <= 1'b1;
        end else begin
          key_out_pend_valid[target_stream] <= 1'b1;
        end
      end
    end
  end

  // The key port takes no request while a load is busy.
  always_ff @(posedge core_clk) begin
    if (load_taken) begin
      assert (!ide_check_pkg::reset_seen || load_state == LOAD_IDLE);
    end
  end

endmodule
