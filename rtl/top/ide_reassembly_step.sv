// ============================================================================
// ide_reassembly_step.sv  egress step broadcast, seven cycles apart
// ============================================================================

module ide_reassembly_step (
  input  logic       group_clk,
  input  logic       core_rst_n,
  input  logic       check_rst_n,
  input  logic       test_mode,

  // step request at the return of the flit's slots
  input  logic       request_valid,
  input  logic [2:0] request_stream,
  input  logic [1:0] request_epoch,
  input  logic       request_set,
  input  logic       request_first,
  input  logic       request_poison,
  input  logic       request_row,

  // to the column registers, which register the issue as step_valid;
  // rows as {south, north}
  output logic       step_issue,
  output logic [2:0] step_stream,
  output logic [1:0] step_epoch,
  output logic [3:0] step_sched,
  output logic       step_first,
  output logic       step_poison,
  output logic [1:0] step_row
);

  logic       waiting;
  logic [2:0] gap;

  // A request may wait a cycle, because returns come six cycles apart after
  // a round-unit phase wait. The fields hold until the next request, at
  // least six cycles later.
  assign step_issue = waiting & (gap == 3'd7);

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      waiting       <= 1'b0;
      gap           <= 3'd7;
      step_stream   <= 3'd0;
      step_epoch    <= 2'd0;
      step_sched    <= 4'd0;
      step_first    <= 1'b0;
      step_poison   <= 1'b0;
      step_row      <= 2'b00;
    end else begin
      if (step_issue) begin
        gap <= 3'd1;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end

      if (request_valid) begin
        waiting       <= 1'b1;
        step_stream   <= request_stream;
        step_epoch    <= request_epoch;
        step_sched    <= {request_stream, request_set};
        step_first    <= request_first;
        step_poison   <= request_poison;
        step_row      <= {request_row, ~request_row};
      end else if (step_issue) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && check_rst_n && !test_mode) begin
      assert (!ide_check_pkg::reset_seen || !(request_valid && waiting));
    end
  end

endmodule
