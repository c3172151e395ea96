// ============================================================================
// ide_test_control.sv  resets, clocks, BIST collection and output hold
// ============================================================================

module ide_test_control (
  // clocks and resets
  input  logic           core_clk,
  input  logic           mgmt_clk,
  input  logic           core_rst_n,
  input  logic           mgmt_rst_n,
  output logic           core_rst_sync_n,
  output logic [3:0]     lane_rst_n,
  output logic           mgmt_rst_sync_n,
  output logic           core_rst_mgmt_n,
  output logic           mgmt_rst_core_n,
  output logic           group_clk,

  // test and BIST ports
  input  logic           test_mode,
  input  logic [3:0]     test_clk,
  input  logic           scan_en,
  input  logic           mbist_en,
  output logic           mbist_done,
  output logic           mbist_fail,

  // key zone and lanes
  output logic           zone_clear_n,
  output logic           key_clear_n,
  output logic           key_clear_east_n,
  output logic [3:0]     column_key_rst_n,
  output logic [3:0]     lane_mbist_start,
  input  logic [7:0]     lane_bank_ready,
  input  logic [7:0]     lane_mbist_done,
  input  logic [7:0]     lane_mbist_fail,
  output logic           engine_ready,

  // outputs under hold; flit_out is held at the output register
  output logic           flit_hold,
  input  logic [159:0]   scan_out_ungated,
  input  logic           reg_ack_ungated,
  input  logic [31:0]    reg_rdata_ungated,
  input  logic           key_ack_ungated,
  output logic [159:0]   scan_out,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  output logic           key_ack
);

  localparam int FLUSH_CYCLES = 400;

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  ide_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  ide_reset_sync u_mgmt_reset (
    .clk         (mgmt_clk),
    .async_rst_n (mgmt_rst_n),
    .sync_rst_n  (mgmt_rst_sync_n)
  );

  // each reset seen from the other domain, for the port handshakes
  ide_reset_sync u_core_reset_mgmt (
    .clk         (mgmt_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_mgmt_n)
  );

  ide_reset_sync u_mgmt_reset_core (
    .clk         (core_clk),
    .async_rst_n (mgmt_rst_n),
    .sync_rst_n  (mgmt_rst_core_n)
  );

  // Each lane column takes the core reset from a register under its pins,
  // a cycle behind the synchroniser
  for (genvar column = 0; column < 4; column++) begin : g_lane_reset
    ide_column_register u_register (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (core_rst_sync_n),
      .q     (lane_rst_n[column])
    );
  end

  // ==========================================================================
  // Stagger-group clocks
  // ==========================================================================

  logic [3:0] group_clock;

  for (genvar group = 0; group < 4; group++) begin : g_group
    ide_clock_mux u_clock_mux (
      .clk_functional (core_clk),
      .clk_test       (test_clk[group]),
      .select_test    (test_mode),
      .clk_out        (group_clock[group])
    );
  end

  assign group_clk = group_clock[0];

  // ==========================================================================
  // Key zone and memory BIST
  // ==========================================================================

  // Key zone resets assert at once, even with core_clk stopped, and are
  // released on core_clk. The staging words are kept over a core reset. The
  // key expander synchronises both levels beside the flops that they clear,
  // in the west column and beside the H slots in the east.
  assign zone_clear_n = ~(test_mode | mbist_en);
  assign key_clear_n  = zone_clear_n & core_rst_n;

  // The east column's key clears take the synchronised core reset through
  // two plain flops, two cycles late, because the reset port cannot reach
  // the east column within its 1 ns bound. Test mode and memory BIST still
  // clear them at once.
  logic core_rst_east_first;
  logic core_rst_east_n;

  always_ff @(posedge core_clk) begin
    core_rst_east_first <= core_rst_sync_n;
    core_rst_east_n     <= core_rst_east_first;
  end

  assign key_clear_east_n = zone_clear_n & core_rst_east_n;

  // The bank bus registers under each lane column take the key reset from
  // a synchroniser of their own, which the placement puts by their column
  for (genvar column = 0; column < 4; column++) begin : g_column_key_reset
    ide_reset_sync u_reset (
      .clk         (core_clk),
      .async_rst_n (key_clear_n),
      .sync_rst_n  (column_key_rst_n[column])
    );
  end

  logic mbist_start;

  ide_sync u_mbist_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (mbist_en),
    .sync_out (mbist_start)
  );

  // The lanes take the BIST start from a register under each column, which
  // starts their run a cycle later
  for (genvar column = 0; column < 4; column++) begin : g_mbist_start
    ide_column_register u_register (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (mbist_start),
      .q     (lane_mbist_start[column])
    );
  end

  // bank_ready stays low in test mode and memory BIST
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      mbist_done   <= 1'b0;
      mbist_fail   <= 1'b0;
      engine_ready <= 1'b0;
    end else begin
      mbist_done   <= mbist_start & (&lane_mbist_done);
      mbist_fail   <= mbist_start & (&lane_mbist_done) & (|lane_mbist_fail);
      engine_ready <= &lane_bank_ready;
    end
  end

  // ==========================================================================
  // Output hold
  // ==========================================================================

  // A wave runs through the test clock domains in stagger order. Group 0
  // starts a round once the last one has reached group 3 and the others pass
  // it on, so every arrival at group 3 proves one pulse of each clock, and
  // every crossing has a quarter period in shift. A capture, or a pulse that
  // moves no wave, is noted in its group and reaches group 3 with the round
  // in flight or, once that has passed, directly. A capture voids its round
  // and a stray pulse restarts the run with it.
  // The flops are non-scan. They sit on the group clocks, so besides the
  // asynchronous clear they are also cleared on every core_clk edge while
  // test_mode is low, which a simulation from a random start relies on.

  logic [3:0]  wave;
  logic [3:0]  wave_before;
  logic [3:0]  arrive;
  logic        round_in_flight;
  logic [2:0]  clean;
  logic [2:0]  fresh;
  logic [2:0]  direct_void;
  logic [2:0]  direct_fresh;
  logic        wave_last;
  logic        void_last;
  logic        round_void;
  logic        round_fresh;
  logic [8:0]  flush_count;
  logic [8:0]  flush_next;
  logic        released;

  assign wave_before     = {wave[2:0], ~wave[3]};
  assign arrive          = wave ^ wave_before;
  assign round_in_flight = wave[0] ^ wave[3];

  for (genvar group = 0; group < 3; group++) begin : g_wave
    logic wave_flop;
    logic clean_flop;
    logic fresh_flop;
    logic carry_void;
    logic carry_fresh;
    logic direct_void_flop;
    logic direct_fresh_flop;
    logic clean_in;
    logic fresh_in;
    logic passed;
    logic ahead;

    if (group == 0) begin : g_first
      assign clean_in = 1'b1;
      assign fresh_in = 1'b0;
    end else begin : g_next
      assign clean_in = clean[group - 1];
      assign fresh_in = fresh[group - 1];
    end

    // round in flight, passed this group or not yet
    assign passed = round_in_flight & (wave_flop == wave[0]);
    assign ahead  = round_in_flight & (wave_flop != wave[0]);

    always_ff @(posedge group_clock[group] or negedge test_mode) begin
      if (!test_mode) begin
        wave_flop         <= 1'b0;
        clean_flop        <= 1'b0;
        fresh_flop        <= 1'b0;
        carry_void        <= 1'b0;
        carry_fresh       <= 1'b0;
        direct_void_flop  <= 1'b0;
        direct_fresh_flop <= 1'b0;
      end else if (scan_en && arrive[group]) begin
        wave_flop         <= wave_before[group];
        clean_flop        <= clean_in & ~carry_void;
        fresh_flop        <= fresh_in | carry_fresh;
        carry_void        <= 1'b0;
        carry_fresh       <= 1'b0;
        direct_void_flop  <= 1'b0;
        direct_fresh_flop <= 1'b0;
      end else if (!scan_en) begin
        carry_void        <= carry_void | ahead;
        carry_fresh       <= carry_fresh | ~round_in_flight;
        direct_void_flop  <= direct_void_flop | passed;
      end else begin
        carry_fresh       <= carry_fresh | ~passed;
        direct_fresh_flop <= direct_fresh_flop | passed;
      end
    end

    assign wave[group]         = wave_flop;
    assign clean[group]        = clean_flop;
    assign fresh[group]        = fresh_flop;
    assign direct_void[group]  = direct_void_flop;
    assign direct_fresh[group] = direct_fresh_flop;
  end

  assign round_void  = ~clean[2] | (|direct_void) | void_last;
  assign round_fresh = fresh[2] | (|direct_fresh);

  always_comb begin
    if (round_void) begin
      flush_next = 9'd0;
    end else if (round_fresh) begin
      flush_next = 9'd1;
    end else begin
      flush_next = flush_count + 9'd1;
    end
  end

  // group 3 counts clean rounds, and a pulse without an arrival breaks the run
  always_ff @(posedge group_clock[3] or negedge test_mode) begin
    if (!test_mode) begin
      wave_last   <= 1'b0;
      void_last   <= 1'b0;
      flush_count <= 9'd0;
      released    <= 1'b0;
    end else if (!scan_en) begin
      void_last   <= void_last | round_in_flight;
      flush_count <= 9'd0;
    end else if (arrive[3]) begin
      wave_last   <= wave_before[3];
      void_last   <= 1'b0;
      flush_count <= flush_next;
      if (flush_next == 9'(FLUSH_CYCLES)) begin
        released <= 1'b1;
      end
    end else begin
      flush_count <= 9'd0;
    end
  end

  assign wave[3] = wave_last;

  // The chains are released at the group 3 edge that ends the flush. The
  // flit port, strobed on group 0, and the register and key ports, on
  // mgmt_clk, take the release through synchronisers on their own clocks,
  // so that no path runs from group 3 to them within a quarter period. The
  // synchronisers clear with the release at once.
  logic release_flit;
  logic release_port;

  ide_reset_sync u_flit_release (
    .clk         (group_clock[0]),
    .async_rst_n (released),
    .sync_rst_n  (release_flit)
  );

  ide_reset_sync u_port_release (
    .clk         (mgmt_clk),
    .async_rst_n (released),
    .sync_rst_n  (release_port)
  );

  assign flit_hold = test_mode & ~release_flit;

  // Outside test mode the chains end on datapath flops that hold
  // keystream state, so scan_out is forced low there too
  assign scan_out  = scan_out_ungated  & {160{test_mode & released}};
  assign reg_ack   = reg_ack_ungated   & ~(test_mode & ~release_port);
  assign reg_rdata = reg_rdata_ungated & {32{~(test_mode & ~release_port)}};
  assign key_ack   = key_ack_ungated   & ~(test_mode & ~release_port);

endmodule
