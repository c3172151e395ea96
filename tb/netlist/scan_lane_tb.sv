// ============================================================================
// scan_lane_tb.sv  shift through every scan chain of the lane netlist
// ============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  localparam int  CHAINS      = 16;
  localparam int  COMPARED    = 64;
  localparam int  SHIFTS_MAX  = 512;
  localparam real TEST_PERIOD = 5.0;
  localparam real QUARTER     = TEST_PERIOD / 4.0;

  // Samples are taken this far either side of a group's rising edge, so a
  // chain end on the wrong stagger group shows as an early or late change.
  localparam real AROUND = 0.1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic [3:0]  test_clk = '0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  ide_lane dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .slot_in_valid      (1'b0),
    .slot_in_text       (128'd0),
    .slot_in_ctr_in     (96'd0),
    .slot_in_ctr_out    (96'd0),
    .slot_in_use_in     (1'b0),
    .slot_in_use_out    (1'b0),
    .slot_in_sched_in   (1'b0),
    .slot_in_sched_out  (4'd0),
    .slot_in_hash       (1'b0),
    .slot_in_hash_first (1'b0),
    .slot_in_hash_epoch (1'b0),
    .slot_out_valid     (),
    .slot_out_text      (),
    .step_valid         (1'b0),
    .step_stream        (3'd0),
    .step_epoch         (2'd0),
    .step_sched         (4'd0),
    .step_own           (1'b0),
    .step_first         (1'b0),
    .step_poison        (1'b0),
    .bank_write         (1'b0),
    .bank_select        (2'd0),
    .bank_addr          (7'd0),
    .bank_data          (128'd0),
    .bank_ready         (),
    .hash_req           (1'b0),
    .hash_kind          (1'b0),
    .hash_addr          (5'd0),
    .hash_valid         (),
    .hash_data          (),
    .hash_count         (),
    .hash_poison        (),
    .test_mode          (1'b1),
    .test_clk_0         (test_clk[0]),
    .test_clk_1         (test_clk[1]),
    .test_clk_2         (test_clk[2]),
    .test_clk_3         (test_clk[3]),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (1'b0),
    .mbist_start        (1'b0),
    .mbist_done         (),
    .mbist_fail         ()
  );

  always #0.5 core_clk = ~core_clk;

  // ==========================================================================
  // Chain table and pattern
  // ==========================================================================

  logic [19:0] chain_table [CHAINS];
  int          length      [CHAINS];
  int          group_of    [CHAINS];
  int          compared    [CHAINS];
  logic        driven      [CHAINS][SHIFTS_MAX];
  int          shifts;
  int          errors;
  int          groups_done;
  bit          shifting;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  // scan_out after edge k of the chain's group carries the bit driven for
  // edge k - length + 1, inverted once per flop
  task automatic check_chain(input int chain, input int edge_index, input bit after);
    int    source;
    logic  expected;
    string side;

    if (length[chain] == 0) begin
      source   = edge_index;
      expected = driven[chain][source];
    end else begin
      source   = after ? edge_index - length[chain] + 1 : edge_index - length[chain];
      expected = driven[chain][source < 0 ? 0 : source] ^ length[chain][0];
    end
    if (source < 0)
      return;
    compared[chain]++;
    if (after)
      side = "after";
    else
      side = "before";
    if (scan_out[chain] !== expected)
      error($sformatf("chain %0d %s edge %0d: scan_out %b, expected %b", chain, side, edge_index,
                      scan_out[chain], expected));
  endtask

  task automatic check_flop(input int chain, input int position, input logic value);
    logic expected;

    expected = driven[chain][shifts - 1 - position] ^ !position[0];
    if (value !== expected)
      error($sformatf("chain %0d position %0d holds %b, expected %b", chain, position, value, expected));
  endtask

  `include "positions.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  for (genvar group = 0; group < 4; group++) begin : g_group
    initial begin
      wait (shifting);
      #(1.0 + QUARTER * group - AROUND);
      for (int edge_index = 0; edge_index < shifts; edge_index++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          if (group_of[chain] == group)
            check_chain(chain, edge_index, 0);
        #(AROUND);
        test_clk[group] = 1'b1;
        #(AROUND);
        for (int chain = 0; chain < CHAINS; chain++)
          if (group_of[chain] == group) begin
            check_chain(chain, edge_index, 1);
            driven[chain][edge_index + 1] = 1'($urandom);
            scan_in[chain]                = driven[chain][edge_index + 1];
          end
        #(TEST_PERIOD / 2.0 - 2.0 * AROUND);
        test_clk[group] = 1'b0;
        #(TEST_PERIOD / 2.0);
      end
      groups_done++;
    end
  end

  initial begin
    string table_file;
    int    longest;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^chain_table[chain] === 1'bx) begin
        $display("ERROR chain table %s has no entry for chain %0d", table_file, chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain]   = int'(chain_table[chain][15:0]);
      group_of[chain] = int'(chain_table[chain][19:16]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + COMPARED;
    if (shifts >= SHIFTS_MAX) begin
      $display("ERROR longest chain %0d exceeds the bench's %0d shifts", longest, SHIFTS_MAX - COMPARED);
      $display("SCAN FAIL");
      $finish;
    end
    $display("shifting %0d times, longest chain %0d", shifts, longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain][0] = 1'($urandom);
      scan_in[chain]   = driven[chain][0];
    end

    #20.0;
    shifting = 1;
    wait (groups_done == 4);
    check_positions();

    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] < 2 * COMPARED)
        error($sformatf("chain %0d compared only %0d times", chain, compared[chain]));

    $display("SCAN %s: %0d chains, %0d shifts, %0d errors", errors == 0 ? "PASS" : "FAIL", CHAINS, shifts, errors);
    $finish;
  end

endmodule
