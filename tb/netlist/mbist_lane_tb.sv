// ============================================================================
// mbist_lane_tb.sv  memory BIST run on the lane netlist
// ============================================================================

`timescale 1ns/1ps

module mbist_lane_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 771;
  localparam int HOLD_CYCLES  = 16;

  // The clear pass restarts at most two cycles after the run input falls,
  // and bank_ready follows 129 cycles later.
  localparam int CLEAR_CYCLES = 131;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic core_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic mbist_en    = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic bank_ready;

  ide_lane dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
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
    .bank_ready         (bank_ready),
    .hash_req           (1'b0),
    .hash_kind          (1'b0),
    .hash_addr          (5'd0),
    .hash_valid         (),
    .hash_data          (),
    .hash_count         (),
    .hash_poison        (),
    .test_mode          (1'b0),
    .test_clk_0         (1'b0),
    .test_clk_1         (1'b0),
    .test_clk_2         (1'b0),
    .test_clk_3         (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (),
    .mbist_en           (mbist_en),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  always #0.5 core_clk = ~core_clk;

  // ==========================================================================
  // Run
  // ==========================================================================

  int errors;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  // inputs change at falling edges, outputs are read there too
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    int elapsed;

    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    cycles(8);

    // enable, then the run two cycles later as the top's synchroniser gives it
    mbist_en = 1'b1;
    cycles(2);
    mbist_start = 1'b1;

    elapsed = 0;
    while (mbist_done !== 1'b1 && elapsed <= RUN_CYCLES + 8) begin
      cycles(1);
      elapsed++;
      if (^{mbist_done, mbist_fail} === 1'bx)
        error($sformatf("cycle %0d of the run: mbist_done %b, mbist_fail %b", elapsed, mbist_done, mbist_fail));
    end
    if (mbist_done !== 1'b1)
      error($sformatf("no mbist_done within %0d cycles", elapsed));
    else if (elapsed != RUN_CYCLES)
      error($sformatf("mbist_done after %0d cycles, expected %0d", elapsed, RUN_CYCLES));
    else
      $display("mbist_done after %0d cycles, mbist_fail %b", elapsed, mbist_fail);
    if (mbist_fail !== 1'b0)
      error($sformatf("mbist_fail %b with mbist_done", mbist_fail));

    // result holds while the run input stays high
    repeat (HOLD_CYCLES) begin
      cycles(1);
      if (mbist_done !== 1'b1 || mbist_fail === 1'bx)
        error($sformatf("result not held: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end

    // exit, then the clear pass over every macro
    mbist_en = 1'b0;
    cycles(2);
    mbist_start = 1'b0;
    cycles(1);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      error($sformatf("after the exit: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));

    elapsed = 1;
    while (bank_ready !== 1'b1 && elapsed <= CLEAR_CYCLES + 8) begin
      cycles(1);
      elapsed++;
    end
    if (bank_ready !== 1'b1)
      error($sformatf("bank_ready still %b %0d cycles after the exit", bank_ready, elapsed));
    else if (elapsed > CLEAR_CYCLES)
      error($sformatf("bank_ready %0d cycles after the exit, expected at most %0d", elapsed, CLEAR_CYCLES));
    else
      $display("bank_ready %0d cycles after the exit", elapsed);

    $display("MBIST %s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
