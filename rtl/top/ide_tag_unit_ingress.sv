// ============================================================================
// ide_tag_unit_ingress.sv  ingress tag compare and in-order checks
// ============================================================================

// Every ingress close joins the check queue, and checks complete in close
// order. A bad close completes when it reaches the head, and a good one when
// its tag job has been compared. Good closes are at least 343 cycles apart,
// so one job at a time is enough, and a good close that still finds it busy
// fails. Bad closes ahead of a good one retire one per cycle, and closes are
// at least 7 cycles apart, so an accepted close is always at the head. The
// queue is therefore kept as a count and a flag for a good close at its head.

module ide_tag_unit_ingress (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         check_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // epoch events
  input  logic         aad_in_valid,
  input  logic [2:0]   aad_in_id,
  input  logic         in_close_valid,
  input  logic [2:0]   in_close_id,
  input  logic [6:0]   in_close_flits,
  input  logic         in_close_parity,
  input  logic         in_close_last_row,
  input  logic         in_close_set,
  input  logic         in_close_bad,
  input  logic         in_mask_valid,
  input  logic [127:0] in_mask,

  // engine
  input  logic         snapshot_valid,
  input  logic [8:0]   snapshot_count,
  input  logic         snapshot_set,
  input  logic         finish_valid,
  input  logic [127:0] work,
  output logic         close_keep,
  output logic         job_set,
  output logic         job_parity,
  output logic         job_last_row,
  output logic         lanes_ready,

  // check results
  output logic         check_valid,
  output logic         check_fail,
  output logic [2:0]   check_id,
  output logic [5:0]   checks_waiting_next,
  output logic [2:0]   close_id_next
);

  localparam int LANE_WAIT = 24;

  // ==========================================================================
  // Good close
  // ==========================================================================

  logic         accept;
  logic         retire;
  logic         head_good;
  logic         job_finished;
  logic         mask_waiting;
  logic [6:0]   job_flits;
  logic         job_consistent;
  logic [127:0] expected_tag;
  logic [4:0]   lane_timer;

  assign accept      = in_close_valid & ~in_close_bad & ~head_good;
  assign close_keep  = accept;
  assign lanes_ready = (lane_timer == 5'(LANE_WAIT));

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      job_finished <= 1'b0;
      mask_waiting <= 1'b0;
    end else begin
      if (finish_valid) begin
        job_finished <= 1'b1;
      end else if (retire && head_good) begin
        job_finished <= 1'b0;
      end

      if (accept) begin
        mask_waiting <= 1'b1;
      end else if (in_mask_valid) begin
        mask_waiting <= 1'b0;
      end
    end
  end

  // The first mask after a good close is its own, because the close before
  // it is at least 48 flits back and later ones deliver theirs after it. The
  // lane encrypts J0 with the received tag as its text, so the mask is
  // already the expected GHASH sum.
  logic expected_clk;

  ide_register_gate u_expected_gate (
    .clk       (group_clk),
    .enable    (in_mask_valid && mask_waiting),
    .scan_en   (scan_en),
    .clk_gated (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected_tag <= in_mask;
  end

  always_ff @(posedge group_clk) begin
    if (accept) begin
      job_flits    <= in_close_flits;
      job_parity   <= in_close_parity;
      job_last_row <= in_close_last_row;
      job_set      <= in_close_set;
      lane_timer   <= 5'd0;
    end else begin
      if (!lanes_ready) begin
        lane_timer <= lane_timer + 5'd1;
      end
    end

    // the AAD must have seen the epoch's flits under its key set
    if (snapshot_valid) begin
      job_consistent <= (snapshot_set == job_set) & (snapshot_count == {2'd0, job_flits});
    end
  end

  // ==========================================================================
  // Check queue
  // ==========================================================================

  logic [5:0] queue_count;
  logic [2:0] head_id;
  logic [2:0] last_close_id;
  logic       pass;

  assign retire    = (queue_count != 6'd0) & (~head_good | (job_finished & ~mask_waiting));
  assign pass      = head_good & job_consistent & (work == expected_tag);

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      queue_count   <= 6'd0;
      head_good     <= 1'b0;
      head_id       <= 3'd0;
      last_close_id <= 3'd7;
      check_valid   <= 1'b0;
      check_fail    <= 1'b0;
      check_id      <= 3'd0;
    end else begin
      queue_count <= queue_count + {5'd0, in_close_valid} - {5'd0, retire};

      if (accept) begin
        head_good <= 1'b1;
      end else if (retire && head_good) begin
        head_good <= 1'b0;
      end

      if (in_close_valid) begin
        last_close_id <= in_close_id;
      end
      if (retire) begin
        head_id <= head_id + 3'd1;
      end

      check_valid <= retire;
      if (retire) begin
        check_fail <= ~pass;
        check_id   <= head_id;
      end
    end
  end

  // A retiring close stays counted until its check event has been applied
  assign checks_waiting_next = queue_count + {5'd0, in_close_valid};
  assign close_id_next       = in_close_valid ? in_close_id : last_close_id;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && check_rst_n && !test_mode) begin
      queue_overflow: assert (!ide_check_pkg::reset_seen || !(in_close_valid && (queue_count == 6'd63)));
      accepted_at_head: assert (!ide_check_pkg::reset_seen || !(accept && (queue_count != {5'd0, retire})));
      close_id_sequence: assert (!ide_check_pkg::reset_seen || !in_close_valid || (in_close_id == last_close_id + 3'd1));
      header_id_sequence: assert (!ide_check_pkg::reset_seen || !aad_in_valid || (aad_in_id == last_close_id + 3'd1));
    end
  end

endmodule
