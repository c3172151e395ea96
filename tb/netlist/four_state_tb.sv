// ============================================================================
// four_state_tb.sv  known control outputs after the shortest resets
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int          RESET_CORE_CYCLES = 160;
  localparam int          RESET_MGMT_CYCLES = 8;
  localparam int          WATCH_CYCLES      = 400;
  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_STATUS        = 8'h02;
  localparam logic [31:0] ID_VALUE          = 32'h1DE0_0100;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          core_clk   = 1'b0;
  logic          mgmt_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          mgmt_rst_n;
  logic          reg_req    = 1'b0;
  logic [7:0]    reg_addr   = '0;
  logic          flit_out_valid;
  logic [543:0]  flit_out_data;
  logic [2:0]    flit_out_stream;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          key_ack;
  logic [159:0]  scan_out;
  logic          mbist_done;
  logic          mbist_fail;

  surigao_ide dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .flit_in_valid   (1'b0),
    .flit_in_data    (544'd0),
    .flit_out_valid  (flit_out_valid),
    .flit_out_ready  (1'b1),
    .flit_out_data   (flit_out_data),
    .flit_out_stream (flit_out_stream),
    .reg_req         (reg_req),
    .reg_write       (1'b0),
    .reg_addr        (reg_addr),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .key_req         (1'b0),
    .key_addr        (4'd0),
    .key_wdata       (32'd0),
    .key_ack         (key_ack),
    .scan_en         (1'b0),
    .scan_in         (160'd0),
    .scan_out        (scan_out),
    .test_mode       (1'b0),
    .test_clk_0      (1'b0),
    .test_clk_1      (1'b0),
    .test_clk_2      (1'b0),
    .test_clk_3      (1'b0),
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
  // Checks
  // ==========================================================================

  int errors;
  bit watching;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  // every control output, at every falling edge of either clock, and
  // scan_out at 0 while test_mode is low
  task automatic check_controls(input string clock);
    if (^{flit_out_valid, reg_ack, key_ack, mbist_done, mbist_fail} === 1'bx)
      error($sformatf("%t (%s): flit_out_valid %b, reg_ack %b, key_ack %b, mbist_done %b, mbist_fail %b",
                      $time, clock, flit_out_valid, reg_ack, key_ack, mbist_done, mbist_fail));
    if (scan_out !== '0)
      error($sformatf("%t (%s): scan_out %h with test_mode low", $time, clock, scan_out));
  endtask

  always @(negedge core_clk)
    if (watching)
      check_controls("core_clk");

  always @(negedge mgmt_clk)
    if (watching)
      check_controls("mgmt_clk");

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int waited;

    @(negedge mgmt_clk);
    reg_req  = 1'b1;
    reg_addr = address;
    waited   = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for a read of %h", address));
    value   = reg_rdata;
    reg_req = 1'b0;
    @(negedge mgmt_clk);
    if (reg_ack !== 1'b0)
      error($sformatf("reg_ack %b after the read of %h", reg_ack, address));
  endtask

  // ==========================================================================
  // Resets, watch and reads
  // ==========================================================================

  // +skip_mgmt_reset leaves mgmt_rst_n high throughout, and the run must
  // then fail.
  initial begin
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 0);
    mgmt_rst_n = 1'b0;
    if ($test$plusargs("skip_mgmt_reset")) begin
      $display("NOTE mgmt_rst_n never asserted");
      mgmt_rst_n = 1'b1;
    end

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

    watching = 1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      error($sformatf("STATUS reads %h, ready expected", value));

    $display("FOUR-STATE %s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
