// ============================================================================
// scan_top_tb.sv  test-mode entry in traffic, output hold and chain shift
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam int          CHAINS            = 160;
  localparam int          RESET_CORE_CYCLES = 160;
  localparam int          RESET_MGMT_CYCLES = 8;
  localparam int          FLUSH_SHIFTS      = 400;
  localparam int          COMPARED          = 64;
  localparam int          CYCLES_MAX        = 1024;
  localparam int          FLITS_BEFORE_TEST = 4;
  localparam real         TEST_PERIOD       = 5.0;
  localparam real         QUARTER           = TEST_PERIOD / 4.0;
  localparam real         AROUND            = 0.1;
  localparam real         STROBE_LEAD       = 2.5;
  localparam longint      TEST_PERIOD_PS    = 5000;
  localparam longint      STROBE_LEAD_PS    = 2500;
  localparam logic [7:0]  REG_CONTROL       = 8'h01;
  localparam logic [7:0]  REG_STATUS        = 8'h02;
  localparam logic [7:0]  REG_ROUTE         = 8'h10;
  localparam logic [7:0]  CNT_FLITS_IN      = 8'h20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          core_clk       = 1'b0;
  logic          mgmt_clk       = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          mgmt_rst_n     = 1'b0;
  logic          flit_in_valid  = 1'b0;
  logic [543:0]  flit_in_data   = '0;
  logic          flit_out_valid;
  logic [543:0]  flit_out_data;
  logic [2:0]    flit_out_stream;
  logic          reg_req        = 1'b0;
  logic          reg_write      = 1'b0;
  logic [7:0]    reg_addr       = '0;
  logic [31:0]   reg_wdata      = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          key_req        = 1'b0;
  logic [3:0]    key_addr       = '0;
  logic [31:0]   key_wdata      = '0;
  logic          key_ack;
  logic          scan_en        = 1'b0;
  logic [159:0]  scan_in        = '0;
  logic [159:0]  scan_out;
  logic          test_mode      = 1'b0;
  logic [3:0]    test_clk       = '0;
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
    .flit_out_ready  (1'b1),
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
    .test_clk_0      (test_clk[0]),
    .test_clk_1      (test_clk[1]),
    .test_clk_2      (test_clk[2]),
    .test_clk_3      (test_clk[3]),
    .mbist_en        (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // mgmt_clk starts 0.37 ns late, so its edges never meet those of core_clk
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // ==========================================================================
  // Errors and the output hold
  // ==========================================================================

  int errors;
  bit hold_expected;
  int flits_out;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  always @(posedge core_clk)
    if (flit_out_valid === 1'b1)
      flits_out++;

  // every held output, whenever one of them changes
  always @(hold_expected or scan_out or flit_out_valid or flit_out_data or flit_out_stream or reg_ack
           or reg_rdata or key_ack)
    if (hold_expected && {scan_out, flit_out_valid, flit_out_data, flit_out_stream, reg_ack, reg_rdata,
                          key_ack} !== '0)
      error($sformatf("%t: held output not 0, scan_out %h, flit_out_valid %b, flit_out_data (OR) %b, flit_out_stream %b, reg_ack %b, reg_rdata %h, key_ack %b",
                      $time, scan_out, flit_out_valid, |flit_out_data, flit_out_stream, reg_ack, reg_rdata,
                      key_ack));

  // ==========================================================================
  // Register and key ports
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;

    @(negedge mgmt_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for address %h", address));
    value   = reg_rdata;
    reg_req = 1'b0;
    @(negedge mgmt_clk);
  endtask

  // ==========================================================================
  // Flit traffic
  // ==========================================================================

  // data flits every 7 cycles on tags 0 and 1, random payload
  bit traffic_on;

  initial begin
    int tag;

    tag = 0;
    forever begin
      @(negedge core_clk);
      if (traffic_on) begin
        flit_in_valid = 1'b1;
        for (int word = 0; word < 17; word++)
          flit_in_data[32 * word +: 32] = $urandom;
        flit_in_data[15:0]    = {10'd0, 4'(tag), 2'd0};
        flit_in_data[543:528] = '0;
        tag                   = 1 - tag;
        @(negedge core_clk);
        flit_in_valid = 1'b0;
        repeat (5) @(negedge core_clk);
      end
    end
  end

  // ==========================================================================
  // Release and the shift multicycle
  // ==========================================================================

  // A tester strobes each group's scan_out 2.5 ns ahead of the group's test
  // clock edges. The release register sits on group 3, and the shift
  // constraints give it two test periods to reach scan_out of groups 0 to 2.
  // These checks hold the bench to that premise at the ports. Every strobe
  // up to the release edge reads the hold, and no chain is compared before
  // the strobe that reads the bit shifted out at its group's first edge at
  // or after the release edge.

  logic [CHAINS-1:0] group_chains      [4];
  logic [CHAINS-1:0] scan_out_strobed  = '0;
  logic [CHAINS-1:0] first_value       [4];
  int                flush_shifts;
  int                flush_count;
  bit                release_seen;
  longint            release_edge;
  bit                first_seen        [4];
  longint            first_launch      [4];
  bit                second_seen       [4];
  bit                window_open       [4];
  bit                window_moved      [4];
  bit                window_checked    [4];
  int                reads             [CHAINS];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // chains 16*lane+4g to 16*lane+4g+3 and 128+8g to 135+8g shift on group g
  function automatic int port_group(input int chain);
    return chain < 128 ? (chain % 16) / 4 : (chain - 128) / 8;
  endfunction

  task automatic note_read(input int chain);
    int group;

    group = port_group(chain);
    if (!first_seen[group] || now_ps() < first_launch[group] + TEST_PERIOD_PS - STROBE_LEAD_PS)
      error($sformatf("%t: chain %0d of group %0d compared ahead of the strobe that reads its first bit after the release edge",
                      $realtime, chain, group));
    reads[chain]++;
  endtask

  initial
    for (int chain = 0; chain < CHAINS; chain++)
      for (int group = 0; group < 4; group++)
        group_chains[group][chain] = port_group(chain) == group;

  // The copy trails scan_out by the strobe lead, so at a test clock edge it
  // shows the value at that group's strobe, before any change made in the
  // strobe's own time step, as a tester would see it.
  always @(scan_out)
    scan_out_strobed <= #(STROBE_LEAD) scan_out;

  always @(scan_out)
    for (int group = 0; group < 3; group++)
      if (window_open[group] && (scan_out & group_chains[group]) !== first_value[group])
        window_moved[group] = 1;

  for (genvar group = 0; group < 4; group++) begin : g_strobe
    initial forever begin
      longint            edge_time;
      logic [CHAINS-1:0] strobed;

      @(posedge test_clk[group]);
      edge_time = now_ps();
      strobed   = scan_out_strobed & group_chains[group];
      if (test_mode !== 1'b1)
        continue;

      // flush count on group 3, restarted by a capture pulse on any clock
      if (scan_en !== 1'b1) begin
        flush_count = 0;
      end else if (group == 3 && !release_seen) begin
        flush_count++;
        if (flush_count == flush_shifts) begin
          release_seen = 1;
          release_edge = edge_time;
        end
      end

      // held at every strobe up to the release edge
      if ((!release_seen || edge_time - STROBE_LEAD_PS <= release_edge) && strobed !== '0)
        error($sformatf("%t: group %0d strobe ahead of the release edge reads scan_out %h, not the hold",
                        $realtime - STROBE_LEAD, group, strobed));

      // strobe of the first bit after the release edge, then the next edge
      if (release_seen && first_seen[group] && !second_seen[group]) begin
        second_seen[group] = 1;
        if (group < 3 && strobed !== first_value[group])
          error($sformatf("%t: group %0d multicycle strobe reads %h, settled value %h",
                          $realtime - STROBE_LEAD, group, strobed, first_value[group]));
        for (int chain = 0; chain < CHAINS; chain++)
          if (group_chains[group][chain] && reads[chain] == 0)
            error($sformatf("%t: chain %0d of group %0d skipped its first bit after the release edge",
                            $realtime, chain, group));
      end

      // The release may reach groups 0 to 2 at any time up to the
      // multicycle strobe, a period after their first edge past it. The bit
      // read there must stand settled up to the group's next edge, the
      // window that the output delays give the tester, so a release landing
      // later shows as a change inside it.
      if (release_seen && !first_seen[group]) begin
        first_seen[group]   = 1;
        first_launch[group] = edge_time;
        if (group < 3) begin
          #(TEST_PERIOD - STROBE_LEAD);
          first_value[group]  = scan_out & group_chains[group];
          window_moved[group] = 0;
          window_open[group]  = 1;
          #(STROBE_LEAD - AROUND);
          window_open[group]    = 0;
          window_checked[group] = 1;
          if (window_moved[group])
            error($sformatf("%t: group %0d first bit after the release edge moved after the multicycle strobe",
                            $realtime, group));
        end
      end
    end
  end

  // ==========================================================================
  // Shift schedule
  // ==========================================================================

  logic [19:0] chain_table [CHAINS];
  int          length      [CHAINS];
  int          group_of    [CHAINS];
  int          compared    [CHAINS];
  logic        driven      [CHAINS][CYCLES_MAX + 1];
  int          cycles_total;
  int          release_cycle;
  longint      release_scheduled;
  bit          single_cycle;
  int          capture_cycle;
  int          capture_group;
  int          groups_done;
  bit          shifting;

  // Edges are counted per group, so a capture pulse on one clock moves only
  // that group's count. Chains are compared once the hold has lifted, when
  // every chain has been shifted through completely since the last capture.
  task automatic check_chain(input int chain, input int edge_index, input bit after);
    int    source;
    logic  expected;
    string side;

    note_read(chain);
    if (length[chain] == 0) begin
      source   = edge_index;
      expected = driven[chain][source];
    end else begin
      source   = after ? edge_index - length[chain] + 1 : edge_index - length[chain];
      expected = driven[chain][source < 0 ? 0 : source] ^ length[chain][0];
    end
    compared[chain]++;
    if (after)
      side = "after";
    else
      side = "before";
    if (scan_out[chain] !== expected)
      error($sformatf("chain %0d %s edge %0d: scan_out %b, expected %b", chain, side, edge_index,
                      scan_out[chain], expected));
  endtask

  for (genvar group = 0; group < 4; group++) begin : g_group
    initial begin
      int edge_index;
      int first_cycle;

      wait (shifting);
      #(1.0 + QUARTER * group - AROUND);
      edge_index = 0;

      // Groups 0 to 2 are compared from the bit that they shift out at
      // their first edge past the release edge, because the shift
      // constraints give the release two test periods to reach them.
      // +single_cycle compares them from the release edge on, which the
      // release checks reject.
      first_cycle = release_cycle;
      if (group < 3 && !single_cycle)
        first_cycle = release_cycle + 1;

      for (int cycle = 0; cycle < cycles_total; cycle++) begin
        if (capture_cycle >= 0 && cycle == capture_cycle && group != capture_group) begin
          #(TEST_PERIOD);
          continue;
        end
        if (cycle > first_cycle)
          for (int chain = 0; chain < CHAINS; chain++)
            if (group_of[chain] == group)
              check_chain(chain, edge_index, 0);

        // the hold may lift at the edge that ends the flush, not before
        if (group == 3 && cycle == release_cycle)
          hold_expected = 0;
        #(AROUND);
        test_clk[group] = 1'b1;
        if (group == 3 && cycle == release_cycle)
          release_scheduled = now_ps();
        #(AROUND);

        if (cycle > first_cycle)
          for (int chain = 0; chain < CHAINS; chain++)
            if (group_of[chain] == group)
              check_chain(chain, edge_index, 1);
        for (int chain = 0; chain < CHAINS; chain++)
          if (group_of[chain] == group) begin
            driven[chain][edge_index + 1] = 1'($urandom);
            scan_in[chain]                = driven[chain][edge_index + 1];
          end
        edge_index++;
        #(TEST_PERIOD / 2.0 - 2.0 * AROUND);
        test_clk[group] = 1'b0;
        #(TEST_PERIOD / 2.0);
      end
      groups_done++;
    end
  end

  // scan_en falls around the capture pulse only
  initial begin
    wait (shifting);
    if (capture_cycle >= 0) begin
      #(1.0 + TEST_PERIOD * capture_cycle - 0.5);
      scan_en = 1'b0;
      #(TEST_PERIOD);
      scan_en = 1'b1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string       table_file;
    logic [31:0] value;
    int          waited;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^chain_table[chain] === 1'bx) begin
        $display("ERROR chain table %s has no entry for chain %0d", table_file, chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain]   = int'(chain_table[chain][15:0]);
      group_of[chain] = int'(chain_table[chain][19:16]);
    end

    // +capture=N pulses one test clock with scan_en low in shift cycle N,
    // which must restart the flush count
    capture_cycle = -1;
    capture_group = 1;
    if ($value$plusargs("capture=%d", capture_cycle))
      $display("NOTE capture on test_clk_%0d in shift cycle %0d", capture_group, capture_cycle);

    // +flush=N expects the release after N flush cycles, so N above the
    // block's count stands for a release edge that comes too early
    flush_shifts = FLUSH_SHIFTS;
    if ($value$plusargs("flush=%d", flush_shifts))
      $display("NOTE release expected after %0d flush cycles", flush_shifts);
    single_cycle = $test$plusargs("single_cycle");
    if (single_cycle)
      $display("NOTE groups 0 to 2 compared from the release edge on");
    release_cycle = capture_cycle + flush_shifts;
    cycles_total  = release_cycle + 1 + COMPARED;
    if (cycles_total > CYCLES_MAX) begin
      $display("ERROR %0d shift cycles exceed the bench's %0d", cycles_total, CYCLES_MAX);
      $display("SCAN FAIL");
      $finish;
    end

    // resets, then the bank clear
    fork
      begin
        repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    waited = 0;
    do begin
      reg_access(0, REG_STATUS, '0, value);
      waited++;
    end while (value[0] !== 1'b1 && waited < 40);
    if (value[0] !== 1'b1)
      error("STATUS.ready never rose");

    // two routes and the engine on
    reg_access(1, REG_ROUTE + 8'd0, 32'h8, value);
    reg_access(1, REG_ROUTE + 8'd1, 32'hD, value);
    reg_access(1, REG_CONTROL, 32'h1, value);

    // Test mode rises with flits in flight and a register read and a key
    // write taken by the core domain but not yet acknowledged.
    traffic_on = 1;
    waited     = 0;
    while (flits_out < FLITS_BEFORE_TEST && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (flits_out < FLITS_BEFORE_TEST)
      error($sformatf("only %0d flits left the block before test mode", flits_out));
    @(negedge mgmt_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = CNT_FLITS_IN;
    key_req   = 1'b1;
    key_addr  = 4'd3;
    key_wdata = 32'h5A5A_0F0F;
    repeat (3) @(negedge mgmt_clk);
    #0.3;
    $display("NOTE test mode at %t after %0d flits out", $time, flits_out);
    test_mode = 1'b1;
    #0.001;
    hold_expected = 1;

    // shift with all four clocks, the core clock running on
    repeat (20) @(posedge core_clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain][0] = 1'($urandom);
      scan_in[chain]   = driven[chain][0];
    end
    @(posedge core_clk);
    shifting = 1;
    wait (groups_done == 4);
    traffic_on = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] < COMPARED)
        error($sformatf("chain %0d compared only %0d times", chain, compared[chain]));

    // the release checks must have run on the scheduled release edge
    if (!release_seen)
      error("no release edge counted at the ports");
    else if (release_edge != release_scheduled)
      error($sformatf("release edge counted at %0d ps, scheduled at %0d ps", release_edge, release_scheduled));
    for (int group = 0; group < 4; group++)
      if (!second_seen[group])
        error($sformatf("group %0d never reached its second edge after the release edge", group));
    for (int group = 0; group < 3; group++)
      if (!window_checked[group])
        error($sformatf("group %0d release period never checked", group));

    $display("SCAN %s: %0d chains, %0d shift cycles, outputs held through cycle %0d, %0d errors",
             errors == 0 ? "PASS" : "FAIL", CHAINS, cycles_total, release_cycle + 1, errors);
    $finish;
  end

endmodule
