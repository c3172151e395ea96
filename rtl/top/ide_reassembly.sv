// ============================================================================
// ide_reassembly.sv  slot collection, output queue and flit insertion
// ============================================================================

module ide_reassembly (
  input  logic          group_clk,
  input  logic          core_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  // flit record, registered in the front, cycle 3
  input  logic          record_push,
  input  logic          record_forward,
  input  logic          record_step,
  input  logic          record_poison,
  input  logic [15:0]   record_header,
  input  logic [2:0]    record_stream,
  input  logic [1:0]    record_epoch,
  input  logic          record_set,
  input  logic          record_first,
  input  logic          record_row,
  input  logic          record_in_mask,
  input  logic          record_out_mask,

  // lane results
  input  logic [7:0]    lane_slot_out_valid,
  input  logic [1023:0] lane_slot_out_text,

  // tag masks
  output logic          in_mask_valid,
  output logic [127:0]  in_mask,
  output logic          out_mask_valid,
  output logic [127:0]  out_mask,
  output logic [127:0]  out_mask_1,

  // egress MAC flits
  input  logic          mac_valid,
  input  logic [2:0]    mac_stream,
  input  logic [15:0]   mac_header,
  input  logic [127:0]  mac_tag,
  input  logic          mac_keysw,
  output logic          mac_ready,
  output logic          mac_sent,
  output logic [2:0]    mac_sent_stream,

  // key-switch flits without a MAC flit
  input  logic [7:0]    keysw_direct,
  input  logic [7:0]    keysw_direct_set,
  output logic [7:0]    keysw_pending,

  // flit output
  output logic          flit_out_valid,
  output logic [543:0]  flit_out_data,
  output logic [2:0]    flit_out_stream,
  input  logic          flit_out_ready,
  input  logic          flit_hold,

  // egress steps, one register a lane column
  output logic [3:0]    lane_step_valid,
  output logic [11:0]   lane_step_stream,
  output logic [7:0]    lane_step_epoch,
  output logic [15:0]   lane_step_sched,
  output logic [3:0]    lane_step_first,
  output logic [3:0]    lane_step_poison,
  output logic [7:0]    lane_step_own,

  // counter pulses
  output logic          count_flits_out,
  output logic          count_drop_output,
  output logic          count_poisoned,
  output logic          count_egress_tags
);

  typedef struct packed {
    logic        forward;
    logic        step;
    logic        poison;
    logic [15:0] header;
    logic [2:0]  stream;
    logic [1:0]  epoch;
    logic        set;
    logic        first;
    logic        row;
    logic        in_mask;
    logic        out_mask;
  } record_t;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The core reset comes from the west end of the spine. A register of the
  // east column starts its tree here, a cycle later.
  // The checks also take the reset from ahead of this register. At the
  // first edge of a reset from an arbitrary state (power-up, or the end of
  // test mode) it still reads high while the lane outputs are arbitrary.
  logic reset_n;

  always_ff @(posedge group_clk) begin
    reset_n <= core_rst_n;
  end

  // ==========================================================================
  // Flit records in flight
  // ==========================================================================

  // Five records at most are in flight, because flits reach the spine at
  // least seven cycles apart and return within 33.
  localparam int RECORD_DEPTH = 5;

  record_t    record_entry [RECORD_DEPTH];
  record_t    record_in;
  logic [2:0] record_write;
  logic [2:0] record_read;
  logic [2:0] record_count;
  logic       lane_return;

  // The lanes of a row return together. Column 3 stands next to the east
  // column, so its valid bit marks the return, and the return register
  // that it feeds stands at the east end of the spine.
  assign lane_return = lane_slot_out_valid[3] | lane_slot_out_valid[7];

  always_comb begin
    record_in.forward  = record_forward;
    record_in.step     = record_step;
    record_in.poison   = record_poison;
    record_in.header   = record_header;
    record_in.stream   = record_stream;
    record_in.epoch    = record_epoch;
    record_in.set      = record_set;
    record_in.first    = record_first;
    record_in.row      = record_row;
    record_in.in_mask  = record_in_mask;
    record_in.out_mask = record_out_mask;
  end

  always_ff @(posedge group_clk) begin
    if (!reset_n) begin
      record_write <= 3'd0;
      record_read  <= 3'd0;
      record_count <= 3'd0;
    end else begin
      if (record_push) begin
        record_write <= (record_write == 3'(RECORD_DEPTH - 1)) ? 3'd0 : record_write + 3'd1;
      end

      if (lane_return) begin
        record_read <= (record_read == 3'(RECORD_DEPTH - 1)) ? 3'd0 : record_read + 3'd1;
      end

      record_count <= record_count + 3'(record_push) - 3'(lane_return);
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    logic    entry_clk;
    record_t entry_value;

    ide_register_gate u_gate (
      .clk       (group_clk),
      .enable    (record_push && (record_write == 3'(entry))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= record_in;
    end

    assign record_entry[entry] = entry_value;
  end

  // ==========================================================================
  // Spine return register
  // ==========================================================================

  logic         return_valid;
  logic [511:0] return_text;
  record_t      return_record;

  always_ff @(posedge group_clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= lane_return;
    end
  end

  // The two lanes of a column are ORed and the register loads every cycle,
  // because lanes drive zero while idle.
  for (genvar column = 0; column < 4; column++) begin : g_column
    always_ff @(posedge group_clk) begin
      return_text[128*column +: 128] <= lane_slot_out_text[128*column +: 128]
                                      | lane_slot_out_text[128*(column+4) +: 128];
    end
  end

  always_ff @(posedge group_clk) begin
    return_record <= record_entry[record_read];
  end

  assign in_mask_valid  = return_valid & return_record.in_mask;
  assign in_mask        = return_text[127:0];
  assign out_mask_valid = return_valid & return_record.out_mask;
  assign out_mask       = return_text[255:128];
  assign out_mask_1     = return_text[383:256];

  // ==========================================================================
  // Insertion of MAC and key-switch flits
  // ==========================================================================

  logic [31:0] forward_age;
  logic        data_near;
  logic        data_arrival;
  logic        queue_free;
  logic        insert_open;

  logic        followup_valid;
  logic [2:0]  followup_stream;
  logic        followup_set;
  logic [7:0]  direct_pending;
  logic [7:0]  direct_set;
  logic [7:0]  direct_pick;
  logic [2:0]  direct_stream;
  logic [7:0]  followup_mask;
  logic [7:0]  switch_pending;
  logic        mac_held;

  logic        insert_followup;
  logic        insert_mac;
  logic        insert_direct;
  logic        insert_valid;
  logic [15:0] insert_header;
  logic [2:0]  insert_stream;

  logic        entry_valid_0;
  logic        entry_valid_1;

  // Bit a is a forwarded data flit that reached the spine a + 1 cycles ago,
  // since its record comes a cycle after the spine load. Its slots are back
  // in the return register 32 or 33 cycles after the spine load.
  always_ff @(posedge group_clk) begin
    if (!reset_n) begin
      forward_age <= 32'd0;
    end else begin
      forward_age <= {forward_age[30:0], record_push & record_forward};
    end
  end

  // Insert only into an empty queue with no data flit due in three cycles.
  // The queue counts as empty only with both entries free, not while entry 0
  // leaves, so that flit_out_ready stays off the insertion and the tag
  // handshake.
  assign data_arrival = return_valid & return_record.forward;
  assign data_near    = |forward_age[31:28];
  assign queue_free   = ~entry_valid_1 & ~entry_valid_0;
  assign insert_open  = queue_free & ~data_arrival & ~data_near;

  // A key-switch flit after a MAC flit goes ahead of every other insertion.
  // A MAC flit under the new set of a stream's pending direct switch waits
  // for that switch's key-switch flit, which the receiver needs first.
  assign mac_held        = direct_pending[mac_stream] & (mac_header[9] == direct_set[mac_stream]);
  assign mac_ready       = insert_open & ~followup_valid & ~mac_held;
  assign insert_followup = insert_open & followup_valid;
  assign insert_mac      = mac_valid & mac_ready;
  assign insert_direct   = insert_open & ~followup_valid & (~mac_valid | mac_held) & |direct_pending;
  assign insert_valid    = insert_followup | insert_mac | insert_direct;

  assign direct_pick = direct_pending & (~direct_pending + 8'd1);

  always_comb begin
    direct_stream = 3'd0;

    for (int stream = 0; stream < 8; stream++) begin
      direct_stream = direct_stream | ({3{direct_pick[stream]}} & 3'(stream));
    end
  end

  always_comb begin
    if (followup_valid) begin
      insert_header = {6'd0, followup_set, 9'd2};
      insert_stream = followup_stream;
    end else if (mac_valid & ~mac_held) begin
      insert_header = mac_header;
      insert_stream = mac_stream;
    end else begin
      insert_header = {6'd0, |(direct_set & direct_pick), 9'd2};
      insert_stream = direct_stream;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!reset_n) begin
      followup_valid  <= 1'b0;
      followup_stream <= 3'd0;
      followup_set    <= 1'b0;
      direct_pending  <= 8'h00;
      direct_set      <= 8'h00;
    end else begin
      if (insert_mac & mac_keysw) begin
        followup_valid  <= 1'b1;
        followup_stream <= mac_stream;
        followup_set    <= ~mac_header[9];
      end else if (insert_followup) begin
        followup_valid  <= 1'b0;
      end

      direct_pending <= (direct_pending & ~(insert_direct ? direct_pick : 8'h00)) | keysw_direct;
      direct_set     <= (direct_set & ~keysw_direct) | (keysw_direct_set & keysw_direct);
    end
  end

  assign followup_mask  = followup_valid ? (8'h01 << followup_stream) : 8'h00;
  assign switch_pending = direct_pending | followup_mask;

  // Epoch control sees the MAC flits sent through two registers here, and
  // the key-switch flits pending through one here and one in the front, so
  // that both cross the block from a register. A stream's MAC flit then
  // leaves its waiting count in the cycle in which its follow-up key-switch
  // flit shows as pending, and the stream never looks idle between them.
  // The tag unit frees a pair for allocation after the same two cycles, so a
  // change of this delay must be made there too.
  logic       mac_sent_east;
  logic [2:0] mac_sent_stream_east;

  always_ff @(posedge group_clk) begin
    if (!reset_n) begin
      mac_sent_east <= 1'b0;
      mac_sent      <= 1'b0;
      keysw_pending <= 8'h00;
    end else begin
      mac_sent_east <= insert_mac;
      mac_sent      <= mac_sent_east;
      keysw_pending <= switch_pending;
    end
    mac_sent_stream_east <= mac_stream;
    mac_sent_stream      <= mac_sent_stream_east;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic         queue_full;
  logic [527:0] push_flit;
  logic [2:0]   push_stream;
  logic [527:0] entry_flit_0;
  logic [527:0] entry_flit_1;
  logic [2:0]   entry_stream_0;
  logic [2:0]   entry_stream_1;
  logic [1067:0] queue_advance;
  logic [1067:0] queue_hold;
  logic [3:0]    count_q;

  // Entry 0 is the presented flit, entry 1 waits behind it
  assign queue_full = entry_valid_0 & entry_valid_1 & ~flit_out_ready;

  always_comb begin
    if (data_arrival) begin
      push_flit   = {return_record.poison ? 512'd0 : return_text, return_record.header};
      push_stream = return_record.stream;
    end else begin
      push_flit   = {384'd0, insert_mac ? mac_tag : 128'd0, insert_header};
      push_stream = insert_stream;
    end
  end

  // Next state with flit_out_ready high (advance) and low (hold), so that the
  // input, which arrives late in the cycle, selects only between the two at
  // the flops. Entry 0 leaves on advance and takes entry 1 or the new flit.
  // On hold a full queue drops the data flit, and a free entry 0 still
  // loads.
  logic       advance_push;
  logic       advance_load_0;
  logic       advance_valid_1;
  logic       hold_push;
  logic       hold_load_0;
  logic       hold_load_1;
  logic       hold_valid_0;
  logic       hold_valid_1;

  assign advance_push    = data_arrival | insert_valid;
  assign advance_load_0  = entry_valid_1 | advance_push;
  assign advance_valid_1 = advance_push & entry_valid_1;

  assign hold_push    = (data_arrival & ~(entry_valid_0 & entry_valid_1)) | insert_valid;
  assign hold_load_0  = ~entry_valid_0 & (entry_valid_1 | hold_push);
  assign hold_load_1  = hold_push & (entry_valid_0 ? ~entry_valid_1 : entry_valid_1);
  assign hold_valid_0 = entry_valid_0 | entry_valid_1 | hold_push;
  assign hold_valid_1 = hold_load_1 | (entry_valid_1 & entry_valid_0);

  always_comb begin
    queue_advance = {reset_n & entry_valid_0,
                     1'b0,
                     reset_n & data_arrival & return_record.poison,
                     reset_n & entry_valid_0 & (entry_flit_0[1:0] == 2'd1),
                     reset_n & advance_load_0,
                     reset_n & advance_valid_1,
                     {3{reset_n}} & (advance_load_0 ? (entry_valid_1 ? entry_stream_1 : push_stream) : entry_stream_0),
                     {3{reset_n}} & (advance_valid_1 ? push_stream : entry_stream_1),
                     advance_load_0 ? (entry_valid_1 ? entry_flit_1 : push_flit) : entry_flit_0,
                     advance_valid_1 ? push_flit : entry_flit_1};

    queue_hold    = {1'b0,
                     reset_n & data_arrival & entry_valid_0 & entry_valid_1,
                     reset_n & data_arrival & ~(entry_valid_0 & entry_valid_1) & return_record.poison,
                     1'b0,
                     reset_n & hold_valid_0,
                     reset_n & hold_valid_1,
                     {3{reset_n}} & (hold_load_0 ? (entry_valid_1 ? entry_stream_1 : push_stream) : entry_stream_0),
                     {3{reset_n}} & (hold_load_1 ? push_stream : entry_stream_1),
                     hold_load_0 ? (entry_valid_1 ? entry_flit_1 : push_flit) : entry_flit_0,
                     hold_load_1 ? push_flit : entry_flit_1};
  end

  ide_ready_register #(
    .WIDTH (1068)
  ) u_queue (
    .clk     (group_clk),
    .ready   (flit_out_ready),
    .advance (queue_advance),
    .hold    (queue_hold),
    .q       ({count_q, entry_valid_0, entry_valid_1, entry_stream_0, entry_stream_1, entry_flit_0, entry_flit_1})
  );

  // The test-mode output hold gates the output register here, where the
  // gates take up the inversion of its flops.
  assign flit_out_valid  = entry_valid_0 & ~flit_hold;
  assign flit_out_data   = {16'd0, entry_flit_0 & {528{~flit_hold}}};
  assign flit_out_stream = entry_stream_0 & {3{~flit_hold}};

  // ==========================================================================
  // Egress steps
  // ==========================================================================

  // A flit dropped at the full queue still steps its epoch, with poison
  logic       step_issue;
  logic [2:0] step_stream;
  logic [1:0] step_epoch;
  logic [3:0] step_sched;
  logic       step_first;
  logic       step_poison;
  logic [1:0] step_row;

  ide_reassembly_step u_step (
    .group_clk      (group_clk),
    .core_rst_n     (reset_n),
    .check_rst_n    (core_rst_n),
    .test_mode      (test_mode),
    .request_valid  (return_valid & return_record.step),
    .request_stream (return_record.stream),
    .request_epoch  (return_record.epoch),
    .request_set    (return_record.set),
    .request_first  (return_record.first),
    .request_poison (queue_full),
    .request_row    (return_record.row),
    .step_issue     (step_issue),
    .step_stream    (step_stream),
    .step_epoch     (step_epoch),
    .step_sched     (step_sched),
    .step_first     (step_first),
    .step_poison    (step_poison),
    .step_row       (step_row)
  );

  // Column registers, under each column's pins, take the step across the
  // block, and step_valid is the issue registered there. The fields pass a
  // second register on the way. They are loaded at least a cycle before
  // the issue and hold for six cycles, so they still meet step_valid.
  for (genvar column = 0; column < 4; column++) begin : g_step_column
    ide_column_register #(
      .WIDTH (14)
    ) u_register (
      .clk   (group_clk),
      .rst_n (1'b1),
      .d     ({step_issue, step_stream, step_epoch, step_sched, step_first, step_poison, step_row}),
      .q     ({lane_step_valid[column], lane_step_stream[3*column +: 3], lane_step_epoch[2*column +: 2],
               lane_step_sched[4*column +: 4], lane_step_first[column], lane_step_poison[column],
               lane_step_own[column + 4], lane_step_own[column]})
    );
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================

  // Registered here, because the counters stand in the west column. They
  // are taken into the queue's register, because they depend on
  // flit_out_ready.
  assign count_flits_out   = count_q[3];
  assign count_drop_output = count_q[2];
  assign count_poisoned    = count_q[1];
  assign count_egress_tags = count_q[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (reset_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && reset_n && !test_mode) begin
      assert (!ide_check_pkg::reset_seen || !(record_push && record_count == 3'(RECORD_DEPTH) && !lane_return));
      assert (!ide_check_pkg::reset_seen || !(lane_return && record_count == 3'd0));
      assert (!ide_check_pkg::reset_seen || !(|(keysw_direct & switch_pending)));
      assert (!ide_check_pkg::reset_seen || lane_slot_out_valid == 8'h00 || lane_slot_out_valid == 8'h0F || lane_slot_out_valid == 8'hF0);
    end
  end

endmodule
