// ============================================================================
// surigao_ide_tb.sv  self-checking top-level testbench
// ============================================================================

module surigao_ide_tb;

  import ide_tb_gcm_pkg::*;
  import ide_tb_model_pkg::*;

  // ==========================================================================
  // Register map and port constants
  // ==========================================================================

  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_CONTROL      = 8'h01;
  localparam logic [7:0]  REG_STATUS       = 8'h02;
  localparam logic [7:0]  REG_KEY_STATUS   = 8'h03;
  localparam logic [7:0]  REG_KEY_SWITCH   = 8'h04;
  localparam logic [7:0]  REG_ROUTE        = 8'h10;
  localparam logic [7:0]  CNT_FLITS_IN     = 8'h20;
  localparam logic [7:0]  CNT_FLITS_OUT    = 8'h21;
  localparam logic [7:0]  CNT_DROP_SPACING = 8'h22;
  localparam logic [7:0]  CNT_DROP_ROUTE   = 8'h23;
  localparam logic [7:0]  CNT_DROP_OFF     = 8'h24;
  localparam logic [7:0]  CNT_DROP_OUTPUT  = 8'h25;
  localparam logic [7:0]  CNT_POISONED     = 8'h26;
  localparam logic [7:0]  CNT_TAG_PASS     = 8'h27;
  localparam logic [7:0]  CNT_TAG_FAIL     = 8'h28;
  localparam logic [7:0]  CNT_KEYSW_ERR    = 8'h29;
  localparam logic [7:0]  CNT_EGRESS_TAGS  = 8'h2A;

  localparam logic [31:0] ID_VALUE         = 32'h1DE0_0100;
  localparam logic [3:0]  KEY_LOAD         = 4'd8;
  localparam logic [3:0]  TAG_IDLE         = 4'd15;

  localparam int          RESET_CORE_CYCLES = 160;
  localparam int          RESET_MGMT_CYCLES = 8;
  localparam int          FLUSH_SHIFTS      = 400;
  localparam int          MBIST_FIRST       = 771;
  localparam int          MBIST_LAST        = 780;
  localparam int          CLEAR_CYCLES      = 131;

  // Register-file words of key material in one lane with both sets of every
  // stream and of the ingress loaded: four full 128-word macros of the egress
  // pairs and 28 words in each of the three ingress macros
  localparam int          KEY_WORDS         = 4 * 128 + 3 * 28;

  // Sweeps of the protocol run. A short epoch of 14 to 19 flits behind a good
  // one fails 41 to 12 cycles after its close. A failed 48-flit epoch reaches
  // the egress tags about 143 cycles after its MAC flit, so the sweep of the
  // next MAC flit runs from 8 cycles before that to 8 after.
  localparam int          TAG_CLOSE_FIRST = 14;
  localparam int          TAG_CLOSE_LAST  = 19;
  localparam int          FORWARD_FIRST   = 131;
  localparam int          FORWARD_LAST    = 147;

  // The tag-pair run gives flit_out_ready back from PAIR_OFFSET_FIRST to
  // PAIR_OFFSET_LAST cycles around a MAC flit
  localparam int          PAIR_OFFSET_FIRST = -6;
  localparam int          PAIR_OFFSET_LAST  = 1;

  localparam int          READY_HIGH   = 0;
  localparam int          READY_BURSTS = 1;
  localparam int          READY_DATA   = 2;
  localparam int          READY_HOLD   = 3;
  localparam int          READY_COUNT  = 4;

  // Egress MAC flits of legal traffic leave at most this many cycles after
  // their ingress MAC flit with flit_out_ready high
  localparam int          TAG_BOUND    = 700;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic          mgmt_clk;
  logic          mgmt_rst_n;
  logic          flit_in_valid;
  logic [543:0]  flit_in_data;
  logic          flit_out_valid;
  logic          flit_out_ready;
  logic [543:0]  flit_out_data;
  logic [2:0]    flit_out_stream;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          key_req;
  logic [3:0]    key_addr;
  logic [31:0]   key_wdata;
  logic          key_ack;
  logic          scan_en;
  logic [159:0]  scan_in;
  logic [159:0]  scan_out;
  logic          test_mode;
  logic [3:0]    test_clocks;
  logic          mbist_en;
  logic          mbist_done;
  logic          mbist_fail;

  surigao_ide dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .flit_in_valid   (flit_in_valid),
    .flit_in_data    (flit_in_data),
    .flit_out_valid  (flit_out_valid),
    .flit_out_ready  (flit_out_ready),
    .flit_out_data   (flit_out_data),
    .flit_out_stream (flit_out_stream),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .key_req         (key_req),
    .key_addr        (key_addr),
    .key_wdata       (key_wdata),
    .key_ack         (key_ack),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode),
    .test_clk_0      (test_clocks[0]),
    .test_clk_1      (test_clocks[1]),
    .test_clk_2      (test_clocks[2]),
    .test_clk_3      (test_clocks[3]),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    test_period_ns;
  bit     core_clock_on = 1;
  longint core_cycle    = 0;

  // mgmt_clk starts 0.37 ns late, so its edges never meet those of core_clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    test_period_ns = 5.0 * period_ns;
    core_clk       = 0;
    mgmt_clk       = 0;
    test_clocks    = '0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = core_clock_on ? !core_clk : 1'b0;
      end
      begin
        #0.37;
        forever begin
          #(2.0 * period_ns);
          mgmt_clk = !mgmt_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    ide_tb_model_pkg::cycle = core_cycle + 1;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ingress_sender  ingress;
  egress_receiver crossbar;
  scoreboard      board;

  string          test_name;
  int             seed;
  bit             trace;

  // Counter tallies that the scoreboard does not keep
  int             flits_in;
  int             drop_spacing;
  int             drop_off;

  // Routing table as written, with the old entry and the span of the last write
  logic [3:0]     route_table        [16];
  logic [3:0]     route_previous     [16];
  longint         route_write_start  [16];
  longint         route_write_end    [16];

  logic [3:0]     traffic_tags [$];
  bit             random_reserved;
  bit             traffic_on;
  bit             traffic_halt;
  bit             traffic_busy;
  longint         last_flit_cycle = -100;
  longint         accepted_cycles [$];
  int             key_clears;

  // Throughput window of the workload
  bit             in_window;
  longint         window_first;
  longint         window_last;
  int             window_flits;
  int             window_macs;
  int             window_switches;

  // Reset, test-mode and output state
  bit             core_in_reset;
  int             core_reset_age;
  bit             monitor_on;
  bit             ack_monitor_on;
  bit             hold_expected;
  int             shift_run;
  longint         last_transfer_cycle;
  longint         mac_out_cycles [$];
  longint         mac_out_last    [8];
  longint         switch_out_last [8];
  int             watched_stream = -1;
  logic [15:0]    watched_headers [$];
  int             ready_mode;
  int             ready_transfers;
  int             ready_stall;
  int             burst_left;
  int             burst_gap;
  longint         last_req_cycle;
  longint         last_ack_cycle;

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d cycles %0d", test_name, seed, core_cycle);
    $display("SUMMARY data flits checked %0d, latency worst %0d, output drops %0d, poisoned %0d",
             board.data_checked, board.latency_worst, board.drop_output, board.poisoned);
    for (int s = 0; s < 8; s++)
      if (crossbar.streams[s].tags > 0 || crossbar.streams[s].switches > 0)
        $display("SUMMARY stream %0d egress tags %0d (poisoned %0d, lost %0d), key switches %0d", s,
                 crossbar.streams[s].tags, crossbar.streams[s].poisoned_tags, crossbar.streams[s].lost_tags,
                 crossbar.streams[s].switches);
    foreach (board.latency_histogram[latency])
      $display("SUMMARY latency %0d cycles: %0d flits", latency, board.latency_histogram[latency]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  endtask

  task automatic phase(string name);
    $display("PHASE cycle %0d: %s", core_cycle, name);
  endtask

  // One process ends the run, so that the summary is not copied into every caller
  bit run_aborted;

  task automatic abort(string message);
    fail(message);
    run_aborted = 1;
    wait (0);
  endtask

  initial begin
    wait (run_aborted);
    finish_run();
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  bit         held_valid;
  flit_t      held_flit;
  logic [2:0] held_stream;

  always @(posedge core_clk) begin
    if (!flit_out_ready)
      board.note_ready_low(core_cycle);

    if (core_in_reset) begin
      core_reset_age++;
      if (core_reset_age > 3 && flit_out_valid)
        fail("flit_out_valid high in core reset");
    end else if (monitor_on) begin
      if (held_valid && (!flit_out_valid || flit_out_data !== held_flit || flit_out_stream !== held_stream))
        fail("flit_out changed while waiting for flit_out_ready");
      if (flit_out_valid && flit_out_ready) begin
        last_transfer_cycle = core_cycle;
        if (flit_out_data[1:0] == FLIT_MAC) begin
          mac_out_cycles.push_back(core_cycle);
          mac_out_last[flit_out_stream] = core_cycle;
        end
        if (flit_out_data[1:0] == FLIT_SWITCH)
          switch_out_last[flit_out_stream] = core_cycle;
        if (flit_out_data[1:0] != FLIT_DATA && int'(flit_out_stream) == watched_stream)
          watched_headers.push_back(flit_out_data[15:0]);
        if (trace && flit_out_data[1:0] != FLIT_DATA)
          $display("TRACE cycle %0d out stream %0d: %s", core_cycle, flit_out_stream, describe(flit_out_data));
        board.observe(flit_out_data, flit_out_stream, core_cycle);
      end
    end

    held_valid  = flit_out_valid && !flit_out_ready;
    held_flit   = flit_out_data;
    held_stream = flit_out_stream;
  end

  // flit_out_ready: forced stalls, bursts of one or two low cycles, or a
  // crossbar that takes a data flit only once the next one is queued, which
  // never lets the queue empty for a MAC flit. In the hold mode a MAC or
  // key-switch flit already queued is taken, so the hold starts with the
  // first data flit that stays. The count mode takes ready_transfers flits
  // and then holds flit_out_ready low.
  always @(posedge core_clk) begin
    if (ready_stall > 0) begin
      ready_stall--;
      flit_out_ready <= 1'b0;
    end else if (ready_mode == READY_DATA) begin
      flit_out_ready <= !flit_out_ready && flit_out_valid && flit_out_data[1:0] == FLIT_DATA &&
                        board.pending.size() >= 2 && board.pending[1].in_cycle + 38 <= core_cycle;
    end else if (ready_mode == READY_HOLD) begin
      flit_out_ready <= !flit_out_ready && flit_out_valid &&
                        (flit_out_data[1:0] != FLIT_DATA ||
                         board.pending.size() >= 2 && board.pending[1].in_cycle + 38 <= core_cycle);
    end else if (ready_mode == READY_COUNT) begin
      if (flit_out_valid && flit_out_ready && ready_transfers > 0)
        ready_transfers--;
      flit_out_ready <= ready_transfers > 0;
    end else if (ready_mode == READY_BURSTS && burst_left > 0) begin
      burst_left--;
      flit_out_ready <= 1'b0;
    end else if (ready_mode == READY_BURSTS && burst_gap >= 12 && $urandom_range(0, 5) == 0) begin
      burst_left     = $urandom_range(0, 1);
      burst_gap      = 0;
      flit_out_ready <= 1'b0;
    end else begin
      burst_gap++;
      flit_out_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Handshake monitors
  // ==========================================================================

  bit reg_ack_last;
  bit key_ack_last;
  int core_reset_mgmt_age;
  int mgmt_reset_age;

  always @(posedge mgmt_clk) begin
    core_reset_mgmt_age = core_rst_n ? 0 : core_reset_mgmt_age + 1;
    mgmt_reset_age      = mgmt_rst_n ? 0 : mgmt_reset_age + 1;

    if (ack_monitor_on) begin
      // The bench lowers its request as soon as it sees a management reset
      if (reg_ack && !reg_req && mgmt_reset_age == 0)
        fail("reg_ack without reg_req");
      if (key_ack && !key_req && mgmt_reset_age == 0)
        fail("key_ack without key_req");
      if (reg_ack && reg_ack_last)
        fail("reg_ack high for more than one cycle");
      if (key_ack && key_ack_last)
        fail("key_ack high for more than one cycle");
      // An access finished just before the reset may still be acknowledged
      // while the reset crosses into this domain
      if ((reg_ack || key_ack) && core_reset_mgmt_age > 4)
        fail($sformatf("acknowledge %0d mgmt_clk cycles into a core reset", core_reset_mgmt_age));
      if ((reg_ack || key_ack) && mgmt_reset_age > 2)
        fail("acknowledge while the management domain is in reset");
    end

    reg_ack_last = reg_ack;
    key_ack_last = key_ack;
  end

  // Test-mode output hold, sampled every quarter nanosecond
  initial begin
    forever begin
      wait (hold_expected);
      while (hold_expected) begin
        if (flit_out_valid !== 1'b0 || flit_out_data !== '0 || flit_out_stream !== '0 ||
            reg_ack !== 1'b0 || reg_rdata !== '0 || key_ack !== 1'b0 || scan_out !== '0)
          fail($sformatf("output not held at zero in test mode after %0d shift cycles", shift_run));
        #0.25;
      end
    end
  end

  // ==========================================================================
  // Register and key ports
  // ==========================================================================

  // Inputs change on falling edges, because Verilator runs a non-blocking
  // assignment in a task of an initial block as a blocking one. Acknowledges
  // are sampled by flops and read at the falling edge.
  logic        reg_ack_sampled;
  logic [31:0] reg_rdata_sampled;
  logic        key_ack_sampled;

  // Board delay between the port pins and the requester's flops, within the
  // output delay budget of the requirements. Each change of an output
  // reaches the requester after the delay, so a pulse is never swallowed.
  bit          board_delay_on;
  real         board_delay_ns;
  logic        reg_ack_board;
  logic [31:0] reg_rdata_board;
  logic        key_ack_board;

  initial forever begin
    @(reg_ack or reg_rdata or key_ack);
    fork
      automatic logic        ack       = reg_ack;
      automatic logic [31:0] read_data = reg_rdata;
      automatic logic        key       = key_ack;
      begin
        #(board_delay_ns);
        reg_ack_board   = ack;
        reg_rdata_board = read_data;
        key_ack_board   = key;
      end
    join_none
  end

  always @(posedge mgmt_clk) begin
    reg_ack_sampled   <= board_delay_on ? reg_ack_board : reg_ack;
    reg_rdata_sampled <= board_delay_on ? reg_rdata_board : reg_rdata;
    key_ack_sampled   <= board_delay_on ? key_ack_board : key_ack;
  end

  // Each port has one server process, so that the handshake is not copied into
  // every caller. A caller hands it a request and waits.
  bit          reg_go;
  bit          reg_done;
  bit          reg_command_write;
  logic [7:0]  reg_command_address;
  logic [31:0] reg_command_data;
  logic [31:0] reg_result;
  bit          reg_result_acked;

  initial begin
    forever begin
      int waited;

      wait (reg_go);
      @(negedge mgmt_clk);
      reg_req          = 1'b1;
      reg_write        = reg_command_write;
      reg_addr         = reg_command_address;
      reg_wdata        = reg_command_data;
      last_req_cycle   = core_cycle;
      reg_result_acked = 0;
      reg_result       = '0;
      waited           = 0;

      forever begin
        @(negedge mgmt_clk);
        if (!mgmt_rst_n)
          break;
        if (reg_ack_sampled) begin
          reg_result_acked = 1;
          reg_result       = reg_rdata_sampled;
          break;
        end
        if (++waited > 4000)
          abort($sformatf("no reg_ack for an access to address %h (write %0d)", reg_command_address,
                          reg_command_write));
      end

      last_ack_cycle = core_cycle;
      reg_req        = 1'b0;
      @(negedge mgmt_clk);
      reg_go   = 0;
      reg_done = 1;
    end
  end

  // Callers in parallel processes take turns
  bit reg_busy;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    while (reg_busy)
      @(negedge mgmt_clk);
    reg_busy            = 1;
    reg_command_write   = write;
    reg_command_address = address;
    reg_command_data    = data;
    reg_done            = 0;
    reg_go              = 1;
    wait (reg_done);
    read_data = reg_result;
    acked     = reg_result_acked;
    reg_busy  = 0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit acked;
    reg_access(0, address, '0, value, acked);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          acked;
    reg_access(1, address, value, unused, acked);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  bit          key_go;
  bit          key_done;
  logic [3:0]  key_command_address;
  logic [31:0] key_command_data;
  bit          key_result_acked;

  initial begin
    forever begin
      int waited;

      wait (key_go);
      @(negedge mgmt_clk);
      key_req          = 1'b1;
      key_addr         = key_command_address;
      key_wdata        = key_command_data;
      key_result_acked = 0;
      waited           = 0;

      forever begin
        @(negedge mgmt_clk);
        if (!mgmt_rst_n)
          break;
        if (key_ack_sampled) begin
          key_result_acked = 1;
          break;
        end
        if (++waited > 4000)
          abort($sformatf("no key_ack for address %0d", key_command_address));
      end

      key_req = 1'b0;
      @(negedge mgmt_clk);
      key_go   = 0;
      key_done = 1;
    end
  end

  bit key_busy;

  task automatic key_access(input logic [3:0] address, input logic [31:0] data, output bit acked);
    while (key_busy)
      @(negedge mgmt_clk);
    key_busy            = 1;
    key_command_address = address;
    key_command_data    = data;
    key_done            = 0;
    key_go              = 1;
    wait (key_done);
    acked    = key_result_acked;
    key_busy = 0;
  endtask

  task automatic key_write(input logic [3:0] address, input logic [31:0] data);
    bit acked;
    key_access(address, data, acked);
  endtask

  task automatic stage_key(input key_t key);
    for (int n = 0; n < 8; n++)
      key_write(4'(n), key[255 - 32*n -: 32]);
  endtask

  longint load_cycle;

  // The caller names the key that the load gives. Every load clears the staging
  // words, so a load without new words gives key 0.
  task automatic issue_load(input bit to_ingress, input int stream, input key_t key);
    key_write(KEY_LOAD, {28'h0, to_ingress, 3'(stream)});
    load_cycle = core_cycle;
    if (trace)
      $display("TRACE cycle %0d KEY_LOAD %0h acknowledged", core_cycle, {to_ingress, 3'(stream)});
    if (to_ingress) begin
      ingress.pending_key   = key;
      ingress.pending_valid = 0;
      ingress.load_busy     = 1;
    end else begin
      crossbar.streams[stream].note_load(key);
    end
  endtask

  task automatic load_key(input bit to_ingress, input int stream, input key_t key);
    stage_key(key);
    issue_load(to_ingress, stream, key);
  endtask

  task automatic wait_keys_loaded(input bit want_ingress, input logic [7:0] streams);
    logic [31:0] status;
    int          polls = 0;
    longint      retired;
    longint      limit;

    forever begin
      reg_read(REG_KEY_STATUS, status);
      if ((!want_ingress || status[17]) && (status[15:8] & streams) == streams)
        break;
      if (++polls > 300)
        abort($sformatf("pending key valid bits never set (KEY_STATUS %h)", status));
    end

    // A lone load ends about 90 cycles after KEY_LOAD, or that long after the
    // set has been retired for 2,048 cycles; 250 cycles cover the polling
    if (polls > 0 && int'(want_ingress) + $countones(streams) == 1) begin
      retired = want_ingress ? ingress.retired : crossbar.streams[first_stream(streams)].retired;
      limit   = (load_cycle > retired + 2048 ? load_cycle : retired + 2048) + 90 + 250;
      if (core_cycle > limit)
        fail($sformatf("key load acknowledged in cycle %0d still busy in cycle %0d (set retired in cycle %0d)",
                       load_cycle, core_cycle, retired));
    end

    if (trace)
      $display("TRACE cycle %0d pending keys valid, %0d cycles after the last KEY_LOAD", core_cycle,
               core_cycle - load_cycle);
    if (want_ingress) begin
      ingress.pending_valid = 1;
      ingress.load_busy     = 0;
    end
    for (int s = 0; s < 8; s++)
      if (streams[s])
        crossbar.streams[s].note_loaded(core_cycle, $onehot(streams));
  endtask

  // The write is carried out before its acknowledge, so a lone switch with its
  // pending key loaded is due at the stream's first close after the acknowledge
  task automatic request_switch(input logic [7:0] streams);
    for (int s = 0; s < 8; s++)
      if (streams[s])
        crossbar.streams[s].note_request();
    reg_write_word(REG_KEY_SWITCH, {24'h0, streams});
    for (int s = 0; s < 8; s++)
      if (streams[s] && $onehot(streams))
        crossbar.streams[s].note_request_done(last_ack_cycle);
    if (trace)
      $display("TRACE cycles %0d to %0d KEY_SWITCH write %b", last_req_cycle, last_ack_cycle, streams);
  endtask

  task automatic set_route(input int tag, input bit enable, input int stream);
    route_previous[tag]    = route_table[tag];
    route_table[tag]       = {enable, 3'(stream)};
    route_write_start[tag] = core_cycle;
    route_write_end[tag]   = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write_word(REG_ROUTE + 8'(tag), {28'h0, enable, 3'(stream)});
    route_write_end[tag]   = last_ack_cycle;
  endtask

  function automatic logic [31:0] expected_key_status();
    logic [31:0] value = '0;

    for (int s = 0; s < 8; s++) begin
      value[s]      = crossbar.streams[s].keyed;
      value[8 + s]  = crossbar.streams[s].pending_valid;
      value[18 + s] = crossbar.streams[s].set;
    end
    value[16] = ingress.keyed;
    value[17] = ingress.pending_valid;
    value[26] = ingress.set;
    return value;
  endfunction

  task automatic check_key_status(input string what);
    reg_expect(REG_KEY_STATUS, expected_key_status(), 32'hFFFF_FFFF, what);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  task automatic clear_counters();
    for (int address = CNT_FLITS_IN; address <= CNT_EGRESS_TAGS; address++)
      reg_write_word(8'(address), '0);
    flits_in     = 0;
    drop_spacing = 0;
    drop_off     = 0;
    board.clear_counts();
    ingress.clear_counts();
  endtask

  logic [31:0] counters_read [11];

  task automatic check_counters(input string what);
    int expected [11];

    expected[0]  = flits_in;
    expected[1]  = board.flits_out;
    expected[2]  = drop_spacing;
    expected[3]  = board.drop_route;
    expected[4]  = drop_off;
    expected[5]  = board.drop_output;
    expected[6]  = board.poisoned;
    expected[7]  = ingress.passes;
    expected[8]  = ingress.fails;
    expected[9]  = ingress.switch_errors;
    expected[10] = board.egress_tags;

    $display("COUNTERS %s: in %0d out %0d spacing %0d route %0d off %0d output %0d poisoned %0d pass %0d fail %0d keysw %0d tags %0d",
             what, expected[0], expected[1], expected[2], expected[3], expected[4], expected[5],
             expected[6], expected[7], expected[8], expected[9], expected[10]);
    for (int i = 0; i < 11; i++) begin
      reg_read(CNT_FLITS_IN + 8'(i), counters_read[i]);
      if (counters_read[i] !== 32'(expected[i]))
        fail($sformatf("%s: counter %h reads %0d, expected %0d", what, CNT_FLITS_IN + 8'(i), counters_read[i],
                       expected[i]));
    end
  endtask

  function automatic int accepted_by(longint limit);
    int total = 0;
    foreach (accepted_cycles[i])
      if (accepted_cycles[i] <= limit)
        total++;
    return total;
  endfunction

  // ==========================================================================
  // Upstream sender
  // ==========================================================================

  // core_cycle read at a falling edge is the index of the next rising edge
  bit     flit_go;
  bit     flit_done;
  flit_t  flit_command;
  int     flit_gap;
  longint flit_sampled;

  initial begin
    forever begin
      wait (flit_go);
      @(negedge core_clk);
      while (core_cycle - last_flit_cycle < flit_gap)
        @(negedge core_clk);
      flit_in_valid = 1'b1;
      flit_in_data  = flit_command;
      flit_sampled  = core_cycle;
      @(negedge core_clk);
      flit_in_valid = 1'b0;
      flit_go       = 0;
      flit_done     = 1;
    end
  end

  task automatic drive_flit(input flit_t flit, input int gap, output longint sampled);
    if (flit_go)
      abort("flit input driven by two processes");
    flit_command = flit;
    flit_gap     = gap;
    flit_done    = 0;
    flit_go      = 1;
    wait (flit_done);
    sampled = flit_sampled;
  endtask

  task automatic note_accepted(input longint sampled);
    last_flit_cycle = sampled;
    flits_in++;
    accepted_cycles.push_back(sampled);
    if (in_window) begin
      if (window_flits == 0)
        window_first = sampled;
      window_last = sampled;
      window_flits++;
    end
  endtask

  function automatic int poison_for(int stream, bit input_poison);
    egress_stream state = crossbar.streams[stream];

    if (!ingress.keyed || input_poison)
      return POISON_YES;
    if (state.keyed)
      return POISON_NO;
    if (state.switch_expected && state.pending_valid)
      return POISON_EITHER;
    return POISON_YES;
  endfunction

  // A flit sampled while a ROUTE write is in flight may see either value
  function automatic expected_t expect_for(logic [15:0] header, payload_t plain, int epoch, bit input_poison,
                                           longint sampled);
    logic [3:0] tag = header[5:2];
    expected_t  entry;
    logic [3:0] choices [$];
    int         poison = -1;

    entry.header          = header;
    entry.tag             = tag;
    entry.reserved        = header[15:10];
    entry.plain           = plain;
    entry.ingress_epoch   = epoch;
    entry.streams         = '0;
    entry.may_drop_route  = 0;
    entry.may_drop_output = 0;
    entry.window          = in_window;

    if (sampled >= route_write_start[tag])
      choices.push_back(route_table[tag]);
    if (sampled <= route_write_end[tag])
      choices.push_back(route_previous[tag]);

    foreach (choices[i]) begin
      if (!choices[i][3]) begin
        entry.may_drop_route = 1;
      end else begin
        int stream_poison = poison_for(choices[i][2:0], input_poison);
        entry.streams[choices[i][2:0]] = 1;
        poison = (poison < 0 || poison == stream_poison) ? stream_poison : POISON_EITHER;
      end
    end
    entry.poison = poison;
    return entry;
  endfunction

  // Set while the output queue may overflow
  bit output_drops_allowed;

  // Set while flit_out_ready holds the output queue full, so every data flit is lost there
  bit output_full;

  // Egress epochs as the engine opens and closes them, for the time of key
  // switches. A stream that a flit may or may not have reached is left out.
  bit     close_model_open      [8];
  longint close_model_first     [8];
  bit     close_model_uncertain [8];

  // Each close of a stream starts a new serial, which the receiver compares
  // with the epochs that the flits land in. Short ingress epochs and MAC flits
  // held back can keep epochs open, so the serials are not given out from
  // then until every epoch has been closed.
  int     close_model_serial    [8];
  bit     close_order_unknown;

  function automatic int close_serial_of(int stream);
    if (close_order_unknown)
      return -1;
    for (int s = 0; s < 8; s++)
      if (close_model_uncertain[s])
        return -1;
    return close_model_serial[stream];
  endfunction

  function automatic void note_open(expected_t entry);
    bit certain = $onehot(entry.streams) && !entry.may_drop_route && entry.poison != POISON_EITHER;

    for (int s = 0; s < 8; s++)
      if (entry.streams[s]) begin
        if (!certain)
          close_model_uncertain[s] = 1;
        else if (entry.poison == POISON_NO && !close_model_open[s]) begin
          close_model_open[s]  = 1;
          close_model_first[s] = entry.in_cycle;
        end
      end
  endfunction

  // Each MAC flit closes the two oldest open egress epochs
  function automatic void close_two_oldest(int ingress_epoch, longint sampled);
    for (int n = 0; n < 2; n++) begin
      int oldest = -1;
      for (int s = 0; s < 8; s++)
        if (close_model_open[s] && (oldest < 0 || close_model_first[s] < close_model_first[oldest]))
          oldest = s;
      if (oldest < 0)
        break;
      close_model_open[oldest] = 0;
      close_model_serial[oldest]++;
      if (!close_model_uncertain[oldest])
        crossbar.note_close(oldest, ingress_epoch, sampled);
    end
  endfunction

  function automatic void reset_close_model();
    for (int s = 0; s < 8; s++) begin
      close_model_open[s]      = 0;
      close_model_uncertain[s] = 0;
    end
    close_order_unknown = 0;
  endfunction

  task automatic send_data(input logic [3:0] tag, input int tamper = TAMPER_NONE, input bit input_poison = 0,
                           input int gap = 7);
    payload_t   plain;
    flit_t      flit;
    expected_t  entry;
    logic [5:0] reserved;
    int         epoch;
    int         clears_before = key_clears;
    longint     sampled;

    for (int k = 0; k < 4; k++)
      plain[k] = random_block();
    reserved = random_reserved ? 6'($urandom) : 6'h0;

    flit = ingress.data_flit(tag, reserved, plain, input_poison, tamper, epoch);
    drive_flit(flit, gap, sampled);
    if (key_clears != clears_before)
      return;
    entry = expect_for(flit[15:0], plain, epoch, input_poison, sampled);
    entry.may_drop_output = output_drops_allowed;

    note_accepted(sampled);
    entry.in_cycle     = sampled;
    entry.close_serial = $onehot(entry.streams) && !entry.may_drop_route && entry.poison == POISON_NO ?
                         close_serial_of(first_stream(entry.streams)) : -1;
    if (entry.streams == 0) begin
      board.drop_route++;
    end else if (output_full) begin
      board.drop_output++;
      crossbar.note_output_drop(first_stream(entry.streams));
    end else begin
      board.expect_data(entry);
    end
    note_open(entry);
  endtask

  task automatic send_mac(input int tamper = TAMPER_NONE, input int gap = 7);
    flit_t  flit;
    bit     pass;
    bit     keyed = ingress.keyed;
    int     clears_before = key_clears;
    longint sampled;

    if (keyed && ingress.open_flits() < EPOCH_MIN) begin
      crossbar.note_short_epoch();
      close_order_unknown = 1;
    end
    flit = ingress.mac_flit(tamper, pass);
    drive_flit(flit, gap, sampled);
    if (key_clears != clears_before)
      return;
    if (keyed)
      close_two_oldest(ingress.epoch_id - 1, sampled);
    if (trace && pass)
      $display("TRACE cycle %0d in MAC flit closing ingress epoch %0d, which passes", sampled, ingress.epoch_id - 1);
    else if (trace)
      $display("TRACE cycle %0d in MAC flit closing ingress epoch %0d, which fails", sampled, ingress.epoch_id - 1);
    note_accepted(sampled);
    if (in_window && pass)
      window_macs++;
  endtask

  task automatic send_switch(input bit expect_legal);
    flit_t  flit;
    bit     legal;
    longint sampled;

    flit = ingress.switch_flit(legal);
    if (legal != expect_legal)
      fail($sformatf("bench sent a key-switch flit with legality %0d, meant %0d", legal, expect_legal));
    drive_flit(flit, 7, sampled);
    if (trace && legal)
      $display("TRACE cycle %0d in key-switch flit, legal", sampled);
    else if (trace)
      $display("TRACE cycle %0d in key-switch flit, illegal", sampled);
    note_accepted(sampled);
    if (in_window && legal)
      window_switches++;
  endtask

  // A flit that the engine must drop; its contents would spoil the epoch if taken
  task automatic send_junk(input logic [1:0] kind, input int gap);
    longint sampled;
    drive_flit(make_flit(make_header(kind, 4'($urandom), 2'($urandom), 1'b0, 1'($urandom), 6'h0),
                         random_block(), random_block(), random_block(), random_block(), 16'h0),
               gap, sampled);
  endtask

  task automatic send_reserved();
    longint sampled;
    drive_flit(make_flit(make_header(FLIT_RESERVED, 4'($urandom), 2'($urandom), 1'b0, 1'($urandom), 6'h0),
                         random_block(), random_block(), random_block(), random_block(), 16'h0),
               7, sampled);
    note_accepted(sampled);
  endtask

  function automatic logic [3:0] pick_tag();
    return traffic_tags[$urandom_range(0, traffic_tags.size() - 1)];
  endfunction

  task automatic send_epoch(input int flits, input int mac_tamper = TAMPER_NONE,
                            input int tamper_index = -1, input int tamper = TAMPER_NONE);
    for (int n = 0; n < flits; n++)
      send_data(pick_tag(), n == tamper_index ? tamper : TAMPER_NONE);
    send_mac(mac_tamper);
  endtask

  // A load under traffic can take much longer than without, so keep sending
  // until the requested switch has been seen
  bit switches_requested;

  task automatic traffic_until_switched(input logic [7:0] streams);
    for (int extra = 0; !switches_requested || (crossbar.switches_pending() & streams) != 0; extra++) begin
      if (extra >= 24)
        abort($sformatf("egress key switch of streams %b not seen after %0d more epochs", streams, extra));
      send_epoch(EPOCH_MIN);
    end
  endtask

  task automatic send_idle_epoch();
    for (int n = 0; n < EPOCH_MIN; n++)
      send_data(TAG_IDLE);
    send_mac();
  endtask

  // With routes from plan_routes, tag s goes to stream s. Fill flits go to the
  // disabled route, so they count in the ingress epoch and open no egress epoch.
  task automatic send_to(input int stream, input int flits = 1);
    for (int n = 0; n < flits; n++)
      send_data(4'(stream));
  endtask

  task automatic fill_to(input int flits);
    while (ingress.open_flits() < flits)
      send_data(TAG_IDLE);
  endtask

  // traffic_on stops at the next epoch boundary, traffic_halt at the next flit
  task automatic traffic_loop();
    traffic_busy = 1;
    while (traffic_on && !traffic_halt) begin
      for (int n = 0; n < EPOCH_MIN && !traffic_halt; n++)
        send_data(pick_tag());
      if (!traffic_halt)
        send_mac();
    end
    traffic_busy = 0;
    traffic_halt = 0;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int          polls = 0;

    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
      if (++polls > 400)
        abort($sformatf("STATUS.ready never set (STATUS %h)", status));
    end
  endtask

  // Every expected data flit delivered and flit_out quiet for a while
  task automatic wait_drained(input int quiet = 300);
    longint start = core_cycle;

    forever begin
      @(negedge core_clk);
      if (board.pending.size() == 0 && core_cycle - last_transfer_cycle >= quiet)
        break;
      if (board.pending.size() > 0 && board.pending[0].may_drop_route &&
          core_cycle - board.pending[0].in_cycle > 100) begin
        void'(board.pending.pop_front());
        board.drop_route++;
      end
      if (core_cycle - start > 20000)
        abort($sformatf("flit_out never drained, %0d data flits outstanding (first sent in cycle %0d)",
                        board.pending.size(), board.pending[0].in_cycle));
    end
  endtask

  task automatic wait_switched(input logic [7:0] streams);
    longint start = core_cycle;

    forever begin
      bit done = 1;
      for (int s = 0; s < 8; s++)
        if (streams[s] && crossbar.streams[s].switch_expected)
          done = 0;
      if (done)
        break;
      if (core_cycle - start > 5000)
        abort($sformatf("egress key switch never seen for streams %b", streams));
      @(negedge core_clk);
    end
  endtask

  // Epochs on a disabled route close the oldest open egress epochs. After the
  // first round only epochs that must get a MAC flit are waited for.
  task automatic close_epochs();
    phase("closing open egress epochs");
    for (int round = 0; round < 4; round++) begin
      int streams_open = 0;
      for (int s = 0; s < 8; s++)
        if (round == 0 ? crossbar.streams[s].live_epochs() > 0 : crossbar.streams[s].owed_tags() > 0)
          streams_open++;
      if (streams_open == 0)
        break;
      for (int n = 0; n < (streams_open + 1) / 2; n++)
        send_idle_epoch();
      wait_drained();
    end
    if (crossbar.owed_tags() > 0)
      fail($sformatf("%0d egress epochs never closed", crossbar.owed_tags()));
    if (ready_mode == READY_HIGH) begin
      bit quiet = 1;
      for (int s = 0; s < 8; s++)
        if (close_model_open[s])
          quiet = 0;
      if (quiet)
        close_order_unknown = 0;
    end
  endtask

  // ==========================================================================
  // Resets and bring-up
  // ==========================================================================

  // Everything the core reset clears, as the bench keeps it
  // A load may wait 2,048 cycles after a set stopped being current, so every
  // clear is taken as a retire time for the bound on load time
  function automatic void note_retired();
    ingress.retired = core_cycle;
    for (int s = 0; s < 8; s++)
      crossbar.streams[s].retired = core_cycle;
    reset_close_model();
  endfunction

  function automatic void forget_core_state();
    key_clears++;
    note_retired();
    board.flush();
    board.clear_counts();
    ingress.clear_keys(0);
    ingress.clear_counts();
    crossbar.clear_keys('0);
    crossbar.forget_epochs();
    flits_in     = 0;
    drop_spacing = 0;
    drop_off     = 0;
    for (int t = 0; t < 16; t++) begin
      route_table[t]       = '0;
      route_write_start[t] = -1;
      route_write_end[t]   = -1;
    end
  endfunction

  function automatic void forget_keys();
    key_clears++;
    note_retired();
    board.flush();
    ingress.clear_keys(ingress.set);
    for (int s = 0; s < 8; s++)
      crossbar.streams[s].clear_keys(crossbar.streams[s].set);
  endfunction

  task automatic assert_core_reset();
    core_rst_n     = 0;
    core_in_reset  = 1;
    core_reset_age = 0;
    forget_core_state();
  endtask

  // Released between edges. The engine synchronises the release itself.
  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n    = 1;
    core_in_reset = 0;
  endtask

  // Both resets start high for an instant, so that their assertion is an
  // edge that clears the reset synchronisers from any power-up state
  task automatic power_on_reset();
    core_rst_n = 1;
    mgmt_rst_n = 1;
    #1ps;
    assert_core_reset();
    mgmt_rst_n = 0;
    wait_cycles(RESET_CORE_CYCLES);
    @(negedge core_clk);
    core_rst_n    = 1;
    mgmt_rst_n    = 1;
    core_in_reset = 0;
  endtask

  // Reads the key sets that the reset left as current
  task automatic learn_key_sets();
    logic [31:0] status;

    reg_read(REG_KEY_STATUS, status);
    if (status[17:0] != 0)
      fail($sformatf("key valid bits set after a clear: KEY_STATUS %h", status));
    ingress.clear_keys(status[26]);
    crossbar.clear_keys(status[25:18]);
  endtask

  task automatic write_routes();
    for (int t = 0; t < 16; t++)
      set_route(t, route_table[t][3], route_table[t][2:0]);
  endtask

  task automatic plan_routes(input int streams);
    for (int t = 0; t < 15; t++)
      route_table[t] = {1'b1, 3'(t % streams)};
    route_table[TAG_IDLE] = '0;
  endtask

  // Ingress key, egress keys of the given streams, and the switches to them.
  // The ingress key can be one staged earlier.
  task automatic bring_up(input logic [7:0] streams, input bit ingress_staged = 0, input key_t staged_key = '0);
    phase("bring-up");
    wait_ready();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    learn_key_sets();
    reg_write_word(REG_CONTROL, 32'h1);

    if (ingress_staged)
      issue_load(1, 0, staged_key);
    else
      load_key(1, 0, random_key());
    for (int s = 0; s < 8; s++)
      if (streams[s])
        load_key(0, s, random_key());
    wait_keys_loaded(1, streams);
    send_switch(1);

    if (streams != 0) begin
      request_switch(streams);
      send_idle_epoch();
      wait_switched(streams);
    end
    check_key_status("after bring-up");
  endtask

  // ==========================================================================
  // Test clocks
  // ==========================================================================

  // Group g rises at g quarter periods and stays high for half a period. The
  // hold may end with the 400th rise of group 3, so the check stops just before.
  // No test clock rises within one and a half test periods after scan_en
  // changes (specification, section 6), so a shift run that follows a
  // capture or test-mode entry waits a period and three quarters after
  // raising it
  task automatic shift_cycles(input int cycles, input logic [3:0] groups);
    if (scan_en !== 1'b1) begin
      scan_en = 1;
      #(1.75 * test_period_ns);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int q = 0; q < 4; q++) begin
        test_clocks[(q + 2) % 4] = 1'b0;
        if (groups == 4'hF && q == 3 && shift_run + 1 >= FLUSH_SHIFTS)
          hold_expected = 0;
        test_clocks[q] = groups[q];
        #(test_period_ns / 4.0);
      end
      if (groups == 4'hF)
        shift_run++;
      else if (groups != 4'h0)
        shift_run = 0;
    end
    test_clocks[2] = 1'b0;
    #(test_period_ns / 4.0);
    test_clocks[3] = 1'b0;
    #(test_period_ns / 4.0);
  endtask

  task automatic capture_pulse(input logic [3:0] groups);
    scan_en = 0;
    #(1.75 * test_period_ns);
    test_clocks = groups;
    #(test_period_ns / 2.0);
    test_clocks = '0;
    #(test_period_ns / 4.0);
    shift_run = 0;
  endtask

  // The capture constraints give each change of scan_en two test periods
  // from a test clock edge, less its 2.5 ns input budget (specification,
  // section 6): no test clock may rise within one and a half test periods
  // after a change while test_mode is high
  realtime    scan_en_changed = 0.0;
  logic [3:0] test_clocks_before = '0;

  // Both watchers wait on events in a loop: Verilator 5.046 never ran the
  // one-line form 'always @(scan_en) scan_en_changed = $realtime', so the
  // check passed a protocol that breaks the rule.
  initial forever begin
    @(scan_en);
    scan_en_changed = $realtime;
  end

  initial forever begin
    @(test_clocks);
    if (test_mode === 1'b1 && (test_clocks & ~test_clocks_before) != 4'h0
        && $realtime - scan_en_changed < 1.5 * test_period_ns)
      fail($sformatf("test clocks %b rose %0.3f ns after scan_en changed, within 1.5 test periods",
                     test_clocks & ~test_clocks_before, $realtime - scan_en_changed));
    test_clocks_before = test_clocks;
  end

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  task automatic test_workload();
    bit   ingress_ready = 0;
    bit   ingress_done  = 0;
    int   epochs        = 10;
    int   window_passes;
    int   processed;
    real  window_ns;
    real  mbps;

    plan_routes(8);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'hFF);

    phase("sustained traffic");
    in_window = 1;
    fork
      begin
        for (int e = 0; e < epochs || !ingress_done || !switches_requested || crossbar.switches_pending() != 0;
             e++) begin
          if (e >= 3 * epochs)
            abort("key switches not done within the workload");
          send_epoch(EPOCH_MIN);
          if (ingress_ready && !ingress_done) begin
            send_switch(1);
            ingress_done = 1;
          end
        end
      end
      begin
        load_key(0, 3, random_key());
        wait_keys_loaded(0, 8'h08);
        request_switch(8'h08);
        switches_requested = 1;
        load_key(1, 0, random_key());
        wait_keys_loaded(1, 8'h00);
        ingress_ready = 1;
      end
    join
    in_window = 0;

    wait_drained();
    close_epochs();
    check_counters("end of workload");
    check_key_status("end of workload");

    // A MAC flit counts as processed only if the engine passed its epoch
    window_passes = int'(counters_read[7]) - (ingress.passes - window_macs);
    if (window_passes > window_macs)
      window_passes = window_macs;
    if (window_passes < 0)
      window_passes = 0;
    processed = board.window_checked + window_switches + window_passes;
    window_ns = real'(window_last - window_first + 7) * period_ns;
    mbps      = real'(processed) * 64.0 / (window_ns / 1000.0);
    $display("FIGURE flit_mbps %0d", int'(mbps));
    $display("FIGURE latency_cycles %0d", board.latency_window_worst);
    $display("SUMMARY window %0d flits over %0.0f ns, %0d processed", window_flits, window_ns, processed);
    if (processed != window_flits)
      fail($sformatf("%0d of %0d flits in the window were processed", processed, window_flits));

    // Each stream in turn holds flits of a failing ingress epoch and then of
    // the next one before the failure is known, while its neighbour stream
    // holds none. Two other streams open first, so that the failing MAC flit
    // closes their epochs and leaves this one open.
    phase("failed ingress epoch under an open egress epoch");
    for (int s = 0; s < 8; s++) begin
      send_data(4'((s + 2) % 8));
      send_data(4'((s + 4) % 8));
      for (int n = 2; n < EPOCH_MIN; n++)
        send_data(4'(s));
      send_mac(TAMPER_MAC_VALUE);
      for (int n = 0; n < EPOCH_MIN; n++)
        send_data(4'(s));
      send_mac();
    end
    wait_drained();
    close_epochs();
    check_counters("after failed epochs under open egress epochs");
  endtask

  // ==========================================================================
  // Run 2: one stream at full rate
  // ==========================================================================

  task automatic test_single_stream();
    plan_routes(1);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'h01);

    phase("one stream with random reserved bits");
    random_reserved = 1;
    fork
      begin
        send_epoch(EPOCH_MIN);
        send_epoch(EPOCH_MAX);
        send_epoch(56);
        send_epoch(EPOCH_MIN);
        send_epoch(EPOCH_MIN);
        send_epoch(50);
        traffic_until_switched(8'h01);
      end
      begin
        load_key(0, 0, random_key());
        wait_keys_loaded(0, 8'h01);
        request_switch(8'h01);
        switches_requested = 1;
      end
    join

    wait_drained();
    wait_switched(8'h01);
    close_epochs();
    check_counters("end of single stream");
    check_key_status("end of single stream");
  endtask

  // ==========================================================================
  // Run 3: keys
  // ==========================================================================

  task automatic test_keys();
    key_t        ingress_key;
    key_t        stream_key;
    key_t        newer_key;
    logic [31:0] value;
    longint      start;
    int          ack_wait;

    // Streams 4 to 7 stay without keys
    plan_routes(8);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'h0F);

    phase("unkeyed streams and an input flit with bit 8 set");
    for (int n = 0; n < EPOCH_MIN; n++)
      send_data(pick_tag(), TAMPER_NONE, n == 7);
    send_mac();

    // A key-switch flit in mid-epoch, then one at a boundary with no pending key
    phase("illegal key-switch flits");
    for (int n = 0; n < 5; n++)
      send_data(pick_tag());
    send_switch(0);
    for (int n = 5; n < EPOCH_MIN; n++)
      send_data(pick_tag());
    send_mac();
    send_switch(0);

    // A key-switch flit during the load is ignored, and the next key write waits
    phase("ingress load and a key write behind it");
    ingress_key = random_key();
    stage_key(ingress_key);
    issue_load(1, 0, ingress_key);
    send_switch(0);
    stream_key = random_key();
    start      = core_cycle;
    fork
      begin
        key_write(4'd0, stream_key[255:224]);
        ack_wait = int'(core_cycle - start);
      end
      begin
        reg_read(REG_STATUS, value);
        if (!value[1])
          fail($sformatf("STATUS.busy not set during a key load (STATUS %h)", value));
      end
    join
    $display("SUMMARY key write behind a load acknowledged after %0d cycles", ack_wait);
    if (ack_wait < 100)
      fail($sformatf("key_ack after %0d cycles while a load was busy", ack_wait));
    reg_expect(REG_KEY_STATUS, 32'h0002_0000, 32'h0002_0000, "ingress pending valid once the waiting write ends");
    wait_keys_loaded(1, 8'h00);
    send_switch(1);
    send_epoch(EPOCH_MIN);
    check_key_status("after the ingress switch");

    // The request finds no pending key, and a MAC flit during the load leaves it waiting
    phase("switch request waiting for a load");
    for (int n = 1; n < 8; n++)
      key_write(4'(n), stream_key[255 - 32*n -: 32]);
    request_switch(8'h02);
    reg_expect(REG_KEY_SWITCH, 32'h02, 32'hFFFF_FFFF, "switch request with no pending key");
    fork
      send_epoch(EPOCH_MIN);
      begin
        while (ingress.open_flits() < EPOCH_MIN - 6)
          @(negedge core_clk);
        issue_load(0, 1, stream_key);
      end
    join
    reg_expect(REG_KEY_SWITCH, 32'h02, 32'hFFFF_FFFF, "switch request after a MAC flit during the load");
    wait_keys_loaded(0, 8'h02);
    switches_requested = 1;
    traffic_until_switched(8'h02);
    reg_expect(REG_KEY_SWITCH, 32'h00, 32'hFFFF_FFFF, "switch request taken");

    // The last load cleared the staging words, so this load gives key 0
    phase("load with cleared staging words");
    issue_load(0, 2, '0);
    wait_keys_loaded(0, 8'h04);
    request_switch(8'h04);
    traffic_until_switched(8'h04);

    // The switch waits for the second load and uses the newer key
    phase("load after a switch request");
    load_key(0, 3, random_key());
    wait_keys_loaded(0, 8'h08);
    newer_key = random_key();
    stage_key(newer_key);
    request_switch(8'h08);
    issue_load(0, 3, newer_key);
    send_epoch(EPOCH_MIN);
    traffic_until_switched(8'h08);

    wait_drained();
    close_epochs();
    check_counters("end of keys");
    check_key_status("end of keys");
  endtask

  // ==========================================================================
  // Run 4: skid-mode poison
  // ==========================================================================

  task automatic test_skid();
    longint mac_cycle;
    int     delay;
    int     step;

    // Six streams, so that three MAC flits close every open epoch
    plan_routes(6);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'h3F);

    phase("destination tag altered in flight");
    send_epoch(EPOCH_MIN);
    send_epoch(EPOCH_MIN, TAMPER_NONE, 10, TAMPER_TAG);
    send_epoch(EPOCH_MIN);
    send_epoch(EPOCH_MIN);
    wait_drained();
    close_epochs();

    phase("delay of a failed ingress compare");
    send_epoch(EPOCH_MIN, TAMPER_MAC_VALUE);
    mac_cycle = last_flit_cycle;
    mac_out_cycles.delete();
    send_mac();
    send_idle_epoch();
    wait_drained();
    if (mac_out_cycles.size() == 0)
      abort("no egress MAC flit after a failed ingress epoch");
    delay = int'(mac_out_cycles[0] - mac_cycle);
    $display("SUMMARY first egress MAC flit %0d cycles after the ingress MAC flit", delay);

    // A second MAC flit closes two more epochs at a growing gap after the failing one
    phase("closes around a failed compare");
    step = delay > 60 ? (delay - 5) / 24 : 1;
    for (int gap = 7; gap <= delay + 2; gap += step) begin
      send_epoch(EPOCH_MIN, TAMPER_MAC_VALUE);
      send_mac(TAMPER_NONE, gap);
      send_idle_epoch();
    end
    send_epoch(EPOCH_MIN);
    wait_drained();
    close_epochs();

    // A bad close of streams 0 and 1 leaves the tag engine without an ingress
    // job. Stream 0's chain then starts when its lanes are ready, while stream
    // 1's power phase runs, and the AAD block that stream 2 completes right
    // after the close moves stream 1's power steps onto that cycle.
    phase("chain start beside a power step");
    for (int first = 1; first <= 2; first++)
      for (int second = 32; second <= 40; second += 8)
        for (int third = 5; third <= 7; third += 2) begin
          send_to(0, first);
          send_to(1, second);
          send_to(2, third);
          fill_to(EPOCH_MIN);
          send_mac(TAMPER_EPOCH);
          send_to(2, 8 - third);
          fill_to(EPOCH_MIN);
          send_mac(TAMPER_EPOCH);
        end
    wait_drained();
    close_epochs();
    check_counters("end of skid");
  endtask

  // ==========================================================================
  // Run 5: output backpressure
  // ==========================================================================

  task automatic test_backpressure();
    plan_routes(2);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'h03);

    phase("stalls of one or two cycles");
    ready_mode = READY_BURSTS;
    repeat (5)
      send_epoch(EPOCH_MIN);
    wait_drained();
    ready_mode = READY_HIGH;

    // Long stalls in mid-epoch overflow the output queue
    phase("long stalls");
    board.strict_latency = 0;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < EPOCH_MIN; n++) begin
        output_drops_allowed = n >= 8 && n < 20;
        send_data(pick_tag());
        if (n == 12)
          fork
            begin
              wait_cycles(30);
              ready_stall = 20 + 10 * round;
            end
          join_none
      end
      output_drops_allowed = 0;
      send_mac();
      send_epoch(EPOCH_MIN);
    end
    wait_drained();
    board.strict_latency = 1;
    if (board.drop_output == 0)
      fail("no flit dropped at the output queue during long stalls");

    close_epochs();
    check_counters("end of backpressure");
  endtask

  // ==========================================================================
  // Run 6: input spacing and epoch length
  // ==========================================================================

  task automatic test_spacing();
    plan_routes(2);
    for (int t = 0; t < 15; t++)
      traffic_tags.push_back(4'(t));
    write_routes();
    bring_up(8'h03);

    // Flits closer than 7 cycles to the last accepted one, of every type, and
    // a reserved flit that is accepted and otherwise ignored
    phase("spacing violations");
    for (int n = 0; n < EPOCH_MIN; n++) begin
      send_data(pick_tag());
      if (n == 5 || n == 10 || n == 15 || n == 20) begin
        send_junk(FLIT_DATA, n == 5 ? 1 : n == 10 ? 3 : n == 15 ? 6 : 4);
        drop_spacing++;
      end
      if (n == 30)
        send_reserved();
    end
    send_junk(FLIT_MAC, 5);
    drop_spacing++;
    send_mac();
    send_junk(FLIT_SWITCH, 2);
    drop_spacing++;

    phase("epoch lengths and header fields");
    send_epoch(EPOCH_MIN - 1);
    send_epoch(EPOCH_MIN);
    send_epoch(EPOCH_MAX);
    send_epoch(EPOCH_MAX + 1);
    send_epoch(EPOCH_MIN, TAMPER_NONE, 20, TAMPER_EPOCH);
    send_epoch(EPOCH_MIN, TAMPER_NONE, 3, TAMPER_SET);
    send_epoch(EPOCH_MIN, TAMPER_EPOCH);
    send_epoch(EPOCH_MIN, TAMPER_SET);
    send_epoch(EPOCH_MIN, TAMPER_MAC_POISON);
    send_epoch(EPOCH_MIN + 1);
    wait_drained();
    close_epochs();
    check_counters("end of spacing");
  endtask

  // ==========================================================================
  // Run 7: registers
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    longint      clear_request;
    longint      clear_ack;
    int          low;
    int          high;
    logic [7:0]  undefined [$] = '{8'h05, 8'h0F, 8'h2B, 8'h2F, 8'h30, 8'h7F, 8'h80, 8'hFF};

    wait_ready();

    phase("reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset ID");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "reset CONTROL");
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "reset STATUS");
    reg_expect(REG_KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "reset KEY_STATUS");
    reg_expect(REG_KEY_SWITCH, 32'h0, 32'hFFFF_FFFF, "reset KEY_SWITCH");
    for (int t = 0; t < 16; t++)
      reg_expect(REG_ROUTE + 8'(t), 32'h0, 32'hFFFF_FFFF, "reset ROUTE");
    for (int address = CNT_FLITS_IN; address <= CNT_EGRESS_TAGS; address++)
      reg_expect(8'(address), 32'h0, 32'hFFFF_FFFF, "reset counter");
    foreach (undefined[i])
      reg_expect(undefined[i], 32'h0, 32'hFFFF_FFFF, "undefined address");

    phase("read-write fields");
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after writing ones");
    reg_write_word(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writing zero");
    for (int t = 0; t < 16; t++) begin
      pattern = $urandom;
      reg_write_word(REG_ROUTE + 8'(t), pattern);
      reg_expect(REG_ROUTE + 8'(t), pattern & 32'hF, 32'hFFFF_FFFF, "ROUTE readback");
    end
    for (int t = 0; t < 16; t++)
      reg_write_word(REG_ROUTE + 8'(t), 32'h0);

    phase("read-only and undefined addresses");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write_word(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    reg_write_word(REG_KEY_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "KEY_STATUS after a write");
    foreach (undefined[i]) begin
      reg_write_word(undefined[i], 32'hFFFF_FFFF);
      reg_expect(undefined[i], 32'h0, 32'hFFFF_FFFF, "undefined address after a write");
    end

    // Writes set requests on ones, and a request with no pending key stays
    phase("KEY_SWITCH without a pending key");
    request_switch(8'h80);
    reg_expect(REG_KEY_SWITCH, 32'h80, 32'hFFFF_FFFF, "KEY_SWITCH request");
    reg_write_word(REG_KEY_SWITCH, 32'h0);
    reg_expect(REG_KEY_SWITCH, 32'h80, 32'hFFFF_FFFF, "KEY_SWITCH after writing zero");

    // Traffic on tags 0 to 3, with tag 3 disabled at first
    phase("requests that meet traffic");
    route_table[0] = 4'b1000;
    route_table[1] = 4'b1001;
    route_table[2] = 4'b1000;
    route_table[3] = 4'b0000;
    for (int t = 0; t < 4; t++) begin
      traffic_tags.push_back(4'(t));
      reg_write_word(REG_ROUTE + 8'(t), {28'h0, route_table[t]});
    end
    bring_up(8'h03);
    crossbar.streams[7].switch_expected = 1;

    traffic_on = 1;
    fork
      traffic_loop();
      begin
        phase("counter read under traffic");
        wait_cycles(100);
        reg_read(CNT_FLITS_IN, value);
        low  = accepted_by(last_req_cycle - 4);
        high = accepted_by(last_ack_cycle);
        if (value < low || value > high)
          fail($sformatf("CNT_FLITS_IN read %0d during traffic, expected %0d to %0d", value, low, high));

        phase("route changes under traffic");
        set_route(2, 1, 1);
        wait_cycles(60);
        set_route(3, 1, 0);
        wait_cycles(60);
        set_route(0, 0, 0);
        wait_cycles(60);
        set_route(0, 1, 1);

        phase("counter clear under traffic");
        reg_write_word(CNT_FLITS_IN, 32'h0);
        clear_request = last_req_cycle;
        clear_ack     = last_ack_cycle;
        wait_cycles(200);
        reg_read(CNT_FLITS_IN, value);
        low  = accepted_by(last_req_cycle - 4) - accepted_by(clear_ack);
        high = accepted_by(last_ack_cycle) - accepted_by(clear_request - 4);
        if (value < low || value > high)
          fail($sformatf("CNT_FLITS_IN read %0d after a clear, expected %0d to %0d", value, low, high));

        // The write lands near the decode of a MAC flit, so either MAC flit may take it
        phase("KEY_SWITCH near a MAC flit");
        load_key(0, 1, random_key());
        wait_keys_loaded(0, 8'h02);
        while (ingress.open_flits() != EPOCH_MIN - 4 - $urandom_range(0, 1))
          @(negedge core_clk);
        request_switch(8'h02);
        wait_switched(8'h02);
        traffic_on = 0;
      end
    join
    wait_drained();

    // A flit dropped while disabled is not also a spacing drop
    phase("CONTROL.enable low");
    reg_write_word(REG_CONTROL, 32'h0);
    repeat (3) begin
      send_junk(FLIT_DATA, 7);
      drop_off++;
    end
    send_junk(FLIT_DATA, 2);
    drop_off++;
    reg_write_word(REG_CONTROL, 32'h1);
    wait_drained();

    phase("counters over a fresh interval");
    close_epochs();
    clear_counters();
    send_epoch(EPOCH_MIN);
    send_epoch(EPOCH_MIN);
    wait_drained();
    close_epochs();
    check_counters("end of regs");
    reg_expect(REG_KEY_SWITCH, 32'h80, 32'hFFFF_FFFF, "KEY_SWITCH at the end");
  endtask

  // ==========================================================================
  // Run 8: resets
  // ==========================================================================

  // A reset of either domain asserted a given number of its cycles into a write
  task automatic reset_in_transfer(input bit core_domain, input int delay, input logic [7:0] address,
                                   input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] unused;
    logic [31:0] value;
    bit          acked;
    bit          reset_done = 0;
    longint      reset_cycle;

    fork
      reg_access(1, address, new_value, unused, acked);
      begin
        @(negedge mgmt_clk);
        if (core_domain) begin
          wait_cycles(delay);
          #(0.3 * period_ns);
          reset_cycle = core_cycle;
          assert_core_reset();
          wait_cycles(RESET_CORE_CYCLES);
          release_core_reset();
        end else begin
          repeat (delay) @(posedge mgmt_clk);
          #(0.3 * period_ns);
          reset_cycle = core_cycle;
          mgmt_rst_n = 0;
          repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
          #(0.3 * period_ns);
          mgmt_rst_n = 1;
        end
        reset_done = 1;
      end
    join
    wait (reset_done);

    if (core_domain) begin
      if (!acked)
        fail($sformatf("core reset %0d cycles into a write: no acknowledge", delay));
      wait_ready();
      reg_read(address, value);
      if (value !== new_value && value !== 32'h0)
        fail($sformatf("core reset %0d cycles into a write: register reads %h", delay, value));
    end else begin
      reg_read(address, value);
      if (acked && last_ack_cycle < reset_cycle && value !== new_value)
        fail($sformatf("management reset %0d cycles into an acknowledged write: register reads %h", delay, value));
      if (value !== new_value && value !== old_value)
        fail($sformatf("management reset %0d cycles into a write: register reads %h", delay, value));
      route_table[address[3:0]] = value[3:0];
    end
  endtask

  int loads_taken_before_reset;

  // A core reset a given number of cycles into an ingress KEY_LOAD. The load
  // is either abandoned, or carried out once after the reset with the staged
  // key, which an epoch under that key must then pass.
  // A STATUS read one mgmt_clk cycle behind the load tells the two apart. It
  // reads ready and busy both set only if it ran before the reset and after
  // the take, so the load must then stay abandoned.
  task automatic reset_in_load(input int delay);
    key_t        key = random_key();
    logic [31:0] status;
    logic [31:0] status_before;
    bit          acked;
    bit          read_acked;

    stage_key(key);
    fork
      key_access(KEY_LOAD, 32'h8, acked);
      begin
        @(negedge mgmt_clk);
        reg_access(0, REG_STATUS, '0, status_before, read_acked);
      end
      begin
        @(negedge mgmt_clk);
        wait_cycles(delay);
        #(0.3 * period_ns);
        assert_core_reset();
        wait_cycles(RESET_CORE_CYCLES);
        release_core_reset();
      end
    join
    if (!acked)
      fail($sformatf("core reset %0d cycles into a key load: no acknowledge", delay));
    if (!read_acked)
      fail($sformatf("core reset %0d cycles into a key load: STATUS read not acknowledged", delay));

    wait_ready();
    wait_cycles(200);
    reg_read(REG_KEY_STATUS, status);
    if (status_before[1:0] == 2'b11)
      loads_taken_before_reset++;
    if (status_before[1:0] == 2'b11 && status[17])
      fail($sformatf("core reset %0d cycles into a key load taken before it: load repeated after the reset",
                     delay));
    if (!status[17]) begin
      learn_key_sets();
      return;
    end

    ingress.clear_keys(status[26]);
    ingress.pending_key   = key;
    ingress.pending_valid = 1;
    crossbar.clear_keys(status[25:18]);
    reg_write_word(REG_CONTROL, 32'h1);
    send_switch(1);
    send_epoch(EPOCH_MIN);
    wait_drained(60);
    check_counters($sformatf("key load carried out after a core reset %0d cycles into it", delay));
  endtask

  // The core reset falls fall_ns after the mgmt_clk edge that raises the
  // acknowledge of a write, and the requester samples the acknowledge through
  // delay_ns of board delay. The next write follows as soon as the reset ends.
  task automatic reset_late_in_ack(input bit key_port, input real fall_ns, input real delay_ns);
    int          first_tag    = $urandom_range(0, 15);
    int          second_tag   = (first_tag + $urandom_range(1, 15)) % 16;
    logic [31:0] first_value  = {28'h0, 4'($urandom_range(1, 15))};
    logic [31:0] second_value = {28'h0, 4'($urandom_range(1, 15))};
    int          word         = $urandom_range(0, 6);
    key_t        key          = random_key();
    real         fall         = fall_ns;
    real         edge_phase;
    logic [31:0] value;
    logic [31:0] unused;
    bit          acked;
    string       what;

    what = $sformatf("%s written with a core reset %0.3f ns into its acknowledge cycle, seen through %0.3f ns",
                     key_port ? $sformatf("key word %0d", word) : $sformatf("ROUTE[%0d]", first_tag),
                     fall_ns, delay_ns);
    for (int n = 0; n < word && key_port; n++)
      key_write(4'(n), key[255 - 32*n -: 32]);

    board_delay_ns = delay_ns;
    board_delay_on = 1;
    fork
      if (key_port)
        key_access(4'(word), key[255 - 32*word -: 32], acked);
      else
        reg_access(1, REG_ROUTE + 8'(first_tag), first_value, unused, acked);
      begin
        if (key_port)
          @(posedge key_ack);
        else
          @(posedge reg_ack);

        // Keep the fall off the core_clk edges, where the order of events would decide
        edge_phase = ($realtime + fall) / (0.5 * period_ns) - $floor(($realtime + fall) / (0.5 * period_ns));
        if (edge_phase < 0.04)
          fall = fall + 0.03;
        else if (edge_phase > 0.96)
          fall = fall - 0.03;
        #(fall);
        assert_core_reset();
        wait_cycles($urandom_range(RESET_CORE_CYCLES, 200));
        release_core_reset();
      end
    join

    if (!key_port) begin
      set_route(second_tag, second_value[3], second_value[2:0]);
      reg_read(REG_ROUTE + 8'(second_tag), value);
      if (value !== second_value)
        fail($sformatf("%s: ROUTE[%0d] written after the reset reads %h, expected %h", what, second_tag, value,
                       second_value));
      reg_read(REG_ROUTE + 8'(first_tag), value);
      if (value !== 32'h0)
        fail($sformatf("%s: the write acknowledged before the reset was repeated after it, ROUTE[%0d] reads %h",
                       what, first_tag, value));
      board_delay_on = 0;
      return;
    end

    // The rest of the key is written at once and must give a passing epoch
    for (int n = word + 1; n < 8; n++)
      key_write(4'(n), key[255 - 32*n -: 32]);
    board_delay_on = 0;
    wait_ready();
    learn_key_sets();
    reg_write_word(REG_CONTROL, 32'h1);
    issue_load(1, 0, key);
    wait_keys_loaded(1, 8'h00);
    send_switch(1);
    fill_to(EPOCH_MIN);
    send_mac();
    wait_cycles(200);
    check_counters(what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] unused;
    bit          acked;
    int          transfer;
    key_t        kept_key;

    plan_routes(1);
    traffic_tags.push_back(4'd0);
    traffic_tags.push_back(4'd1);
    write_routes();
    bring_up(8'h01);

    // The management reset meets traffic and a write, and loses the staged key words
    phase("management reset in mid-traffic");
    stage_key(random_key());
    traffic_on = 1;
    fork
      traffic_loop();
      begin
        wait_cycles(150);
        fork
          reg_access(1, REG_ROUTE + 8'd9, 32'h9, unused, acked);
          begin
            repeat (3) @(posedge mgmt_clk);
            #(0.3 * period_ns);
            mgmt_rst_n = 0;
            repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
            #(0.3 * period_ns);
            mgmt_rst_n = 1;
          end
        join
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after a management reset");
        reg_read(REG_ROUTE + 8'd9, value);
        if (value !== 32'h9 && value !== 32'h0)
          fail($sformatf("ROUTE[9] reads %h after a management reset in its write", value));
        route_table[9] = value[3:0];
        issue_load(0, 1, '0);
        wait_keys_loaded(0, 8'h02);
        set_route(1, 1, 1);
        request_switch(8'h02);
        wait_switched(8'h02);
        wait_cycles(600);
        traffic_on = 0;
      end
    join
    wait_drained();
    close_epochs();
    check_counters("after the management reset");

    // The core reset meets traffic and a write, and a flit and a read follow at
    // once. The staged words survive it and give the next ingress key.
    phase("core reset in mid-traffic");
    kept_key = random_key();
    stage_key(kept_key);
    traffic_on = 1;
    fork
      traffic_loop();
      begin
        wait_cycles(100 + $urandom_range(0, 50));
        fork
          reg_access(1, REG_ROUTE + 8'd5, 32'hD, unused, acked);
          begin
            wait_cycles(6);
            #(0.3 * period_ns);
            traffic_halt = 1;
            assert_core_reset();
            wait_cycles(RESET_CORE_CYCLES);
            @(negedge core_clk);
            core_rst_n    = 1;
            core_in_reset = 0;
            flit_in_valid = 1;
            flit_in_data  = make_flit(make_header(FLIT_DATA, 4'd0, 2'd0, 1'b0, 1'b0, 6'h0),
                                      random_block(), random_block(), random_block(), random_block(), 16'h0);
            @(negedge core_clk);
            flit_in_valid = 0;
          end
        join
        if (!acked)
          fail("write in flight across a core reset was not acknowledged");
      end
    join
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after a core reset");
    reg_read(REG_ROUTE + 8'd5, value);
    if (value !== 32'hD && value !== 32'h0)
      fail($sformatf("ROUTE[5] reads %h after a core reset in its write", value));
    reg_read(CNT_DROP_OFF, value);
    if (value > 1)
      fail($sformatf("CNT_DROP_OFF reads %0d after one flit at the end of a core reset", value));
    drop_off = value;
    wait_ready();
    check_banks_clear("after a core reset in mid-traffic");
    wait_cycles(100);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
    reg_expect(REG_ROUTE + 8'd0, 32'h0, 32'hFFFF_FFFF, "ROUTE[0] after a core reset");
    reg_write_word(REG_ROUTE + 8'd5, 32'h0);
    plan_routes(1);
    write_routes();
    bring_up(8'h01, 1, kept_key);
    repeat (2)
      send_epoch(EPOCH_MIN);
    wait_drained();
    check_counters("after the core reset");

    phase("both resets at their minimum lengths from a random point");
    traffic_on = 1;
    fork
      traffic_loop();
      begin
        wait_cycles($urandom_range(20, 400));
        #($urandom_range(0, 999) * 0.001 * period_ns);
        traffic_halt = 1;
        mgmt_rst_n   = 0;
        assert_core_reset();
        fork
          begin
            repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
            #(0.3 * period_ns);
            mgmt_rst_n = 1;
          end
          begin
            wait_cycles(RESET_CORE_CYCLES);
            release_core_reset();
          end
        join
      end
    join
    plan_routes(1);
    write_routes();
    bring_up(8'h01);
    repeat (2)
      send_epoch(EPOCH_MIN);
    wait_drained();
    close_epochs();
    check_counters("after both resets");

    // Length of a register write in core cycles
    reg_write_word(REG_ROUTE + 8'd6, 32'h0);
    transfer = int'(last_ack_cycle - last_req_cycle);
    $display("SUMMARY register write takes %0d core cycles", transfer);

    phase("core reset swept over a register write");
    for (int delay = 0; delay <= transfer + 4; delay++)
      reset_in_transfer(1, delay, REG_ROUTE + 8'd6, 32'h0, {28'h0, 4'(8 + delay % 8)});

    phase("management reset swept over a register write");
    for (int delay = 0; delay <= transfer / 4 + 2; delay++)
      reset_in_transfer(0, delay, REG_ROUTE + 8'd7, {28'h0, route_table[7]}, {28'h0, 4'(8 + delay % 8)});

    phase("core reset swept over a key load");
    loads_taken_before_reset = 0;
    for (int delay = 0; delay <= transfer + 4; delay++)
      reset_in_load(delay);
    $display("SUMMARY key load seen busy before the core reset at %0d delays", loads_taken_before_reset);
    if (loads_taken_before_reset == 0)
      fail("no core reset of the sweep met a key load already taken");

    // First a fall 3.872 ns into the cycle seen through 0.626 ns on each port,
    // then random delays up to the 1.8 ns budget, each with a fall late
    // enough that the requester takes the acknowledge in its own cycle
    phase("core reset late in an acknowledge cycle");
    for (int round = 0; round < 6; round++) begin
      real delay;
      real fall;
      delay = round < 2 ? 0.626 : 0.1 + 0.001 * $urandom_range(0, 1700);
      fall  = round < 2 ? 3.872 : 4.0 - delay + 0.001 * $urandom_range(10, int'(1000.0 * delay) - 10);
      reset_late_in_ack(round % 2 == 1 && round < 4, fall, delay);
    end
  endtask

  // ==========================================================================
  // Runs 9 and 10: test mode and memory BIST
  // ==========================================================================

  // After a key-zone clear and the core reset that follows it no key is
  // valid and the bank census reads zero. A flit without an ingress key is
  // poisoned, and with the ingress key reloaded so are flits for a stream
  // keyed before the clear. The core reset keeps the staging words, so a load
  // without new words gives key 0 only if the mode itself cleared the words
  // staged before it. An epoch under key 0 must then pass.
  task automatic check_keys_gone(input string what);
    monitor_on     = 1;
    ack_monitor_on = 1;
    board.flush();

    wait_ready();
    check_banks_clear(what);
    learn_key_sets();
    reg_write_word(REG_CONTROL, 32'h1);
    plan_routes(1);
    write_routes();
    clear_counters();
    last_transfer_cycle = core_cycle;

    send_data(4'd0);
    issue_load(1, 0, '0);
    wait_keys_loaded(1, 8'h00);
    send_switch(1);
    for (int n = 0; n < 4; n++)
      send_data(4'd0);
    fill_to(EPOCH_MIN);
    send_mac();
    wait_drained(60);
    check_counters(what);
    if (board.poisoned != 5)
      fail($sformatf("%s: %0d of 5 flits for stream 0 came out poisoned", what, board.poisoned));
    if (counters_read[CNT_TAG_PASS - CNT_FLITS_IN] != 1)
      fail($sformatf("%s: the epoch under key 0 did not pass, so staged key words survived", what));
  endtask

  // The census counts every register-file word that holds data, over all 80
  // macros
  task automatic check_banks_clear(input string what);
    if (ide_bank_census_pkg::occupied_words != 0)
      fail($sformatf("%s: %0d register-file words still hold data", what, ide_bank_census_pkg::occupied_words));
  endtask

  // Pending keys for the ingress and every stream. On top of the current sets
  // of bring_up(8'hFF) they fill every key word of every lane, so a clear
  // that skips any of them leaves data behind.
  task automatic fill_banks();
    load_key(1, 0, random_key());
    for (int s = 0; s < 8; s++)
      load_key(0, s, random_key());
    wait_keys_loaded(1, 8'hFF);
    $display("SUMMARY %0d register-file words hold data", ide_bank_census_pkg::occupied_words);
    if (ide_bank_census_pkg::occupied_words < 8 * KEY_WORDS)
      fail($sformatf("only %0d register-file words hold data after every key set was loaded",
                     ide_bank_census_pkg::occupied_words));
  endtask

  task automatic enter_test_mode(input bit stop_core_clock);
    #($urandom_range(100, 900) * 0.001 * period_ns);
    test_mode      = 1;
    traffic_halt   = 1;
    monitor_on     = 0;
    ack_monitor_on = 0;
    shift_run      = 0;
    forget_keys();
    #0.1;
    hold_expected = 1;
    if (stop_core_clock) begin
      wait (!traffic_busy);
      #(2.0 * period_ns);
      core_clock_on = 0;
    end
  endtask

  // Every chain carries ones and then zeros once the hold is off
  task automatic check_chains();
    logic [159:0] ones;
    logic [159:0] zeros;

    scan_in = '1;
    shift_cycles(420, 4'hF);
    ones    = scan_out;
    scan_in = '0;
    shift_cycles(420, 4'hF);
    zeros   = scan_out;
    if ((ones ^ zeros) !== '1)
      fail($sformatf("scan chains %h do not pass data after the flush", ~(ones ^ zeros)));
  endtask

  // Scan leaves every datapath flop arbitrary, so the core reset is asserted
  // before test_mode falls and held for its minimum length after it. No
  // core_clk edge then runs the scanned state, not even one made by the clock
  // multiplexers as they switch.
  task automatic leave_test_mode();
    scan_en = 0;
    #(test_period_ns);
    assert_core_reset();
    #(0.25 * period_ns);
    test_mode     = 0;
    hold_expected = 0;
    #(10.0 * period_ns);
    core_clock_on = 1;
    wait_cycles(RESET_CORE_CYCLES);
    release_core_reset();
  endtask

  task automatic test_testmode();
    plan_routes(1);
    traffic_tags.push_back(4'd0);
    write_routes();
    bring_up(8'hFF);
    fill_banks();
    stage_key(random_key());

    // Entry in mid-traffic, then flushes that must keep the hold
    phase("test-mode entry and partial flushes");
    traffic_on = 1;
    fork
      traffic_loop();
      begin
        wait_cycles($urandom_range(100, 300));
        enter_test_mode(0);
      end
    join
    wait_cycles(CLEAR_CYCLES);
    check_banks_clear("test mode entry");
    scan_in = {5{$urandom}};
    shift_cycles(FLUSH_SHIFTS, 4'h1);
    shift_cycles(250, 4'hF);
    capture_pulse(4'h4);
    shift_cycles(FLUSH_SHIFTS - 1, 4'hF);
    if (!hold_expected)
      fail("hold window ended early in the bench");
    shift_cycles(1, 4'hF);
    check_chains();
    leave_test_mode();
    check_keys_gone("after test mode");

    // Fresh start with set 0 current
    assert_core_reset();
    wait_cycles(RESET_CORE_CYCLES);
    release_core_reset();
    plan_routes(1);
    write_routes();
    bring_up(8'hFF);
    fill_banks();
    stage_key(random_key());

    // Group 3 alone, shifting and then capturing, restarts the count
    phase("test mode with core_clk stopped throughout");
    traffic_on = 1;
    fork
      traffic_loop();
      begin
        wait_cycles($urandom_range(100, 300));
        enter_test_mode(1);
      end
    join
    scan_in = {5{$urandom}};
    shift_cycles(200, 4'hF);
    shift_cycles(2, 4'h8);
    shift_cycles(200, 4'hF);
    capture_pulse(4'h8);
    shift_cycles(FLUSH_SHIFTS - 1, 4'hF);
    if (!hold_expected)
      fail("hold window ended early in the bench");
    shift_cycles(1, 4'hF);
    check_chains();
    leave_test_mode();
    check_keys_gone("after test mode with core_clk stopped");
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    longint      start;

    plan_routes(1);
    traffic_tags.push_back(4'd0);
    write_routes();
    bring_up(8'hFF);
    fill_banks();
    send_epoch(EPOCH_MIN);
    wait_drained();
    stage_key(random_key());

    // A flit during the run is dropped and counted, because STATUS.ready is low
    phase("memory BIST");
    clear_counters();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high before the run");
    #(0.41 * period_ns);
    mbist_en = 1;
    forget_keys();
    start = core_cycle;
    reg_read(REG_STATUS, value);
    if (value[0])
      fail("STATUS.ready high during memory BIST");
    send_junk(FLIT_DATA, 7);
    drop_off++;

    while (mbist_done !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - start > 60000)
        abort("mbist_done never rose");
    end
    $display("SUMMARY memory BIST took %0d core cycles", core_cycle - start);
    if (core_cycle - start < MBIST_FIRST || core_cycle - start > MBIST_LAST)
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, expected %0d to %0d", core_cycle - start,
                     MBIST_FIRST, MBIST_LAST));
    if (mbist_fail !== 1'b0)
      fail("mbist_fail high on fault-free macros");
    wait_cycles(200);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail changed before mbist_en fell");

    mbist_en = 0;
    wait_cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail still high after mbist_en fell");
    reg_expect(CNT_DROP_OFF, 32'(drop_off), 32'hFFFF_FFFF, "flits dropped during memory BIST");
    reg_expect(CNT_FLITS_IN, 32'h0, 32'hFFFF_FFFF, "flits accepted during memory BIST");
    reg_expect(REG_KEY_STATUS, 32'h0, 32'h0003_FFFF, "key valid bits after memory BIST");
    wait_cycles(CLEAR_CYCLES);
    check_banks_clear("memory BIST exit");

    // The open epochs lost their keys, so a core reset comes before traffic
    assert_core_reset();
    wait_cycles(RESET_CORE_CYCLES);
    release_core_reset();
    check_keys_gone("after memory BIST");
  endtask

  // ==========================================================================
  // Run 11: protocol-model counterexamples
  // ==========================================================================

  // Fill flits leave nothing on flit_out, so the quiet time of wait_drained
  // can pass before the MAC flits of the last close have left
  task automatic settle();
    longint start = core_cycle;

    wait_drained();
    while (core_cycle - start < 500 || core_cycle - last_transfer_cycle < 300)
      @(negedge core_clk);
  endtask

  task automatic expect_closed(input int stream, input int flits, input int spanned, input bit poisoned,
                               input string what);
    egress_stream state = crossbar.streams[stream];

    if (state.closed_flits != flits || state.closed_ingress != spanned || state.closed_poison != poisoned)
      fail($sformatf("%s: stream %0d closed %0d flits of %0d ingress epochs, poison %0d; expected %0d of %0d, poison %0d",
                     what, stream, state.closed_flits, state.closed_ingress, state.closed_poison, flits, spanned,
                     poisoned));
  endtask

  function automatic void expect_tags(input int stream, input int tags, input int lost, input string what);
    egress_stream state = crossbar.streams[stream];

    if (state.tags != tags || state.lost_tags != lost)
      fail($sformatf("%s: stream %0d has %0d MAC flits and %0d lost, expected %0d and %0d", what, stream,
                     state.tags, state.lost_tags, tags, lost));
  endfunction

  // A load into a set that stopped being current in cycle retired must not
  // end before retired + 2,048
  task automatic wait_load_guarded(input bit to_ingress, input int stream, input longint retired);
    logic [31:0] status;
    int          polls = 0;

    forever begin
      reg_read(REG_KEY_STATUS, status);
      if (to_ingress ? status[17] : status[8 + stream])
        break;
      if (++polls > 400)
        abort($sformatf("pending key valid bit never set (KEY_STATUS %h)", status));
    end
    if (last_ack_cycle < retired + 2048)
      fail($sformatf("load into a set retired in cycle %0d ended by cycle %0d", retired, last_ack_cycle));
    wait_keys_loaded(to_ingress, to_ingress ? 8'h00 : 8'(1 << stream));
  endtask

  // BYPASS: each epoch of stream 0 closes with only stream 0 open, and the
  // first flit of its next epoch follows the MAC flit by 7 to 35 cycles
  task automatic case_bypass();
    int tags = crossbar.streams[0].tags;

    phase("BYPASS: next epoch of one stream right behind its close");
    for (int offset = 1; offset <= 5; offset++) begin
      fill_to(offset - 1);
      send_to(0, EPOCH_MIN + 1 - offset);
      send_mac();
    end
    settle();
    expect_tags(0, tags + 5, 0, "BYPASS");
    expect_closed(0, EPOCH_MIN - 4, 1, 0, "BYPASS");
  endtask

  // EXACT_POISON: stream 2 opens after streams 0 and 1, so the MAC flit of
  // its first ingress epoch leaves it open
  task automatic case_exact_poison();
    phase("EXACT_POISON: failure after the close of an epoch that holds flits of it");
    send_to(0);
    send_to(1);
    send_to(2);
    fill_to(EPOCH_MIN);
    send_mac(TAMPER_MAC_VALUE);
    send_mac();
    settle();
    expect_closed(2, 1, 1, 1, "EXACT_POISON, failed epoch checked after the close");

    phase("EXACT_POISON: failure of an ingress epoch that a waiting tag holds no flit of");
    send_to(0);
    send_to(1);
    send_to(2);
    fill_to(EPOCH_MIN);
    send_mac();
    send_to(0);
    send_to(1);
    fill_to(EPOCH_MIN);
    send_mac(TAMPER_MAC_VALUE);
    settle();
    expect_closed(2, 1, 1, 0, "EXACT_POISON, failed epoch after the flits");
    close_epochs();

    // Stream 4 holds flits of the epochs before and after the failing one
    phase("EXACT_POISON: failure between two ingress epochs that an open epoch holds flits of");
    for (int s = 0; s < 5; s++)
      send_to(s);
    fill_to(EPOCH_MIN);
    send_mac();
    send_to(2);
    send_to(3);
    fill_to(EPOCH_MIN);
    send_mac(TAMPER_MAC_VALUE);
    send_to(4);
    fill_to(EPOCH_MIN);
    send_mac();
    settle();
    expect_closed(2, 2, 2, 1, "EXACT_POISON, epoch over the failure");
    expect_closed(4, 2, 2, 0, "EXACT_POISON, epoch around the failure");
  endtask

  // TAG_AT_CLOSE: a bad close fails within cycles of its MAC flit, long before
  // the partial hashes of the egress epochs it closes are read. A short epoch
  // behind a good one fails once the good one's check completes.
  task automatic case_tag_at_close();
    int poisoned = crossbar.streams[0].poisoned_tags;

    phase("TAG_AT_CLOSE: bad MAC flit closing stream 0");
    send_to(0, 4);
    fill_to(EPOCH_MIN);
    send_mac(TAMPER_EPOCH);
    settle();
    expect_closed(0, 4, 1, 1, "TAG_AT_CLOSE, bad MAC flit");

    // The idle time keeps the next epoch off the good epoch's partial hashes
    phase("TAG_AT_CLOSE: short epoch behind a good one");
    for (int flits = TAG_CLOSE_FIRST; flits <= TAG_CLOSE_LAST; flits++) begin
      fill_to(EPOCH_MIN);
      send_mac();
      send_to(0, flits);
      send_mac();
      wait_cycles(200);
    end
    settle();
    if (crossbar.streams[0].poisoned_tags != poisoned + TAG_CLOSE_LAST - TAG_CLOSE_FIRST + 2)
      fail($sformatf("TAG_AT_CLOSE: %0d of %0d MAC flits of stream 0 poisoned",
                     crossbar.streams[0].poisoned_tags - poisoned, TAG_CLOSE_LAST - TAG_CLOSE_FIRST + 2));
  endtask

  // OLDEST_FIRST: streams 2 and 3 request a switch, and their epochs are
  // younger than those of streams 0 and 1
  task automatic case_oldest_first();
    phase("OLDEST_FIRST: switch requests on the two youngest of four open epochs");
    for (int s = 0; s < 4; s++)
      send_to(s);
    fork
      fill_to(EPOCH_MIN);
      request_switch(8'h0C);
    join
    send_mac();
    send_to(2);
    send_to(3);
    send_to(0);
    send_to(1);
    fill_to(EPOCH_MIN);
    send_mac();
    settle();
    expect_closed(0, 1, 1, 0, "OLDEST_FIRST, older epoch");
    expect_closed(1, 1, 1, 0, "OLDEST_FIRST, older epoch");
    expect_closed(2, 2, 2, 0, "OLDEST_FIRST, epoch with a switch request");
    expect_closed(3, 2, 2, 0, "OLDEST_FIRST, epoch with a switch request");
    if ((crossbar.switches_pending() & 8'h0C) != 0)
      fail("OLDEST_FIRST: switches of streams 2 and 3 not taken at their close");
  endtask

  // KEYSW_IN_ORDER: the switch request comes after stream 4's close, and an
  // empty ingress epoch brings the next MAC flit before stream 4's MAC flit
  // has left
  task automatic case_switch_order();
    longint second;

    phase("KEYSW_IN_ORDER: switch request while the stream's MAC flit waits");
    send_to(4);
    fill_to(EPOCH_MIN);
    send_mac();
    request_switch(8'h10);
    send_mac();
    second = last_flit_cycle;
    wait_cycles(300);
    fill_to(EPOCH_MIN);
    send_mac();
    settle();
    if (mac_out_last[4] <= second)
      fail("KEYSW_IN_ORDER: stream 4's MAC flit left before the next ingress MAC flit, so nothing collided");
    if (switch_out_last[4] <= mac_out_last[4])
      fail("KEYSW_IN_ORDER: stream 4's key-switch flit left ahead of its MAC flit");
    if (crossbar.streams[4].switch_expected)
      fail("KEYSW_IN_ORDER: stream 4's switch not taken");
  endtask

  // BANK_SLOT_ROTATES and LOAD_AFTER_TAGS: stream 5's first epoch after its
  // switch (number 0) closes with another switch, the next epoch (number 0
  // again) starts 7 cycles later, and a load into the set just retired
  // follows at once
  task automatic case_bank_entry(output longint retired);
    key_t next_key = random_key();

    phase("BANK_SLOT_ROTATES and LOAD_AFTER_TAGS: stream 5 switches at the close of its epoch 0");
    if (crossbar.streams[5].next_count != 0)
      abort("stream 5 has closed epochs before the bank-entry case");
    stage_key(next_key);
    send_to(5);
    fork
      fill_to(EPOCH_MIN);
      request_switch(8'h20);
    join
    send_mac();
    retired = last_flit_cycle;

    // The model learns the new pending key once the switch has been seen
    fork
      begin
        key_write(KEY_LOAD, 32'h5);
        load_cycle = core_cycle;
      end
      begin
        send_to(5, 4);
        fill_to(EPOCH_MIN);
        send_mac();
      end
    join
    wait_switched(8'h20);
    crossbar.streams[5].pending_key   = next_key;
    crossbar.streams[5].pending_valid = 0;
    settle();
    expect_tags(5, 2, 0, "BANK_SLOT_ROTATES");
  endtask

  // DEFER_CLOSE, decided differently in the engine: the third MAC flit in a
  // row finds both tag pairs taken and closes stream 4 without a MAC flit.
  // Stream 4's next MAC flit must be poisoned.
  task automatic case_lost_close();
    int tags [5];
    int lost [5];

    phase("DEFER_CLOSE: MAC flit with both tag pairs taken");
    for (int s = 0; s < 5; s++) begin
      tags[s] = crossbar.streams[s].tags;
      lost[s] = crossbar.streams[s].lost_tags;
      send_to(s);
    end
    fill_to(EPOCH_MIN);
    send_mac();
    send_mac();
    send_mac();
    wait_cycles(300);
    send_to(4);
    fill_to(EPOCH_MIN);
    send_mac();
    settle();
    for (int s = 0; s < 4; s++) begin
      expect_tags(s, tags[s] + 1, lost[s], "DEFER_CLOSE");
      expect_closed(s, 1, 1, 0, "DEFER_CLOSE");
    end
    expect_tags(4, tags[4] + 1, lost[4] + 1, "DEFER_CLOSE, stream without a free pair");
    expect_closed(4, 1, 1, 1, "DEFER_CLOSE, stream's next MAC flit");
  endtask

  // STREAM_TAG_LIMIT: the crossbar takes stream 1's data flits but never lets
  // the output queue empty, so no MAC flit leaves over four closes. The
  // receiver model fails a data flit that carries the epoch number and key
  // set of an epoch whose MAC flit is still to come.
  task automatic case_stream_tag_limit();
    phase("STREAM_TAG_LIMIT: one stream's MAC flits held back over four closes");
    send_to(1, EPOCH_MIN);
    send_mac();
    ready_mode          = READY_DATA;
    close_order_unknown = 1;
    for (int n = 0; n < 4; n++) begin
      send_to(1, EPOCH_MIN);
      send_mac();
    end
    send_to(1, 8);
    ready_mode = READY_HIGH;
    fill_to(EPOCH_MIN);
    send_mac();
    settle();
  endtask

  // FORWARD_AT_CLOSE: stream 2 opens after streams 0 and 1 in a failing ingress
  // epoch, and an empty epoch closes it at a growing gap, so that the failure
  // meets the close in every cycle around it
  task automatic case_forward_at_close();
    int poisoned = crossbar.streams[2].poisoned_tags;
    int rounds = 0;

    phase("FORWARD_AT_CLOSE: failed check in the cycles around a close");
    for (int gap = FORWARD_FIRST; gap <= FORWARD_LAST; gap++) begin
      send_to(0);
      send_to(1);
      send_to(2);
      fill_to(EPOCH_MIN);
      send_mac(TAMPER_MAC_VALUE);
      send_mac(TAMPER_NONE, gap);
      rounds++;
    end
    settle();
    if (crossbar.streams[2].poisoned_tags != poisoned + rounds)
      fail($sformatf("FORWARD_AT_CLOSE: %0d of %0d MAC flits of stream 2 poisoned",
                     crossbar.streams[2].poisoned_tags - poisoned, rounds));
  endtask

  // LOAD_AFTER_TAGS and PARITY_BY_SEQUENCE: the ingress key switches right
  // after a MAC flit of an even count, the next epoch starts 7 cycles later,
  // and a load into the set just retired follows at once
  task automatic case_ingress_switch(output longint retired);
    key_t next_key = random_key();

    phase("LOAD_AFTER_TAGS and PARITY_BY_SEQUENCE: ingress switch right behind a MAC flit");
    stage_key(next_key);
    if (ingress.count[0])
      send_epoch(EPOCH_MIN);
    send_epoch(EPOCH_MIN);
    send_switch(1);
    retired = last_flit_cycle;
    fork
      issue_load(1, 0, next_key);
      send_epoch(EPOCH_MIN);
    join
  endtask

  task automatic test_protocol();
    longint retired;

    plan_routes(6);
    write_routes();
    traffic_tags.push_back(4'd0);
    traffic_tags.push_back(4'd1);
    bring_up(8'h3F);

    // Pending keys load under the poison cases
    fork
      begin
        load_key(1, 0, random_key());
        wait_keys_loaded(1, 8'h00);
        for (int s = 2; s < 6; s++) begin
          load_key(0, s, random_key());
          wait_keys_loaded(0, 8'(1 << s));
        end
      end
      begin
        case_bypass();
        case_exact_poison();
        case_tag_at_close();
      end
    join
    wait_drained();
    close_epochs();
    check_counters("after the poison cases");

    case_oldest_first();
    close_epochs();
    case_switch_order();
    close_epochs();
    check_counters("after the switch cases");

    // The load into stream 5's retired set waits under the lost close
    case_bank_entry(retired);
    fork
      wait_load_guarded(0, 5, retired);
      begin
        case_lost_close();
        close_epochs();
      end
    join
    check_counters("after the close cases");

    case_ingress_switch(retired);
    fork
      wait_load_guarded(1, 0, retired);
      case_forward_at_close();
    join
    close_epochs();
    check_counters("after the ingress switch");
    check_key_status("after the ingress switch");

    // Last, because a reused epoch number leaves the receiver model unsure
    case_stream_tag_limit();
    close_epochs();
    check_counters("end of protocol");
  endtask

  // ==========================================================================
  // Run 12: tag pairs and closes
  // ==========================================================================

  // Two streams whose last epochs the previous MAC flit closed get new
  // flits right before the next MAC flit, and the last flit, 7 cycles ahead
  // of the MAC flit, is the first and only one of its stream's epoch. The
  // close then meets that header on its way into the AAD sum when the
  // stream's row comes by late, so the last flit is moved over every cycle
  // of the nine-cycle ring. One ingress epoch in five fails, and its egress
  // tags must be the inverse of the right ones.
  task automatic case_first_header_queued();
    int     last  = $urandom_range(0, 7);
    int     other = (last + $urandom_range(1, 7)) % 8;
    int     phases [$];
    int     fill;
    int     others;
    longint lag;

    phase("AAD of egress epochs closed right behind their first flits");
    for (int n = 0; n < 9; n++)
      phases.push_back(n);
    phases.shuffle();

    foreach (phases[round]) begin
      others = $urandom_range(1, 3);
      fill   = EPOCH_MIN - others - 1 + $urandom_range(0, 2);
      for (int n = 0; n < fill; n++)
        send_data(TAG_IDLE, TAMPER_NONE, 0, $urandom_range(7, 9));
      for (int n = 0; n < others; n++)
        send_data(4'(other), TAMPER_NONE, 0, $urandom_range(7, 9));
      lag = (phases[round] - (last_flit_cycle + 7)) % 9;
      send_data(4'(last), TAMPER_NONE, 0, 7 + int'(lag < 0 ? lag + 9 : lag));
      send_mac($urandom_range(0, 4) == 0 ? TAMPER_MAC_VALUE : TAMPER_NONE);
    end
    settle();
  endtask

  int macs_at_release;

  // An ingress epoch whose MAC flit closes the epochs of two streams. Their
  // flits sit in mid-epoch, away from the MAC flit, and a hold of flit_out
  // that starts with them can first wait for MAC flits still to come.
  task automatic send_pair_epoch(input int first, input int second, input bit hold, input int release_offset = 0,
                                 input bit give_back = 0, input int macs_awaited = 0, input longint wait_until = 0);
    int     total    = EPOCH_MIN + $urandom_range(0, 2);
    int     position = $urandom_range(28, 40);
    int     gap      = $urandom_range(7, 9);
    longint release_cycle;

    while (ingress.open_flits() < position ||
           ingress.open_flits() < total - 6 && mac_out_cycles.size() < macs_awaited && core_cycle < wait_until)
      send_data(TAG_IDLE, TAMPER_NONE, 0, $urandom_range(7, 9));
    if (hold)
      ready_mode = READY_HOLD;
    send_data(4'(first), TAMPER_NONE, 0, $urandom_range(7, 9));
    send_data(4'(second), TAMPER_NONE, 0, $urandom_range(7, 9));
    while (ingress.open_flits() < total - 4)
      send_data(TAG_IDLE, TAMPER_NONE, 0, $urandom_range(7, 9));

    // The last flits keep a gap of 7, so the cycle of the MAC flit is known
    if (give_back) begin
      release_cycle = last_flit_cycle + 4 * 7 + gap + release_offset;
      fork
        begin
          while (core_cycle < release_cycle)
            @(negedge core_clk);
          ready_mode      = READY_HIGH;
          macs_at_release = mac_out_cycles.size();
          if (trace)
            $display("TRACE cycle %0d flit_out_ready given back %0d cycles from the MAC flit", core_cycle,
                     release_offset);
        end
      join_none
    end
    while (ingress.open_flits() < total)
      send_data(TAG_IDLE);
    send_mac(TAMPER_NONE, gap);
  endtask

  // The crossbar holds MAC flits back over two MAC flits, so that both tag
  // pairs are taken, and gives flit_out_ready back in the cycles around the
  // close of the third. Each MAC flit closes two streams that no waiting MAC
  // flit belongs to, so the closes are those of the two oldest epochs whether
  // or not a pair is free, and only the MAC flits of the third MAC flit's
  // closes may be missing. The next hold waits for those MAC flits, so that
  // every round starts with both pairs free.
  task automatic case_pair_freed_at_close();
    int     order  [$];
    int     offset [$];
    int     macs_awaited = 0;
    longint wait_until   = 0;

    phase("tag pair freed in the cycles around a close");
    for (int s = 0; s < 8; s++)
      order.push_back(s);
    order.shuffle();
    for (int n = PAIR_OFFSET_FIRST; n <= PAIR_OFFSET_LAST; n++)
      offset.push_back(n);
    offset.shuffle();

    crossbar.pairs_may_fill = 1;
    foreach (offset[round]) begin
      for (int step = 0; step < 3; step++) begin
        send_pair_epoch(order[0], order[1], step == 0, offset[round], step == 2, macs_awaited, wait_until);
        order.push_back(order.pop_front());
        order.push_back(order.pop_front());
        macs_awaited = 0;
      end
      wait (ready_mode == READY_HIGH);
      macs_awaited = macs_at_release + 6;
      wait_until   = last_flit_cycle + 450;
    end
    ready_mode = READY_HIGH;
    settle();
    close_epochs();
    crossbar.pairs_may_fill = 0;
  endtask

  // A stream's switch is taken at a close that finds both tag pairs taken,
  // either held back by the crossbar or after two empty ingress epochs. The
  // close has no MAC flit, and the key-switch flit must still come.
  task automatic case_switch_without_pair(input bit held);
    int     order [$];
    int     stream;
    longint start;

    for (int s = 0; s < 8; s++)
      order.push_back(s);
    order.shuffle();
    stream = order[4];
    load_key(0, stream, random_key());
    wait_keys_loaded(0, 8'(1 << stream));

    if (held) begin
      phase($sformatf("switch of stream %0d at a close with MAC flits held back", stream));
      crossbar.pairs_may_fill = 1;
      send_pair_epoch(order[0], order[1], 1);
      send_pair_epoch(order[2], order[3], 1);
      fork
        send_pair_epoch(stream, order[5], 1);
        begin
          while (ingress.open_flits() < EPOCH_MIN - 12)
            @(negedge core_clk);
          request_switch(8'(1 << stream));
        end
      join
      wait_cycles($urandom_range(20, 40));
      ready_mode = READY_HIGH;
      send_pair_epoch(stream, order[5], 0);
    end else begin
      phase($sformatf("switch of stream %0d at a close after two empty ingress epochs", stream));
      for (int n = 0; n < 4; n++)
        send_to(order[n]);
      send_to(stream);
      fork
        fill_to(EPOCH_MIN);
        begin
          while (ingress.open_flits() < EPOCH_MIN - 12)
            @(negedge core_clk);
          request_switch(8'(1 << stream));
        end
      join
      send_mac();
      send_mac();
      send_mac();
      wait_cycles(300);
      send_to(stream);
      fill_to(EPOCH_MIN);
      send_mac();
    end
    settle();

    // Without its key-switch flit the model cannot follow the stream, so it
    // is told of the switch after the failure
    start = core_cycle;
    while (crossbar.streams[stream].switch_expected && core_cycle - start < 2000)
      @(negedge core_clk);
    if (crossbar.streams[stream].switch_expected) begin
      fail($sformatf("stream %0d switched at a close without a tag pair, and no key-switch flit followed", stream));
      crossbar.streams[stream].switch_expected  = 0;
      crossbar.streams[stream].switched_by_data = 0;
      crossbar.streams[stream].pending_valid    = 0;
      crossbar.streams[stream].receiver_set     = crossbar.streams[stream].set;
    end
    close_epochs();
    crossbar.pairs_may_fill = 0;
  endtask

  // KEYSW_BEFORE_NEXT_MAC: both tag pairs are held by MAC flits behind
  // flit_out_ready, and the data flits of streams 3 and 4 fill the output
  // queue, so those of streams 2, 0, 6 and 7 are dropped. Stream 6 switches
  // at a close without a pair, and stream 1, with no open epoch, at the MAC
  // flit before it. Three transfers then free pair 0 while both key-switch
  // flits wait, and the next epochs of streams 6 and 1 close into it. The
  // receiver model fails a MAC flit under a set that no key-switch flit has
  // made current.
  task automatic case_keysw_before_next_mac();
    phase("KEYSW_BEFORE_NEXT_MAC: key-switch flits waiting while the streams' next epochs close");
    crossbar.pairs_may_fill = 1;

    // Pair 0
    fill_to(EPOCH_MIN - 2);
    send_to(3);
    send_to(4);
    send_mac();
    ready_transfers = 0;
    ready_mode      = READY_COUNT;

    // Pair 1, with the direct switch of stream 1
    output_drops_allowed = 1;
    send_to(2);
    send_to(0);
    fork
      fill_to(EPOCH_MIN);
      begin
        while (ingress.open_flits() < EPOCH_MIN - 12)
          @(negedge core_clk);
        request_switch(8'h02);
      end
    join
    send_mac();

    // Both pairs taken, so streams 6 and 7 close without a MAC flit
    send_to(6);
    send_to(7);
    fork
      fill_to(EPOCH_MIN);
      begin
        while (ingress.open_flits() < EPOCH_MIN - 12)
          @(negedge core_clk);
        request_switch(8'h40);
      end
    join
    send_mac();

    // Stream 4's MAC flit stays in the queue after the three transfers, so
    // stream 1's flit is queued behind it
    send_to(6);
    output_drops_allowed = 0;
    fork
      fill_to(EPOCH_MIN - 1);
      begin
        while (ingress.open_flits() < 36)
          @(negedge core_clk);
        ready_transfers = 3;
      end
    join
    send_to(1);
    send_mac();

    // flit_out_ready returns once both MAC flits can be ready, because the
    // key-switch flits would otherwise take the gap ahead of them
    wait_cycles(TAG_BOUND);
    ready_mode = READY_HIGH;
    settle();
    if ((crossbar.switches_pending() & 8'h42) != 0)
      fail($sformatf("KEYSW_BEFORE_NEXT_MAC: switches of streams %b not seen", crossbar.switches_pending() & 8'h42));
    close_epochs();
    crossbar.pairs_may_fill = 0;
  endtask

  // SECOND_SWITCH: flit_out_ready holds the output queue full, so both tag
  // pairs stay taken, and stream 2 switches at a close without a pair. More
  // than 2,048 cycles later its retired set takes a new key, and a second
  // request and a second close without a pair come while the first
  // key-switch flit still waits. Stream 2 must send both key-switch flits in
  // order, each ahead of every MAC flit under its set, and its later epochs
  // must check under the second key.
  task automatic case_second_switch();
    egress_stream state = crossbar.streams[2];
    bit           first_set;
    bit           second_set;
    int           switches = 0;
    int           checked  = 0;

    phase("SECOND_SWITCH: second switch of stream 2 while its first key-switch flit waits");
    load_key(0, 2, random_key());
    wait_keys_loaded(0, 8'h04);
    first_set      = !state.set;
    second_set     = state.set;
    watched_stream = 2;
    watched_headers.delete();
    crossbar.pairs_may_fill = 1;

    // Pair 0, whose data flits stay in the output queue
    fill_to(EPOCH_MIN - 2);
    send_to(7);
    send_to(4);
    send_mac();
    ready_transfers = 0;
    ready_mode      = READY_COUNT;
    output_full     = 1;

    // Pair 1
    send_to(5);
    send_to(6);
    fill_to(EPOCH_MIN);
    send_mac();

    // Streams 2 and 3 close without a MAC flit, and stream 2 switches
    send_to(2);
    send_to(3);
    fork
      fill_to(EPOCH_MIN);
      begin
        while (ingress.open_flits() < EPOCH_MIN - 12)
          @(negedge core_clk);
        request_switch(8'h04);
      end
    join
    send_mac();

    // Load into the retired set after the guard time, and the second request
    wait_cycles(2100);
    load_key(0, 2, random_key());
    wait_keys_loaded(0, 8'h04);
    request_switch(8'h04);

    // Streams 2 and 3 close again without a MAC flit
    send_to(2);
    send_to(3);
    fill_to(EPOCH_MIN);
    send_mac();
    wait_cycles($urandom_range(100, 200));
    output_full = 0;
    ready_mode  = READY_HIGH;
    settle();

    // Stream 2's next close takes the second switch, and two epochs follow under its key
    send_to(2);
    send_to(3);
    fill_to(EPOCH_MIN);
    send_mac();
    for (int n = 0; n < 2; n++) begin
      send_to(2, 3);
      fill_to(EPOCH_MIN);
      send_mac();
    end
    wait_cycles(TAG_BOUND);
    settle();

    // Stream 2 has no MAC flit under its old set in this case, so every MAC
    // flit under the second set must follow the second key-switch flit
    foreach (watched_headers[i]) begin
      logic [15:0] header = watched_headers[i];

      if (header[1:0] == FLIT_SWITCH) begin
        if (switches < 2 && header[9] != (switches == 0 ? first_set : second_set))
          fail($sformatf("SECOND_SWITCH: stream 2 key-switch flit %0d names set %0d, expected %0d", switches + 1,
                         header[9], switches == 0 ? first_set : second_set));
        switches++;
      end else if (header[9] == first_set ? switches < 1 : switches < 2) begin
        fail($sformatf("SECOND_SWITCH: stream 2 MAC flit under set %0d left ahead of the key-switch flit to that set",
                       header[9]));
      end else if (header[9] == second_set && !header[8]) begin
        checked++;
      end
    end
    if (switches != 2)
      fail($sformatf("SECOND_SWITCH: stream 2 sent %0d key-switch flits, expected one to set %0d and then one to set %0d",
                     switches, first_set, second_set));
    if (checked != 2)
      fail($sformatf("SECOND_SWITCH: stream 2 sent %0d good MAC flits under the second key, expected 2", checked));
    if (state.switch_expected || state.set != second_set || state.receiver_set != second_set)
      fail($sformatf("SECOND_SWITCH: stream 2 left in set %0d, receiver in set %0d, switch still expected %0d",
                     state.set, state.receiver_set, state.switch_expected));

    watched_stream = -1;
    close_epochs();
    crossbar.pairs_may_fill = 0;
  endtask

  task automatic test_tag_pairs();
    plan_routes(8);
    write_routes();
    bring_up(8'hFF);

    case_first_header_queued();
    close_epochs();
    check_counters("after the AAD case");

    case_switch_without_pair(1);
    case_switch_without_pair(0);
    check_counters("after the switch cases");

    // Pending keys of streams 1 and 6 load under the pair case
    fork
      begin
        load_key(0, 1, random_key());
        wait_keys_loaded(0, 8'h02);
        load_key(0, 6, random_key());
        wait_keys_loaded(0, 8'h40);
      end
      case_pair_freed_at_close();
    join
    check_counters("after the pair case");

    case_keysw_before_next_mac();
    check_counters("after KEYSW_BEFORE_NEXT_MAC");

    case_second_switch();
    check_counters("end of tag pairs");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit bench_started;

  initial begin
    core_rst_n     = 0;
    mgmt_rst_n     = 0;
    flit_in_valid  = 0;
    flit_in_data   = '0;
    flit_out_ready = 1;
    reg_req        = 0;
    reg_write      = 0;
    reg_addr       = '0;
    reg_wdata      = '0;
    key_req        = 0;
    key_addr       = '0;
    key_wdata      = '0;
    scan_en        = 0;
    scan_in        = '0;
    test_mode      = 0;
    mbist_en       = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    if (self_test() != 0) begin
      $display("MISMATCH AES-256 or GCM reference fails its published vectors");
      $display("BENCH FAIL reference");
      $finish;
    end

    ingress        = new();
    crossbar       = new(ingress);
    board          = new(crossbar);
    ready_mode     = READY_HIGH;
    monitor_on     = 1;
    for (int t = 0; t < 16; t++) begin
      route_table[t]       = '0;
      route_write_start[t] = -1;
      route_write_end[t]   = -1;
    end

    power_on_reset();
    ack_monitor_on = 1;
    bench_started  = 1;
    if (!(test_name inside {"workload", "single_stream", "keys", "skid", "backpressure",
                            "spacing", "regs", "resets", "testmode", "mbist", "protocol", "tag_pairs"}))
      abort($sformatf("unknown test %s", test_name));
  end

  // One process per run keeps each one small for the C++ compiler

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "single_stream") begin
      test_single_stream();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "keys") begin
      test_keys();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "skid") begin
      test_skid();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "spacing") begin
      test_spacing();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "testmode") begin
      test_testmode();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tag_pairs") begin
      test_tag_pairs();
      finish_run();
    end
  end

  // Watchdog, four times the longest run
  initial begin
    wait (bench_started);
    #(100_000.0 * period_ns);
    abort($sformatf("watchdog expired in test %s", test_name));
  end

endmodule
