// ============================================================================
// ide_front.sv  flit input, decode and spine registers
// ============================================================================

module ide_front (
  input  logic          group_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // flit input, CRC bits not used
  input  logic          flit_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [543:0]  flit_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  input  logic          cfg_enable,
  input  logic          engine_ready,
  input  logic [63:0]   cfg_route,

  // route lookup, cycle 1
  output logic          lookup_valid,
  output logic          lookup_data,
  output logic          lookup_routed,
  output logic          lookup_poison,
  output logic [2:0]    lookup_stream,
  output logic          lookup_mac,

  // decode register, cycle 2
  output logic          decode_data,
  output logic          decode_mac,
  output logic          decode_keysw,
  output logic [15:0]   decode_header,
  output logic          decode_routed,
  output logic [2:0]    decode_stream,
  output logic          decode_row,

  // ingress key state
  input  logic          key_in_cur_valid,
  input  logic          key_in_pend_valid,
  input  logic          key_load_busy_in,

  // slot descriptors, cycle 2
  output logic          decode_take,
  input  logic [63:0]   slot_count_in,
  input  logic [29:0]   slot_index_in,
  input  logic [29:0]   slot_index_in_next,
  input  logic [63:0]   slot_count_out,
  input  logic [63:0]   slot_count_second,
  input  logic [29:0]   slot_index_out,
  input  logic [29:0]   slot_index_out_next,
  input  logic [3:0]    slot_use_in,
  input  logic [3:0]    slot_use_out,
  input  logic          slot_sched_in,
  input  logic [15:0]   slot_sched_out,
  input  logic          slot_hash,
  input  logic          slot_hash_first,
  input  logic          slot_hash_epoch,

  // spine, cycle 3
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
  output logic [63:0]   spine_close_count,

  // flit record from epoch control, cycle 2
  input  logic          record_forward,
  input  logic          record_step,
  input  logic          record_poison,
  input  logic [15:0]   record_header,
  input  logic [1:0]    record_epoch,
  input  logic          record_set,
  input  logic          record_first,
  input  logic          record_out_mask,

  // flit record to the reassembly, cycle 3
  output logic          record_push_q,
  output logic          record_forward_q,
  output logic          record_step_q,
  output logic          record_poison_q,
  output logic [15:0]   record_header_q,
  output logic [2:0]    record_stream_q,
  output logic [1:0]    record_epoch_q,
  output logic          record_set_q,
  output logic          record_first_q,
  output logic          record_row_q,
  output logic          record_in_mask_q,
  output logic          record_out_mask_q,

  // counter pulses
  output logic          count_flits_in,
  output logic          count_drop_spacing,
  output logic          count_drop_off,
  output logic          count_drop_route
);

  // ==========================================================================
  // Input register and spacing rule
  // ==========================================================================

  logic         enable_q;
  logic         ready_q;
  logic [2:0]   spacing_count;
  logic         spacing_open;
  logic         accept;
  logic         input_valid;
  logic [527:0] input_flit;
  logic         drop_spacing_q;
  logic         drop_off_q;

  assign spacing_open = (spacing_count == 3'd7);
  assign accept       = flit_in_valid & enable_q & ready_q & spacing_open;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      enable_q       <= 1'b0;
      ready_q        <= 1'b0;
      spacing_count  <= 3'd7;
      input_valid    <= 1'b0;
      drop_spacing_q <= 1'b0;
      drop_off_q     <= 1'b0;
    end else begin
      enable_q       <= cfg_enable;
      ready_q        <= engine_ready;
      input_valid    <= accept;
      drop_spacing_q <= flit_in_valid & enable_q & ready_q & ~spacing_open;
      drop_off_q     <= flit_in_valid & ~(enable_q & ready_q);

      if (accept) begin
        spacing_count <= 3'd1;
      end else if (!spacing_open) begin
        spacing_count <= spacing_count + 3'd1;
      end
    end
  end

  // The register follows the input while a flit could be accepted and holds
  // an accepted one for at least seven cycles, long enough for the column
  // registers to take the payload from it in two beats, in cycles 1 and 2.
  // Its clock gate therefore needs no enable from flit_in_valid, which
  // arrives within the cycle.
  logic input_clk;

  ide_register_gate u_input_gate (
    .clk       (group_clk),
    .enable    (enable_q && ready_q && spacing_open),
    .scan_en   (scan_en),
    .clk_gated (input_clk)
  );

  // The routing table is read here with the input, so that the lookup
  // starts from flops
  logic [3:0] input_route;

  always_ff @(posedge input_clk) begin
    input_flit  <= flit_in_data[527:0];
    input_route <= cfg_route[4*flit_in_data[5:2] +: 4];
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic [3:0] route_entry;

  assign route_entry   = input_route;
  assign lookup_valid  = input_valid;
  assign lookup_data   = (input_flit[1:0] == 2'd0);
  assign lookup_routed = route_entry[3];
  assign lookup_poison = input_flit[8];
  assign lookup_stream = route_entry[2:0];
  assign lookup_mac    = (input_flit[1:0] == 2'd1);

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      decode_data  <= 1'b0;
      decode_mac   <= 1'b0;
      decode_keysw <= 1'b0;
    end else begin
      decode_data  <= input_valid & (input_flit[1:0] == 2'd0);
      decode_mac   <= input_valid & (input_flit[1:0] == 2'd1);
      decode_keysw <= input_valid & (input_flit[1:0] == 2'd2);
    end
  end

  // Loaded every cycle from the held input register
  always_ff @(posedge group_clk) begin
    decode_header <= input_flit[15:0];
    decode_routed <= route_entry[3];
    decode_stream <= route_entry[2:0];
  end

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  logic [1:0]   spine_data;
  logic [95:0]  spine_ctr_out_2;
  logic [63:0]  spine_count_out;
  logic [29:0]  spine_index_out;
  logic [29:0]  spine_index_out_next;
  logic [95:0]  spine_ctr_in  [4];
  logic [95:0]  spine_ctr_out [4];
  logic [3:0]   spine_use_in;
  logic [3:0]   spine_use_out;
  logic         spine_sched_in;
  logic [15:0]  spine_sched_out;
  logic         spine_hash;
  logic         spine_hash_first;

  // Ignored flits (a key-switch flit not taken, a MAC flit with no ingress
  // key, type 3) take no row and send no slots. The decision is repeated
  // here from the same registers as in epoch control, which stands in the
  // spine, so that the valid bits leave for lane column 3 from the west
  // column without a round trip. The ingress epoch is open from its first
  // joined data flit to its close or key switch.
  logic epoch_open;
  logic take_close;
  logic take_switch;

  assign take_close  = decode_mac & key_in_cur_valid;
  assign take_switch = decode_keysw & (~epoch_open | ~key_in_cur_valid) & key_in_pend_valid & ~key_load_busy_in;
  assign decode_take = decode_data | take_close | take_switch;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      epoch_open <= 1'b0;
    end else if (take_close | take_switch) begin
      epoch_open <= 1'b0;
    end else if (decode_data & key_in_cur_valid) begin
      epoch_open <= 1'b1;
    end
  end

  // The row toggles in the decode cycle because ignored flits take none.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      decode_row <= 1'b0;
    end else if (decode_take) begin
      decode_row <= ~decode_row;
    end
  end

  // The spine loads every cycle and needs no reset, because lanes sample it
  // only with slot_in_valid.
  always_ff @(posedge group_clk) begin
    spine_use_in     <= decode_data ? slot_use_in : {3'b000, take_close};
    spine_use_out    <= slot_use_out;
    spine_sched_in   <= slot_sched_in;
    spine_sched_out  <= slot_sched_out;
    spine_hash       <= slot_hash;
    spine_hash_first <= slot_hash_first;
  end

  // Egress counter fields shared by the columns are registered once. They
  // come from the lookup register of epoch control, so they are known only
  // in cycle 2. The counter block of a service slot is 1, its J0.
  always_ff @(posedge group_clk) begin
    spine_count_out      <= slot_count_out;
    spine_ctr_out_2      <= decode_data ? {slot_count_out, slot_index_out_next, 2'd0}
                                        : {slot_count_second, 32'd1};
    spine_index_out      <= slot_index_out;
    spine_index_out_next <= slot_index_out_next;
  end

  // Counter block 4n + k + 2 of slot k in flit n, with n + 1 in slots 2 and
  // 3. In a service slot column 1 takes the count of close 0 and column 2
  // that of close 1, whose block is formed ahead of its spine register.
  assign spine_ctr_out[0] = {spine_count_out, spine_index_out, 2'd2};
  assign spine_ctr_out[1] = {spine_count_out, spine_data[1] ? {spine_index_out, 2'd3} : 32'd1};
  assign spine_ctr_out[2] = spine_ctr_out_2;
  assign spine_ctr_out[3] = {spine_count_out, spine_index_out_next, 2'd1};

  // Lane fan-out
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_slot_in_ctr_in[96*lane +: 96]    = spine_ctr_in[lane % 4];
    assign lane_slot_in_ctr_out[96*lane +: 96]   = spine_ctr_out[lane % 4];
    assign lane_slot_in_use_in[lane]             = spine_use_in[lane % 4];
    assign lane_slot_in_use_out[lane]            = spine_use_out[lane % 4];
    assign lane_slot_in_sched_in[lane]           = spine_sched_in;
    assign lane_slot_in_sched_out[4*lane +: 4]   = spine_sched_out[4*(lane % 4) +: 4];
    assign lane_slot_in_hash[lane]               = spine_hash;
    assign lane_slot_in_hash_first[lane]         = spine_hash_first;
  end

  // ==========================================================================
  // Column registers
  // ==========================================================================

  // The text and the ingress counter fields cross the block in two beats of
  // half their width. The input register holds the flit, and the ingress
  // count and flit index change only at the end of a decode cycle, so both
  // are settled in cycle 1. The low half crosses in cycle 1 and the high
  // half in cycle 2, and the column register under the lanes shifts the
  // first beat down, so that the lanes see the same inputs in the spine
  // cycle as from one beat. Each beat has a flag register of its own, to
  // keep its fan-out short, and the bus is zero outside the two beats.
  logic        ingress_first;
  logic        ingress_second;
  logic [61:0] ingress_low;
  logic [61:0] ingress_high;
  logic [61:0] ingress_beat;

  ide_column_register u_ingress_first (
    .clk   (group_clk),
    .rst_n (1'b1),
    .d     (accept),
    .q     (ingress_first)
  );

  ide_column_register u_ingress_second (
    .clk   (group_clk),
    .rst_n (1'b1),
    .d     (ingress_first),
    .q     (ingress_second)
  );

  assign ingress_low  = {slot_count_in[31:0], slot_index_in[14:0], slot_index_in_next[14:0]};
  assign ingress_high = {slot_count_in[63:32], slot_index_in[29:15], slot_index_in_next[29:15]};
  assign ingress_beat = (ingress_low & {62{ingress_first}}) | (ingress_high & {62{ingress_second}});

  // The valid bits, the epoch parity and the data flag are the same for
  // every column, and each column has copies of its own, so that the
  // lanes' long setup from slot_in_valid and the counter block selects
  // start under their pins. The valid bits need no reset of their own,
  // because a reset clears the decode registers that decode_take comes
  // from.
  //
  // The text is zero in a service slot, except in column 0, where the tag
  // of a MAC flit makes the ingress mask the expected GHASH sum. The beat
  // flags of a masked column are set for data flits only, so the mask is
  // applied ahead of the column register.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         text_first;
    logic         text_second;
    logic [63:0]  text_beat;
    logic [46:0]  ingress_column;
    logic [93:0]  ingress;
    logic [63:0]  count_in;
    logic [29:0]  index_in;

    if (column == 0) begin : g_tag
      ide_column_register u_first (
        .clk   (group_clk),
        .rst_n (1'b1),
        .d     (accept),
        .q     (text_first)
      );
    end else begin : g_mask
      ide_column_register u_first (
        .clk   (group_clk),
        .rst_n (1'b1),
        .d     (accept & (flit_in_data[1:0] == 2'd0)),
        .q     (text_first)
      );
    end

    ide_column_register u_second (
      .clk   (group_clk),
      .rst_n (1'b1),
      .d     (text_first),
      .q     (text_second)
    );

    assign text_beat = (input_flit[16+128*column +: 64] & {64{text_first}})
                     | (input_flit[80+128*column +: 64] & {64{text_second}});

    ide_split_register u_text (
      .clk  (group_clk),
      .beat (text_beat),
      .q    (lane_slot_in_text[128*column +: 128])
    );

    ide_column_register #(
      .WIDTH (3)
    ) u_register (
      .clk   (group_clk),
      .rst_n (1'b1),
      .d     ({decode_take & decode_row, decode_take & ~decode_row, slot_hash_epoch}),
      .q     ({lane_slot_in_valid[column + 4], lane_slot_in_valid[column], lane_slot_in_hash_epoch[column]})
    );

    // Columns 0 and 1 take the flit index, 2 and 3 the next one
    if (column < 2) begin : g_index
      assign ingress_column = {ingress_beat[61:30], ingress_beat[29:15]};
    end else begin : g_index_next
      assign ingress_column = {ingress_beat[61:30], ingress_beat[14:0]};
    end

    ide_split_register #(
      .WIDTH (47)
    ) u_ingress (
      .clk  (group_clk),
      .beat (ingress_column),
      .q    (ingress)
    );

    assign count_in = {ingress[93:62], ingress[46:15]};
    assign index_in = {ingress[61:47], ingress[14:0]};

    if (column < 2) begin : g_data
      ide_column_register u_register (
        .clk   (group_clk),
        .rst_n (1'b1),
        .d     (decode_data),
        .q     (spine_data[column])
      );
    end

    // Ingress counter block
    if (column == 0) begin : g_ctr_close
      assign spine_ctr_in[column] = {count_in, spine_data[0] ? {index_in, 2'd2} : 32'd1};
    end else begin : g_ctr
      assign spine_ctr_in[column] = {count_in, index_in, 2'(column + 2)};
    end

    assign lane_slot_in_hash_epoch[column + 4]      = lane_slot_in_hash_epoch[column];
    assign lane_slot_in_text[128*(column+4) +: 128] = lane_slot_in_text[128*column +: 128];
  end

  // J0 count of egress close 0, for the count update
  assign spine_close_count = spine_count_out;

  // ==========================================================================
  // Record and key-switch registers
  // ==========================================================================

  // Epoch control stands in the spine and the reassembly in the east
  // column. The record passes between them through these registers, so
  // that each way crosses the block in a cycle of its own, and is pushed a
  // cycle after the spine load. The key-switch registers stand in epoch
  // control.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      record_push_q <= 1'b0;
    end else begin
      record_push_q <= decode_take;
    end
  end

  always_ff @(posedge group_clk) begin
    record_forward_q   <= record_forward;
    record_step_q      <= record_step;
    record_poison_q    <= record_poison;
    record_header_q    <= record_header;
    record_stream_q    <= decode_stream;
    record_epoch_q     <= record_epoch;
    record_set_q       <= record_set;
    record_first_q     <= record_first;
    record_row_q       <= decode_row;
    record_in_mask_q   <= take_close;
    record_out_mask_q  <= record_out_mask;
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================

  assign count_flits_in     = input_valid;
  assign count_drop_spacing = drop_spacing_q;
  assign count_drop_off     = drop_off_q;
  assign count_drop_route   = decode_data & ~decode_routed;

endmodule
