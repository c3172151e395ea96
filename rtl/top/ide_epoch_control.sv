// ============================================================================
// ide_epoch_control.sv  epoch state, slot descriptors and tag events
// ============================================================================

module ide_epoch_control (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // route lookup, cycle 1
  input  logic         lookup_valid,
  input  logic         lookup_data,
  input  logic         lookup_routed,
  input  logic         lookup_poison,
  input  logic [2:0]   lookup_stream,
  input  logic         lookup_mac,

  // decode register, cycle 2
  input  logic         decode_data,
  input  logic         decode_mac,
  input  logic         decode_keysw,
  input  logic [15:0]  decode_header,
  input  logic         decode_routed,
  input  logic [2:0]   decode_stream,
  input  logic         decode_row,

  // key state
  input  logic         key_in_cur_valid,
  input  logic         key_in_pend_valid,
  input  logic         key_in_set,
  input  logic         key_load_busy_in,
  input  logic [7:0]   key_out_cur_valid,
  input  logic [7:0]   key_out_pend_valid,
  input  logic [7:0]   key_out_set,
  input  logic [7:0]   key_load_busy_out,
  input  logic [7:0]   switch_request,
  output logic         switch_in,
  output logic [7:0]   switch_out,

  // slot descriptors to the spine
  input  logic         decode_take,
  output logic [63:0]  slot_count_in,
  output logic [29:0]  slot_index_in,
  output logic [29:0]  slot_index_in_next,
  output logic [63:0]  slot_count_out,
  output logic [63:0]  slot_count_second,
  output logic [29:0]  slot_index_out,
  output logic [29:0]  slot_index_out_next,
  output logic [3:0]   slot_use_in,
  output logic [3:0]   slot_use_out,
  output logic         slot_sched_in,
  output logic [15:0]  slot_sched_out,
  output logic         slot_hash,
  output logic         slot_hash_first,
  output logic         slot_hash_epoch,
  input  logic [63:0]  spine_close_count,

  // flit record to the reassembly
  output logic         record_forward,
  output logic         record_step,
  output logic         record_poison,
  output logic [15:0]  record_header,
  output logic [1:0]   record_epoch,
  output logic         record_set,
  output logic         record_first,
  output logic         record_out_mask,

  // egress tags and key-switch flits
  input  logic         mac_taken,
  input  logic [2:0]   mac_stream,
  input  logic [7:0]   keysw_pending,
  output logic [7:0]   keysw_direct_q,
  output logic [7:0]   keysw_direct_set_q,

  // ingress events to the tag combiner
  output logic         aad_in_valid,
  output logic [15:0]  aad_in_header,
  output logic         aad_in_first,
  output logic [2:0]   aad_in_id,
  output logic         in_close_valid,
  output logic [2:0]   in_close_id,
  output logic [6:0]   in_close_flits,
  output logic         in_close_parity,
  output logic         in_close_last_row,
  output logic         in_close_set,
  output logic         in_close_bad,

  // egress events to the tag combiner
  output logic         aad_out_valid,
  output logic [2:0]   aad_out_stream,
  output logic [15:0]  aad_out_header,
  output logic         aad_out_first,
  output logic [2:0]   aad_out_in_id,
  output logic         out_close_valid,
  output logic         out_close_valid_1,
  output logic [2:0]   out_close_stream,
  output logic [2:0]   out_close_stream_1,
  output logic [1:0]   out_close_epoch,
  output logic [1:0]   out_close_epoch_1,
  output logic         out_close_set,
  output logic         out_close_set_1,
  output logic [15:0]  out_close_header,
  output logic [15:0]  out_close_header_1,
  output logic         out_close_keysw,
  output logic         out_close_keysw_1,
  output logic [2:0]   out_close_in_id,

  // counter pulse
  output logic         count_keysw_error
);

  // ==========================================================================
  // Ingress epoch
  // ==========================================================================

  logic [63:0] ingress_count;
  logic [29:0] ingress_index;
  logic [29:0] ingress_index_next;
  logic [2:0]  ingress_id;
  logic        ingress_join;
  logic        ingress_first;
  logic        ingress_row_first;
  logic        ingress_close;
  logic [6:0]  ingress_close_flits;
  logic        ingress_close_last_row;
  logic        ingress_close_bad;

  ide_epoch_ingress u_ingress (
    .group_clk         (group_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .decode_data       (decode_data),
    .decode_mac        (decode_mac),
    .decode_keysw      (decode_keysw),
    .decode_epoch      (decode_header[7:6]),
    .decode_poison     (decode_header[8]),
    .decode_set        (decode_header[9]),
    .decode_row        (decode_row),
    .key_in_cur_valid  (key_in_cur_valid),
    .key_in_pend_valid (key_in_pend_valid),
    .key_in_set        (key_in_set),
    .key_load_busy_in  (key_load_busy_in),
    .epoch_count       (ingress_count),
    .epoch_index       (ingress_index),
    .epoch_index_next  (ingress_index_next),
    .epoch_id          (ingress_id),
    .epoch_join        (ingress_join),
    .epoch_first       (ingress_first),
    .epoch_row_first   (ingress_row_first),
    .close_valid       (ingress_close),
    .close_flits       (ingress_close_flits),
    .close_last_row    (ingress_close_last_row),
    .close_bad         (ingress_close_bad),
    .switch_in         (switch_in),
    .switch_error      (count_keysw_error)
  );

  // ==========================================================================
  // Egress epochs
  // ==========================================================================

  logic        poison;
  logic        egress_join;
  logic [7:0]  keysw_pending_q;
  logic [7:0]  keysw_direct;
  logic [7:0]  keysw_direct_set;
  logic        stream_first;
  logic        stream_set;
  logic [63:0] stream_count;
  logic [29:0] stream_index;
  logic [29:0] stream_index_next;
  logic [1:0]  stream_epoch;
  logic        close_valid_0;
  logic        close_valid_1;
  logic [2:0]  close_stream_0;
  logic [2:0]  close_stream_1;
  logic [1:0]  close_epoch_0;
  logic [1:0]  close_epoch_1;
  logic        close_set_0;
  logic        close_set_1;
  logic [1:0]  close_number_0;
  logic [1:0]  close_number_1;
  logic        close_keysw_0;
  logic        close_keysw_1;

  // The join and close decisions are taken from the lookup in cycle 1 and
  // registered, here and again beside the egress state, so that neither
  // waits for the decode registers in the west column. The key state that
  // they read changes only at a key switch, a reset or a key zone clear,
  // never between a flit's lookup and its decode.
  logic lookup_close;
  logic lookup_join;
  logic lookup_poisoned;

  assign lookup_poisoned = ~key_in_cur_valid | lookup_poison | ~key_out_cur_valid[lookup_stream];
  assign lookup_close    = lookup_valid & lookup_mac & key_in_cur_valid;
  assign lookup_join     = lookup_valid & lookup_data & lookup_routed & ~lookup_poisoned;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      poison <= 1'b0;
    end else begin
      poison <= lookup_poisoned;
    end
  end

  assign egress_join = decode_data & decode_routed & ~poison;

  ide_epoch_egress u_egress (
    .group_clk          (group_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .lookup_stream      (lookup_stream),
    .lookup_mac         (lookup_mac),
    .lookup_join        (lookup_join),
    .lookup_close       (lookup_close),
    .decode_stream      (decode_stream),
    .key_out_set        (key_out_set),
    .key_out_pend_valid (key_out_pend_valid),
    .key_load_busy_out  (key_load_busy_out),
    .switch_request     (switch_request),
    .mac_taken          (mac_taken),
    .mac_stream         (mac_stream),
    .keysw_pending      (keysw_pending_q),
    .spine_close_count  (spine_close_count),
    .stream_first       (stream_first),
    .stream_set         (stream_set),
    .stream_count       (stream_count),
    .stream_index       (stream_index),
    .stream_index_next  (stream_index_next),
    .stream_epoch       (stream_epoch),
    .second_count       (slot_count_second),
    .close_valid_0      (close_valid_0),
    .close_stream_0     (close_stream_0),
    .close_epoch_0      (close_epoch_0),
    .close_set_0        (close_set_0),
    .close_number_0     (close_number_0),
    .close_keysw_0      (close_keysw_0),
    .close_valid_1      (close_valid_1),
    .close_stream_1     (close_stream_1),
    .close_epoch_1      (close_epoch_1),
    .close_set_1        (close_set_1),
    .close_number_1     (close_number_1),
    .close_keysw_1      (close_keysw_1),
    .switch_out         (switch_out),
    .keysw_direct       (keysw_direct),
    .keysw_direct_set   (keysw_direct_set)
  );

  // ==========================================================================
  // Slot descriptors
  // ==========================================================================

  // The front takes its own row decision from the same registers
  logic slot_take;

  assign slot_take = decode_data | ingress_close | switch_in;

  // Service slot: J0 of the ingress close in column 0, egress closes in 1 and 2
  assign slot_count_in       = ingress_count;
  assign slot_index_in       = ingress_index;
  assign slot_index_in_next  = ingress_index_next;
  assign slot_count_out      = stream_count;
  assign slot_index_out      = stream_index;
  assign slot_index_out_next = stream_index_next;

  assign slot_use_in  = decode_data ? {4{egress_join}} : {3'b000, ingress_close};
  assign slot_use_out = decode_data ? {4{egress_join}} : {1'b0, close_valid_1, close_valid_0, 1'b0};

  assign slot_sched_in         = key_in_set;
  assign slot_sched_out[3:0]   = {decode_stream, stream_set};
  assign slot_sched_out[7:4]   = decode_data ? {decode_stream, stream_set} : {close_stream_0, close_set_0};
  assign slot_sched_out[11:8]  = decode_data ? {decode_stream, stream_set} : {close_stream_1, close_set_1};
  assign slot_sched_out[15:12] = {decode_stream, stream_set};

  assign slot_hash       = ingress_join;
  assign slot_hash_first = ingress_row_first;
  assign slot_hash_epoch = ingress_id[0];

  // ==========================================================================
  // Flit record
  // ==========================================================================

  logic [15:0] output_header;

  assign output_header = {decode_header[15:10], stream_set, 1'b0, stream_count[1:0], decode_header[5:2], 2'b00};

  assign record_forward  = decode_data & decode_routed;
  assign record_step     = egress_join;
  assign record_poison   = poison;
  assign record_header   = poison ? (decode_header | 16'h0100) : output_header;
  assign record_epoch    = stream_epoch;
  assign record_set      = stream_set;
  assign record_first    = stream_first;
  assign record_out_mask = close_valid_0;

  // ==========================================================================
  // Key-switch registers
  // ==========================================================================

  // The key-switch flits pass between epoch control and the reassembly
  // through registers here, which the placement puts between the two. A
  // direct key-switch flit is requested a cycle later and seen pending
  // three cycles later than without them, which the seven cycles between
  // flits leave room for.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      keysw_direct_q  <= 8'h00;
      keysw_pending_q <= 8'h00;
    end else begin
      keysw_direct_q  <= keysw_direct;
      keysw_pending_q <= keysw_pending;
    end
    keysw_direct_set_q <= keysw_direct_set;
  end

  // ==========================================================================
  // Tag combiner events
  // ==========================================================================

  logic [2:0] event_id;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      aad_in_valid      <= 1'b0;
      in_close_valid    <= 1'b0;
      aad_out_valid     <= 1'b0;
      out_close_valid   <= 1'b0;
      out_close_valid_1 <= 1'b0;
    end else begin
      aad_in_valid      <= ingress_join;
      in_close_valid    <= ingress_close;
      aad_out_valid     <= egress_join;
      out_close_valid   <= close_valid_0;
      out_close_valid_1 <= close_valid_1;
    end
  end

  // Event fields, loaded every cycle
  always_ff @(posedge group_clk) begin
    event_id           <= ingress_id;

    aad_in_header      <= decode_header;
    aad_in_first       <= ingress_first;

    in_close_flits     <= ingress_close_flits;
    in_close_last_row  <= ingress_close_last_row;
    in_close_set       <= key_in_set;
    in_close_bad       <= ingress_close_bad;

    aad_out_stream     <= decode_stream;
    aad_out_header     <= output_header;
    aad_out_first      <= stream_first;

    out_close_stream   <= close_stream_0;
    out_close_epoch    <= close_epoch_0;
    out_close_set      <= close_set_0;
    out_close_header   <= {6'd0, close_set_0, 1'b0, close_number_0, 4'd0, 2'd1};
    out_close_keysw    <= close_keysw_0;

    out_close_stream_1 <= close_stream_1;
    out_close_epoch_1  <= close_epoch_1;
    out_close_set_1    <= close_set_1;
    out_close_header_1 <= {6'd0, close_set_1, 1'b0, close_number_1, 4'd0, 2'd1};
    out_close_keysw_1  <= close_keysw_1;
  end

  always_ff @(posedge group_clk) begin
    if (core_rst_n && !test_mode) begin
      assert (!ide_check_pkg::reset_seen || decode_take == slot_take);
    end
  end

  assign aad_in_id       = event_id;
  assign in_close_id     = event_id;
  assign in_close_parity = event_id[0];
  assign aad_out_in_id   = event_id;
  assign out_close_in_id = event_id;

endmodule
