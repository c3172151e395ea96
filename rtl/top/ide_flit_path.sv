// ============================================================================
// ide_flit_path.sv  flit path from input to output
// ============================================================================

module ide_flit_path (
  input  logic          group_clk,
  input  logic          core_rst_n,
  input  logic          test_mode,
  input  logic          core_clk,
  input  logic          key_clear_n,
  input  logic          scan_en,

  // flit ports
  input  logic          flit_in_valid,
  input  logic [543:0]  flit_in_data,
  output logic          flit_out_valid,
  output logic [543:0]  flit_out_data,
  output logic [2:0]    flit_out_stream,
  input  logic          flit_out_ready,
  input  logic          flit_hold,

  // lane slots
  output logic [7:0]    lane_slot_in_valid,
  output logic [1023:0] lane_slot_in_text,
  output logic [767:0]  lane_slot_in_ctr_in,
  output logic [767:0]  lane_slot_in_ctr_out,
  output logic [7:0]    lane_slot_in_use_in,
  output logic [7:0]    lane_slot_in_use_out,
  output logic [7:0]    lane_slot_in_sched_in,
  output logic [31:0]   lane_slot_in_sched_out,
  output logic [7:0]    lane_slot_in_hash,
  output logic [7:0]    lane_slot_in_hash_first,
  output logic [7:0]    lane_slot_in_hash_epoch,
  input  logic [7:0]    lane_slot_out_valid,
  input  logic [1023:0] lane_slot_out_text,

  // lane steps, by lane column
  output logic [3:0]    lane_step_valid,
  output logic [11:0]   lane_step_stream,
  output logic [7:0]    lane_step_epoch,
  output logic [15:0]   lane_step_sched,
  output logic [3:0]    lane_step_first,
  output logic [3:0]    lane_step_poison,
  output logic [7:0]    lane_step_own,

  // lane partial hashes, by lane column
  output logic [7:0]    lane_hash_req,
  output logic [3:0]    lane_hash_kind,
  output logic [19:0]   lane_hash_addr,
  input  logic [7:0]    lane_hash_valid,
  input  logic [255:0]  lane_hash_data,
  input  logic [71:0]   lane_hash_count,
  input  logic [7:0]    lane_hash_poison,

  // configuration and status
  input  logic          engine_ready,
  input  logic          cfg_enable,
  input  logic [63:0]   cfg_route,

  // key state
  input  logic          key_in_cur_valid,
  input  logic          key_in_pend_valid,
  input  logic          key_in_set,
  input  logic [7:0]    key_out_cur_valid,
  input  logic [7:0]    key_out_pend_valid,
  input  logic [7:0]    key_out_set,
  input  logic          key_load_busy_in,
  input  logic [7:0]    key_load_busy_out,
  output logic [4:0]    hash_key_select,
  input  logic [127:0]  hash_key,
  input  logic [7:0]    switch_request,
  output logic          switch_in,
  output logic [7:0]    switch_out,

  // counter pulses
  output logic [10:0]   count_inc
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // front to epoch control
  logic          lookup_valid;
  logic          lookup_data;
  logic          lookup_routed;
  logic          lookup_poison;
  logic [2:0]    lookup_stream;
  logic          lookup_mac;
  logic          decode_data;
  logic          decode_mac;
  logic          decode_keysw;
  logic [15:0]   decode_header;
  logic          decode_routed;
  logic [2:0]    decode_stream;
  logic          decode_row;
  logic [63:0]   spine_close_count;

  // slot descriptors
  logic          decode_take;
  logic [63:0]   slot_count_in;
  logic [29:0]   slot_index_in;
  logic [29:0]   slot_index_in_next;
  logic [63:0]   slot_count_out;
  logic [63:0]   slot_count_second;
  logic [29:0]   slot_index_out;
  logic [29:0]   slot_index_out_next;
  logic [3:0]    slot_use_in;
  logic [3:0]    slot_use_out;
  logic          slot_sched_in;
  logic [15:0]   slot_sched_out;
  logic          slot_hash;
  logic          slot_hash_first;
  logic          slot_hash_epoch;

  // flit record, and its register in the front
  logic          record_forward;
  logic          record_step;
  logic          record_poison;
  logic [15:0]   record_header;
  logic [1:0]    record_epoch;
  logic          record_set;
  logic          record_first;
  logic          record_out_mask;
  logic          record_push_q;
  logic          record_forward_q;
  logic          record_step_q;
  logic          record_poison_q;
  logic [15:0]   record_header_q;
  logic [2:0]    record_stream_q;
  logic [1:0]    record_epoch_q;
  logic          record_set_q;
  logic          record_first_q;
  logic          record_row_q;
  logic          record_in_mask_q;
  logic          record_out_mask_q;

  // key-switch flits
  logic [7:0]    keysw_pending;
  logic [7:0]    keysw_direct_q;
  logic [7:0]    keysw_direct_set_q;

  // tag combiner events
  logic          aad_in_valid;
  logic [15:0]   aad_in_header;
  logic          aad_in_first;
  logic [2:0]    aad_in_id;
  logic          in_close_valid;
  logic [2:0]    in_close_id;
  logic [6:0]    in_close_flits;
  logic          in_close_parity;
  logic          in_close_last_row;
  logic          in_close_set;
  logic          in_close_bad;
  logic          in_mask_valid;
  logic [127:0]  in_mask;
  logic          aad_out_valid;
  logic [2:0]    aad_out_stream;
  logic [15:0]   aad_out_header;
  logic          aad_out_first;
  logic [2:0]    aad_out_in_id;
  logic          out_close_valid;
  logic          out_close_valid_1;
  logic [2:0]    out_close_stream;
  logic [2:0]    out_close_stream_1;
  logic [1:0]    out_close_epoch;
  logic [1:0]    out_close_epoch_1;
  logic          out_close_set;
  logic          out_close_set_1;
  logic [15:0]   out_close_header;
  logic [15:0]   out_close_header_1;
  logic          out_close_keysw;
  logic          out_close_keysw_1;
  logic [2:0]    out_close_in_id;
  logic          out_mask_valid;
  logic [127:0]  out_mask;
  logic [127:0]  out_mask_1;

  // egress MAC flits
  logic          mac_valid;
  logic [2:0]    mac_stream;
  logic [15:0]   mac_header;
  logic [127:0]  mac_tag;
  logic          mac_keysw;
  logic          mac_ready;
  logic          mac_sent;
  logic [2:0]    mac_sent_stream;
  logic          tag_pass;
  logic          tag_fail;

  // counter pulses
  logic          count_flits_in;
  logic          count_flits_out;
  logic          count_drop_spacing;
  logic          count_drop_route;
  logic          count_drop_off;
  logic          count_drop_output;
  logic          count_poisoned;
  logic          count_keysw_error;
  logic          count_egress_tags;

  // ==========================================================================
  // Ingress front
  // ==========================================================================

  ide_front u_front (
    .group_clk               (group_clk),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .flit_in_valid           (flit_in_valid),
    .flit_in_data            (flit_in_data),
    .cfg_enable              (cfg_enable),
    .engine_ready            (engine_ready),
    .cfg_route               (cfg_route),
    .lookup_valid            (lookup_valid),
    .lookup_data             (lookup_data),
    .lookup_routed           (lookup_routed),
    .lookup_poison           (lookup_poison),
    .lookup_stream           (lookup_stream),
    .lookup_mac              (lookup_mac),
    .decode_data             (decode_data),
    .decode_mac              (decode_mac),
    .decode_keysw            (decode_keysw),
    .decode_header           (decode_header),
    .decode_routed           (decode_routed),
    .decode_stream           (decode_stream),
    .decode_row              (decode_row),
    .key_in_cur_valid        (key_in_cur_valid),
    .key_in_pend_valid       (key_in_pend_valid),
    .key_load_busy_in        (key_load_busy_in),
    .decode_take             (decode_take),
    .slot_count_in           (slot_count_in),
    .slot_index_in           (slot_index_in),
    .slot_index_in_next      (slot_index_in_next),
    .slot_count_out          (slot_count_out),
    .slot_count_second       (slot_count_second),
    .slot_index_out          (slot_index_out),
    .slot_index_out_next     (slot_index_out_next),
    .slot_use_in             (slot_use_in),
    .slot_use_out            (slot_use_out),
    .slot_sched_in           (slot_sched_in),
    .slot_sched_out          (slot_sched_out),
    .slot_hash               (slot_hash),
    .slot_hash_first         (slot_hash_first),
    .slot_hash_epoch         (slot_hash_epoch),
    .lane_slot_in_valid      (lane_slot_in_valid),
    .lane_slot_in_text       (lane_slot_in_text),
    .lane_slot_in_ctr_in     (lane_slot_in_ctr_in),
    .lane_slot_in_ctr_out    (lane_slot_in_ctr_out),
    .lane_slot_in_use_in     (lane_slot_in_use_in),
    .lane_slot_in_use_out    (lane_slot_in_use_out),
    .lane_slot_in_sched_in   (lane_slot_in_sched_in),
    .lane_slot_in_sched_out  (lane_slot_in_sched_out),
    .lane_slot_in_hash       (lane_slot_in_hash),
    .lane_slot_in_hash_first (lane_slot_in_hash_first),
    .lane_slot_in_hash_epoch (lane_slot_in_hash_epoch),
    .spine_close_count       (spine_close_count),
    .record_forward          (record_forward),
    .record_step             (record_step),
    .record_poison           (record_poison),
    .record_header           (record_header),
    .record_epoch            (record_epoch),
    .record_set              (record_set),
    .record_first            (record_first),
    .record_out_mask         (record_out_mask),
    .record_push_q           (record_push_q),
    .record_forward_q        (record_forward_q),
    .record_step_q           (record_step_q),
    .record_poison_q         (record_poison_q),
    .record_header_q         (record_header_q),
    .record_stream_q         (record_stream_q),
    .record_epoch_q          (record_epoch_q),
    .record_set_q            (record_set_q),
    .record_first_q          (record_first_q),
    .record_row_q            (record_row_q),
    .record_in_mask_q        (record_in_mask_q),
    .record_out_mask_q       (record_out_mask_q),
    .count_flits_in          (count_flits_in),
    .count_drop_spacing      (count_drop_spacing),
    .count_drop_off          (count_drop_off),
    .count_drop_route        (count_drop_route)
  );

  // ==========================================================================
  // Epoch control
  // ==========================================================================

  ide_epoch_control u_epoch_control (
    .group_clk           (group_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_data         (lookup_data),
    .lookup_routed       (lookup_routed),
    .lookup_poison       (lookup_poison),
    .lookup_stream       (lookup_stream),
    .lookup_mac          (lookup_mac),
    .decode_data         (decode_data),
    .decode_mac          (decode_mac),
    .decode_keysw        (decode_keysw),
    .decode_header       (decode_header),
    .decode_routed       (decode_routed),
    .decode_stream       (decode_stream),
    .decode_row          (decode_row),
    .key_in_cur_valid    (key_in_cur_valid),
    .key_in_pend_valid   (key_in_pend_valid),
    .key_in_set          (key_in_set),
    .key_load_busy_in    (key_load_busy_in),
    .key_out_cur_valid   (key_out_cur_valid),
    .key_out_pend_valid  (key_out_pend_valid),
    .key_out_set         (key_out_set),
    .key_load_busy_out   (key_load_busy_out),
    .switch_request      (switch_request),
    .switch_in           (switch_in),
    .switch_out          (switch_out),
    .decode_take         (decode_take),
    .slot_count_in       (slot_count_in),
    .slot_index_in       (slot_index_in),
    .slot_index_in_next  (slot_index_in_next),
    .slot_count_out      (slot_count_out),
    .slot_count_second   (slot_count_second),
    .slot_index_out      (slot_index_out),
    .slot_index_out_next (slot_index_out_next),
    .slot_use_in         (slot_use_in),
    .slot_use_out        (slot_use_out),
    .slot_sched_in       (slot_sched_in),
    .slot_sched_out      (slot_sched_out),
    .slot_hash           (slot_hash),
    .slot_hash_first     (slot_hash_first),
    .slot_hash_epoch     (slot_hash_epoch),
    .spine_close_count   (spine_close_count),
    .record_forward      (record_forward),
    .record_step         (record_step),
    .record_poison       (record_poison),
    .record_header       (record_header),
    .record_epoch        (record_epoch),
    .record_set          (record_set),
    .record_first        (record_first),
    .record_out_mask     (record_out_mask),
    .mac_taken           (mac_sent),
    .mac_stream          (mac_sent_stream),
    .keysw_pending       (keysw_pending),
    .keysw_direct_q      (keysw_direct_q),
    .keysw_direct_set_q  (keysw_direct_set_q),
    .aad_in_valid        (aad_in_valid),
    .aad_in_header       (aad_in_header),
    .aad_in_first        (aad_in_first),
    .aad_in_id           (aad_in_id),
    .in_close_valid      (in_close_valid),
    .in_close_id         (in_close_id),
    .in_close_flits      (in_close_flits),
    .in_close_parity     (in_close_parity),
    .in_close_last_row   (in_close_last_row),
    .in_close_set        (in_close_set),
    .in_close_bad        (in_close_bad),
    .aad_out_valid       (aad_out_valid),
    .aad_out_stream      (aad_out_stream),
    .aad_out_header      (aad_out_header),
    .aad_out_first       (aad_out_first),
    .aad_out_in_id       (aad_out_in_id),
    .out_close_valid     (out_close_valid),
    .out_close_valid_1   (out_close_valid_1),
    .out_close_stream    (out_close_stream),
    .out_close_stream_1  (out_close_stream_1),
    .out_close_epoch     (out_close_epoch),
    .out_close_epoch_1   (out_close_epoch_1),
    .out_close_set       (out_close_set),
    .out_close_set_1     (out_close_set_1),
    .out_close_header    (out_close_header),
    .out_close_header_1  (out_close_header_1),
    .out_close_keysw     (out_close_keysw),
    .out_close_keysw_1   (out_close_keysw_1),
    .out_close_in_id     (out_close_in_id),
    .count_keysw_error   (count_keysw_error)
  );

  // ==========================================================================
  // Reassembly
  // ==========================================================================

  ide_reassembly u_reassembly (
    .group_clk           (group_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .record_push         (record_push_q),
    .record_forward      (record_forward_q),
    .record_step         (record_step_q),
    .record_poison       (record_poison_q),
    .record_header       (record_header_q),
    .record_stream       (record_stream_q),
    .record_epoch        (record_epoch_q),
    .record_set          (record_set_q),
    .record_first        (record_first_q),
    .record_row          (record_row_q),
    .record_in_mask      (record_in_mask_q),
    .record_out_mask     (record_out_mask_q),
    .lane_slot_out_valid (lane_slot_out_valid),
    .lane_slot_out_text  (lane_slot_out_text),
    .in_mask_valid       (in_mask_valid),
    .in_mask             (in_mask),
    .out_mask_valid      (out_mask_valid),
    .out_mask            (out_mask),
    .out_mask_1          (out_mask_1),
    .mac_valid           (mac_valid),
    .mac_stream          (mac_stream),
    .mac_header          (mac_header),
    .mac_tag             (mac_tag),
    .mac_keysw           (mac_keysw),
    .mac_ready           (mac_ready),
    .mac_sent            (mac_sent),
    .mac_sent_stream     (mac_sent_stream),
    .keysw_direct        (keysw_direct_q),
    .keysw_direct_set    (keysw_direct_set_q),
    .keysw_pending       (keysw_pending),
    .flit_out_valid      (flit_out_valid),
    .flit_out_data       (flit_out_data),
    .flit_out_stream     (flit_out_stream),
    .flit_out_ready      (flit_out_ready),
    .flit_hold           (flit_hold),
    .lane_step_valid     (lane_step_valid),
    .lane_step_stream    (lane_step_stream),
    .lane_step_epoch     (lane_step_epoch),
    .lane_step_sched     (lane_step_sched),
    .lane_step_first     (lane_step_first),
    .lane_step_poison    (lane_step_poison),
    .lane_step_own       (lane_step_own),
    .count_flits_out     (count_flits_out),
    .count_drop_output   (count_drop_output),
    .count_poisoned      (count_poisoned),
    .count_egress_tags   (count_egress_tags)
  );

  // ==========================================================================
  // Tag combiner
  // ==========================================================================

  // The combiner's sent pulse is left open because CNT_EGRESS_TAGS counts
  // transfers on flit_out.
  ide_tag_combiner u_tag_combiner (
    .group_clk          (group_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .core_clk           (core_clk),
    .key_clear_n        (key_clear_n),
    .scan_en            (scan_en),
    .hash_key_select    (hash_key_select),
    .hash_key           (hash_key),
    .aad_in_valid       (aad_in_valid),
    .aad_in_header      (aad_in_header),
    .aad_in_first       (aad_in_first),
    .aad_in_id          (aad_in_id),
    .in_close_valid     (in_close_valid),
    .in_close_id        (in_close_id),
    .in_close_flits     (in_close_flits),
    .in_close_parity    (in_close_parity),
    .in_close_last_row  (in_close_last_row),
    .in_close_set       (in_close_set),
    .in_close_bad       (in_close_bad),
    .in_mask_valid      (in_mask_valid),
    .in_mask            (in_mask),
    .aad_out_valid      (aad_out_valid),
    .aad_out_stream     (aad_out_stream),
    .aad_out_header     (aad_out_header),
    .aad_out_first      (aad_out_first),
    .aad_out_in_id      (aad_out_in_id),
    .out_close_valid    (out_close_valid),
    .out_close_valid_1  (out_close_valid_1),
    .out_close_stream   (out_close_stream),
    .out_close_stream_1 (out_close_stream_1),
    .out_close_epoch    (out_close_epoch),
    .out_close_epoch_1  (out_close_epoch_1),
    .out_close_set      (out_close_set),
    .out_close_set_1    (out_close_set_1),
    .out_close_header   (out_close_header),
    .out_close_header_1 (out_close_header_1),
    .out_close_keysw    (out_close_keysw),
    .out_close_keysw_1  (out_close_keysw_1),
    .out_close_in_id    (out_close_in_id),
    .out_mask_valid     (out_mask_valid),
    .out_mask           (out_mask),
    .out_mask_1         (out_mask_1),
    .lane_hash_req      (lane_hash_req),
    .lane_hash_kind     (lane_hash_kind),
    .lane_hash_addr     (lane_hash_addr),
    .lane_hash_valid    (lane_hash_valid),
    .lane_hash_data     (lane_hash_data),
    .lane_hash_count    (lane_hash_count),
    .lane_hash_poison   (lane_hash_poison),
    .mac_valid          (mac_valid),
    .mac_stream         (mac_stream),
    .mac_header         (mac_header),
    .mac_tag            (mac_tag),
    .mac_keysw          (mac_keysw),
    .mac_ready          (mac_ready),
    .tag_pass           (tag_pass),
    .tag_fail           (tag_fail),
    /* verilator lint_off PINCONNECTEMPTY */
    .egress_tag_sent    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Counter pulses, in register order
  // ==========================================================================

  assign count_inc = {
    count_egress_tags,
    count_keysw_error,
    tag_fail,
    tag_pass,
    count_poisoned,
    count_drop_output,
    count_drop_off,
    count_drop_route,
    count_drop_spacing,
    count_flits_out,
    count_flits_in
  };

endmodule
