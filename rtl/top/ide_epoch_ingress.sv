// ============================================================================
// ide_epoch_ingress.sv  ingress epoch state and key switch
// ============================================================================

module ide_epoch_ingress (
  input  logic        group_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // decode register, cycle 2
  input  logic        decode_data,
  input  logic        decode_mac,
  input  logic        decode_keysw,
  input  logic [1:0]  decode_epoch,
  input  logic        decode_poison,
  input  logic        decode_set,
  input  logic        decode_row,

  // ingress key state
  input  logic        key_in_cur_valid,
  input  logic        key_in_pend_valid,
  input  logic        key_in_set,
  input  logic        key_load_busy_in,

  // epoch of the decoded flit
  output logic [63:0] epoch_count,
  output logic [29:0] epoch_index,
  output logic [29:0] epoch_index_next,
  output logic [2:0]  epoch_id,
  output logic        epoch_join,
  output logic        epoch_first,
  output logic        epoch_row_first,

  // close by a MAC flit
  output logic        close_valid,
  output logic [6:0]  close_flits,
  output logic        close_last_row,
  output logic        close_bad,

  // key-switch flit
  output logic        switch_in,
  output logic        switch_error
);

  logic [1:0] row_first;
  logic       last_row;
  logic       framing_bad;
  logic       header_mismatch;
  logic       length_good;
  logic       switch_legal;

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  assign header_mismatch = (decode_epoch != epoch_count[1:0]) | (decode_set != key_in_set);

  // Data flit
  assign epoch_join       = decode_data & key_in_cur_valid;
  assign epoch_first      = &row_first;
  assign epoch_row_first  = row_first[decode_row];
  assign epoch_index_next = epoch_index + 30'd1;

  // MAC flit
  assign close_valid    = decode_mac & key_in_cur_valid;
  assign close_flits    = (|epoch_index[29:7]) ? 7'h7F : epoch_index[6:0];
  assign length_good    = (close_flits[6:4] == 3'b011) | (close_flits == 7'd64);
  assign close_bad      = framing_bad | header_mismatch | decode_poison | ~length_good;
  assign close_last_row = last_row;

  // Key-switch flit. Data flits that came with no current key opened no epoch
  // and do not block the switch.
  assign switch_legal = (epoch_first | ~key_in_cur_valid) & key_in_pend_valid & ~key_load_busy_in;
  assign switch_in    = decode_keysw & switch_legal;
  assign switch_error = decode_keysw & ~switch_legal;

  // ==========================================================================
  // Epoch state
  // ==========================================================================

  // The count and the flit index sit behind clock gates, which a reset opens.
  logic count_clk;
  logic index_clk;

  ide_register_gate u_count_gate (
    .clk       (group_clk),
    .enable    (!core_rst_n || close_valid || switch_in),
    .scan_en   (scan_en),
    .clk_gated (count_clk)
  );

  ide_register_gate u_index_gate (
    .clk       (group_clk),
    .enable    (!core_rst_n || epoch_join || close_valid || switch_in),
    .scan_en   (scan_en),
    .clk_gated (index_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n || switch_in) begin
      epoch_count <= 64'd0;
    end else begin
      epoch_count <= epoch_count + 64'd1;
    end
  end

  always_ff @(posedge index_clk) begin
    if (!core_rst_n || close_valid || switch_in) begin
      epoch_index <= 30'd0;
    end else begin
      epoch_index <= epoch_index_next;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      epoch_id    <= 3'd0;
      row_first   <= 2'b11;
      last_row    <= 1'b0;
      framing_bad <= 1'b0;
    end else begin
      if (epoch_join) begin
        row_first[decode_row] <= 1'b0;
        last_row              <= decode_row;
        framing_bad           <= framing_bad | header_mismatch;
      end

      if (close_valid) begin
        epoch_id <= epoch_id + 3'd1;
      end

      if (close_valid | switch_in) begin
        row_first   <= 2'b11;
        framing_bad <= 1'b0;
      end
    end
  end

endmodule
