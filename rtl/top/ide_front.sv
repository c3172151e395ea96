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

  // slot descriptors, cycle 2
  input  logic          slot_take,
  input  logic [63:0]   slot_count_in,
  input  logic [29:0]   slot_index_in,
  input  logic [29:0]   slot_index_in_next,
  input  logic [63:0]   slot_count_out,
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
  // registers to take the payload from it in the spine cycle. Its clock
  // gate therefore needs no enable from flit_in_valid, which arrives within
  // the cycle.
  logic input_clk;

  ide_register_gate u_input_gate (
    .clk       (group_clk),
    .enable    (enable_q && ready_q && spacing_open),
    .scan_en   (scan_en),
    .clk_gated (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= flit_in_data[527:0];
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic [3:0] route_entry;

  assign route_entry   = cfg_route[4*input_flit[5:2] +: 4];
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

  logic         spine_data;
  logic [63:0]  spine_count_out;
  logic [95:0]  column_ctr_in  [4];
  logic [95:0]  column_ctr_out [4];
  logic [95:0]  column_ctr_in_q  [4];
  logic [95:0]  column_ctr_out_q [4];
  logic [3:0]   column_sched_out_q [4];
  logic [3:0]   column_use_in_q;
  logic [3:0]   column_use_out_q;
  logic [3:0]   column_sched_in_q;
  logic [3:0]   column_hash_q;
  logic [3:0]   column_hash_first_q;

  // The row toggles in the decode cycle because ignored flits take none.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      decode_row <= 1'b0;
    end else if (slot_take) begin
      decode_row <= ~decode_row;
    end
  end

  // Counter block 4n + k + 2 of slot k in flit n, with n + 1 in slots 2 and
  // 3. The counter block of a service slot is 1, its J0.
  assign column_ctr_in[0]  = {slot_count_in, decode_data ? {slot_index_in, 2'd2} : 32'd1};
  assign column_ctr_in[1]  = {slot_count_in, slot_index_in, 2'd3};
  assign column_ctr_in[2]  = {slot_count_in, slot_index_in_next, 2'd0};
  assign column_ctr_in[3]  = {slot_count_in, slot_index_in_next, 2'd1};
  assign column_ctr_out[0] = {slot_count_out, slot_index_out, 2'd2};
  assign column_ctr_out[1] = {slot_count_out, decode_data ? {slot_index_out, 2'd3} : 32'd1};
  assign column_ctr_out[2] = {slot_count_out, decode_data ? {slot_index_out_next, 2'd0} : 32'd1};
  assign column_ctr_out[3] = {slot_count_out, slot_index_out_next, 2'd1};

  // Column registers. Every slot field is registered under its column's
  // pins, so that each lane input starts at a flop beside it. The spine
  // loads every cycle, and the fields need no reset, because lanes sample
  // them only with slot_in_valid. The valid bits need no reset of their own
  // either, because a reset clears the decode registers that slot_take
  // comes from.
  //
  // The text copy follows the input register, which holds an accepted flit
  // for six cycles from the cycle after the accept, so the copy holds the
  // flit in the spine cycle. The text is zero in a service slot, except in
  // column 0, where the tag of a MAC flit makes the ingress mask the
  // expected GHASH sum. The other columns mask it behind the register with
  // a data flag of their own, which keeps the wide mask off the decode
  // register's fan-out.
  logic [3:1] column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [127:0] text;

    if (column == 0) begin : g_tag
      ide_column_register #(
        .WIDTH (131)
      ) u_register (
        .clk   (group_clk),
        .rst_n (1'b1),
        .d     ({slot_take & decode_row, slot_take & ~decode_row, slot_hash_epoch,
                 input_flit[16+128*column +: 128]}),
        .q     ({lane_slot_in_valid[column + 4], lane_slot_in_valid[column], lane_slot_in_hash_epoch[column],
                 text})
      );

      assign lane_slot_in_text[128*column +: 128] = text;
    end else begin : g_data
      ide_column_register #(
        .WIDTH (132)
      ) u_register (
        .clk   (group_clk),
        .rst_n (1'b1),
        .d     ({slot_take & decode_row, slot_take & ~decode_row, slot_hash_epoch, decode_data,
                 input_flit[16+128*column +: 128]}),
        .q     ({lane_slot_in_valid[column + 4], lane_slot_in_valid[column], lane_slot_in_hash_epoch[column],
                 column_data[column], text})
      );

      assign lane_slot_in_text[128*column +: 128] = text & {128{column_data[column]}};
    end

    ide_column_register #(
      .WIDTH (201)
    ) u_descriptor (
      .clk   (group_clk),
      .rst_n (1'b1),
      .d     ({column_ctr_in[column], column_ctr_out[column], slot_use_in[column], slot_use_out[column],
               slot_sched_in, slot_sched_out[4*column +: 4], slot_hash, slot_hash_first}),
      .q     ({column_ctr_in_q[column], column_ctr_out_q[column], column_use_in_q[column],
               column_use_out_q[column], column_sched_in_q[column], column_sched_out_q[column],
               column_hash_q[column], column_hash_first_q[column]})
    );

    assign lane_slot_in_hash_epoch[column + 4]      = lane_slot_in_hash_epoch[column];
    assign lane_slot_in_text[128*(column+4) +: 128] = lane_slot_in_text[128*column +: 128];
  end

  // In a service slot the lookup register holds the count of close 1 in
  // the spine cycle, and column 2 takes it from there.
  assign spine_data = column_data[2];

  // Lane fan-out
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    if (lane % 4 == 2) begin : g_close
      assign lane_slot_in_ctr_out[96*lane +: 96] = {spine_data ? column_ctr_out_q[2][95:32] : slot_count_out,
                                                    column_ctr_out_q[2][31:0]};
    end else begin : g_slot
      assign lane_slot_in_ctr_out[96*lane +: 96] = column_ctr_out_q[lane % 4];
    end

    assign lane_slot_in_ctr_in[96*lane +: 96]  = column_ctr_in_q[lane % 4];
    assign lane_slot_in_use_in[lane]           = column_use_in_q[lane % 4];
    assign lane_slot_in_use_out[lane]          = column_use_out_q[lane % 4];
    assign lane_slot_in_sched_in[lane]         = column_sched_in_q[lane % 4];
    assign lane_slot_in_sched_out[4*lane +: 4] = column_sched_out_q[lane % 4];
    assign lane_slot_in_hash[lane]             = column_hash_q[lane % 4];
    assign lane_slot_in_hash_first[lane]       = column_hash_first_q[lane % 4];
  end

  // J0 count of egress close 0, for the count update
  always_ff @(posedge group_clk) begin
    spine_count_out <= slot_count_out;
  end

  assign spine_close_count = spine_count_out;

  // ==========================================================================
  // Counter pulses
  // ==========================================================================

  assign count_flits_in     = input_valid;
  assign count_drop_spacing = drop_spacing_q;
  assign count_drop_off     = drop_off_q;
  assign count_drop_route   = decode_data & ~decode_routed;

endmodule
