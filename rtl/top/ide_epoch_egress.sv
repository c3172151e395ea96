// ============================================================================
// ide_epoch_egress.sv  egress epoch state and close selection
// ============================================================================

module ide_epoch_egress (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // route lookup, cycle 1
  input  logic [2:0]   lookup_stream,
  input  logic         lookup_mac,

  // join and close of the flit in lookup, cycle 1
  input  logic         lookup_join,
  input  logic         lookup_close,

  // decode register, cycle 2
  input  logic [2:0]   decode_stream,

  // egress key state
  input  logic [7:0]   key_out_set,
  input  logic [7:0]   key_out_pend_valid,
  input  logic [7:0]   key_load_busy_out,
  input  logic [7:0]   switch_request,

  // egress tags still to be sent
  input  logic         mac_taken,
  input  logic [2:0]   mac_stream,
  input  logic [7:0]   keysw_pending,

  // J0 count of close 0, held in the spine, cycle 3
  input  logic [63:0]  spine_close_count,

  // epoch of the decoded data flit
  output logic         stream_first,
  output logic         stream_set,
  output logic [63:0]  stream_count,
  output logic [29:0]  stream_index,
  output logic [29:0]  stream_index_next,
  output logic [1:0]   stream_epoch,
  output logic [63:0]  second_count,

  // closes
  output logic         close_valid_0,
  output logic [2:0]   close_stream_0,
  output logic [1:0]   close_epoch_0,
  output logic         close_set_0,
  output logic [1:0]   close_number_0,
  output logic         close_keysw_0,
  output logic         close_valid_1,
  output logic [2:0]   close_stream_1,
  output logic [1:0]   close_epoch_1,
  output logic         close_set_1,
  output logic [1:0]   close_number_1,
  output logic         close_keysw_1,

  // key switches
  output logic [7:0]   switch_out,
  output logic [7:0]   keysw_direct,
  output logic [7:0]   keysw_direct_set
);

  // ==========================================================================
  // Stream state
  // ==========================================================================

  logic [7:0]  open;
  logic [7:0]  epoch_set;
  logic [63:0] count     [8];
  logic [29:0] index     [8];
  logic [1:0]  epoch     [8];
  logic [1:0]  waiting   [8];
  logic [7:0]  older     [8];
  logic [7:0]  oldest_first;
  logic [7:0]  oldest_second;

  // ==========================================================================
  // Lookup register
  // ==========================================================================

  // A MAC flit uses the lookup for the counts of its closes: that of the
  // oldest open epoch in cycle 1, so that it is in the lookup register with
  // the close, and that of the second oldest in cycle 2, for the lanes in
  // cycle 3. The order of open epochs is settled by then, because the flit
  // before is at least seven cycles back.
  logic       decode_join;
  logic       decode_close;
  logic       selected_open;
  logic       selected_set;
  logic       selected_key_set;
  logic [2:0] lookup_index;
  logic [2:0] first_index;
  logic [2:0] second_index;

  always_comb begin
    first_index  = 3'd0;
    second_index = 3'd0;
    for (int stream = 0; stream < 8; stream++) begin
      first_index  = first_index | ({3{oldest_first[stream]}} & 3'(stream));
      second_index = second_index | ({3{oldest_second[stream]}} & 3'(stream));
    end
  end

  assign lookup_index = decode_close ? second_index : (lookup_mac ? first_index : lookup_stream);

  // The count and the flit index are held inverted, so that the flops'
  // inverted outputs drive the spine.
  logic [63:0] stream_count_n;
  logic [29:0] stream_index_n;

  // Own copies of the decode cycle's join and close, beside the state
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      decode_join  <= 1'b0;
      decode_close <= 1'b0;
    end else begin
      decode_join  <= lookup_join;
      decode_close <= lookup_close;
    end
  end

  always_ff @(posedge group_clk) begin
    selected_open    <= open[lookup_index];
    selected_set     <= epoch_set[lookup_index];
    selected_key_set <= key_out_set[lookup_index];
    stream_count_n <= ~count[lookup_index];
    stream_index_n <= ~index[lookup_index];
    stream_epoch   <= epoch[lookup_index];
  end

  assign stream_count = ~stream_count_n;
  assign stream_index = ~stream_index_n;

  assign stream_first      = ~selected_open;
  assign stream_set        = selected_open ? selected_set : selected_key_set;
  assign stream_index_next = stream_index + 30'd1;

  // ==========================================================================
  // Age order of open epochs
  // ==========================================================================

  // older[j][i] is set when stream j opened its epoch before stream i
  logic [7:0] older_column     [8];
  logic [7:0] first_candidate;
  logic [7:0] second_candidate;

  for (genvar stream = 0; stream < 8; stream++) begin : g_age
    for (genvar other = 0; other < 8; other++) begin : g_other
      assign older_column[stream][other] = older[other][stream];
    end

    assign first_candidate[stream]  = open[stream] & ~|(open & older_column[stream]);
    assign second_candidate[stream] = open[stream] & ~first_candidate[stream]
                                    & ~|(open & ~first_candidate & older_column[stream]);
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      oldest_first  <= 8'h00;
      oldest_second <= 8'h00;
    end else begin
      oldest_first  <= first_candidate;
      oldest_second <= second_candidate;
    end
  end

  // ==========================================================================
  // Close selection
  // ==========================================================================

  logic [7:0] idle;
  logic [7:0] sending;
  logic [7:0] switch_ready;
  logic [7:0] direct;
  logic       pairs_full;
  logic       hold_first;
  logic       hold_second;
  logic [7:0] closing_first;
  logic [7:0] closing_second;
  logic [7:0] closed;

  for (genvar stream = 0; stream < 8; stream++) begin : g_idle
    assign sending[stream] = (waiting[stream] != 2'd0);
    assign idle[stream]    = ~sending[stream] & ~keysw_pending[stream];
  end

  // With both tag pairs taken, an epoch whose stream still has a MAC flit to
  // send stays open, and so does the second close behind it. Closing it
  // without a MAC flit would advance the epoch number onto the waiting one.
  // The decision is registered from the candidates; a pair freed in the
  // meantime only leaves an epoch open one MAC flit longer.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      hold_first  <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      hold_first  <= pairs_full & |(first_candidate & sending);
      hold_second <= pairs_full & |((first_candidate | second_candidate) & sending);
    end
  end

  assign closing_first  = hold_first ? 8'h00 : oldest_first;
  assign closing_second = hold_second ? 8'h00 : oldest_second;

  // The two oldest epochs close, and a requested switch is taken at the
  // stream's close. A switch waits while the stream still has a key-switch
  // flit to send, because the reassembly holds one such flit a stream. The
  // pending bit reaches this point at most four cycles after the request,
  // and closes are at least seven cycles apart. A stream with no open epoch
  // switches at once, but only with no MAC flit left to send either, because
  // its key-switch flit must not overtake one. A closed stream has none
  // waiting when its close takes no tag pair, since its epoch would
  // otherwise have been held.
  assign switch_ready = switch_request & key_out_pend_valid & ~key_load_busy_out & ~keysw_pending;
  assign direct       = switch_ready & ~open & idle;

  assign close_valid_0 = decode_close & |closing_first;
  assign close_valid_1 = decode_close & |closing_second;
  assign close_keysw_0 = |(closing_first & switch_ready);
  assign close_keysw_1 = |(closing_second & switch_ready);

  assign switch_out = decode_close ? (((closing_first | closing_second) & switch_ready) | direct) : 8'h00;

  // One-hot multiplexers for the closed epochs. The count of close 0 is in
  // the lookup register, and only the epoch number of close 1 is needed now.
  always_comb begin
    close_epoch_0  = 2'd0;
    close_epoch_1  = 2'd0;
    close_number_1 = 2'd0;
    second_count   = 64'd0;

    for (int stream = 0; stream < 8; stream++) begin
      close_epoch_0  = close_epoch_0  | ({2{oldest_first[stream]}} & epoch[stream]);
      close_epoch_1  = close_epoch_1  | ({2{oldest_second[stream]}} & epoch[stream]);
      close_number_1 = close_number_1 | ({2{oldest_second[stream]}} & count[stream][1:0]);
      second_count   = second_count | ({64{oldest_second[stream]}} & count[stream]);
    end
  end

  assign close_stream_0 = first_index;
  assign close_stream_1 = second_index;
  assign close_number_0 = stream_count[1:0];

  assign close_set_0 = |(oldest_first & epoch_set);
  assign close_set_1 = |(oldest_second & epoch_set);

  // ==========================================================================
  // Tag pairs
  // ==========================================================================

  // The tag unit's pair allocation, repeated here from the same events. A
  // MAC flit with closes takes a pair in the cycle after the close if one is
  // free, and the pair is released with the last MAC flit sent from it.
  logic       close_last;
  logic       close_two_last;
  logic [7:0] closed_last;
  logic       take;
  logic [7:0] taken;
  logic       allocate_pair;
  logic [1:0] pair_used;
  logic [1:0] pair_two;
  logic       head_pair;
  logic       head_half;
  logic       head_last;

  assign take       = close_last & ~pair_used[allocate_pair];
  assign taken      = take ? closed_last : 8'h00;
  assign pairs_full = pair_used[allocate_pair];
  assign head_last  = head_half | ~pair_two[head_pair];

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      close_last     <= 1'b0;
      close_two_last <= 1'b0;
      closed_last    <= 8'h00;
      allocate_pair  <= 1'b0;
      pair_used      <= 2'b00;
      pair_two       <= 2'b00;
      head_pair      <= 1'b0;
      head_half      <= 1'b0;
    end else begin
      close_last     <= close_valid_0;
      close_two_last <= close_valid_1;
      closed_last    <= closed;

      if (take) begin
        allocate_pair            <= ~allocate_pair;
        pair_used[allocate_pair] <= 1'b1;
        pair_two[allocate_pair]  <= close_two_last;
      end

      if (mac_taken) begin
        if (head_last) begin
          pair_used[head_pair] <= 1'b0;
          head_pair            <= ~head_pair;
        end
        head_half <= ~head_last;
      end
    end
  end

  // ==========================================================================
  // Key-switch flits without a MAC flit
  // ==========================================================================

  // A close that switches sends its key-switch flit after its MAC flit, and
  // one that takes no pair sends it directly in the cycle after the close,
  // when the pair decision is made. The switched stream's new set is then
  // current already.
  logic [7:0] switched_last;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      switched_last <= 8'h00;
    end else begin
      switched_last <= closed & switch_ready;
    end
  end

  assign keysw_direct     = (decode_close ? direct : 8'h00) | (take ? 8'h00 : switched_last);
  assign keysw_direct_set = key_out_set ^ ~switched_last;

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [7:0]  joined;
  logic [7:0]  mac_sent;
  logic [7:0]  count_clear;
  logic [7:0]  count_advance_0;
  logic [7:0]  count_advance_1;
  logic [63:0] advanced_0;
  logic [63:0] advanced_1;

  assign closed   = decode_close ? (closing_first | closing_second) : 8'h00;
  assign joined   = decode_join ? (8'h01 << decode_stream) : 8'h00;
  assign mac_sent = mac_taken ? (8'h01 << mac_stream) : 8'h00;

  // The count update waits a cycle and takes the closed counts from the spine
  // and lookup registers, to keep the incrementers off the close selection
  // path.
  assign advanced_0 = spine_close_count + 64'd1;
  assign advanced_1 = stream_count + 64'd1;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      count_clear     <= 8'h00;
      count_advance_0 <= 8'h00;
      count_advance_1 <= 8'h00;
    end else begin
      count_clear     <= switch_out;
      count_advance_0 <= (decode_close & ~close_keysw_0) ? closing_first : 8'h00;
      count_advance_1 <= (decode_close & ~close_keysw_1) ? closing_second : 8'h00;
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_stream
    logic        count_clk;
    logic        index_clk;
    logic [63:0] count_value;
    logic [29:0] index_value;

    // The count and the flit index change only at events of their stream,
    // so they sit behind clock gates, which a reset opens.
    ide_register_gate u_count_gate (
      .clk       (group_clk),
      .enable    (!core_rst_n || count_clear[stream] || count_advance_0[stream] || count_advance_1[stream]),
      .scan_en   (scan_en),
      .clk_gated (count_clk)
    );

    ide_register_gate u_index_gate (
      .clk       (group_clk),
      .enable    (!core_rst_n || joined[stream] || closed[stream]),
      .scan_en   (scan_en),
      .clk_gated (index_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n || count_clear[stream]) begin
        count_value <= 64'd0;
      end else begin
        count_value <= count_advance_0[stream] ? advanced_0 : advanced_1;
      end
    end

    always_ff @(posedge index_clk) begin
      if (!core_rst_n || closed[stream]) begin
        index_value <= 30'd0;
      end else begin
        index_value <= stream_index_next;
      end
    end

    assign count[stream] = count_value;
    assign index[stream] = index_value;

    always_ff @(posedge group_clk) begin
      if (!core_rst_n) begin
        open[stream]      <= 1'b0;
        epoch_set[stream] <= 1'b0;
        epoch[stream]     <= 2'd0;
        waiting[stream]   <= 2'd0;
        older[stream]     <= 8'h00;
      end else begin
        if (joined[stream]) begin
          open[stream]  <= 1'b1;

          if (!selected_open) begin
            epoch_set[stream] <= stream_set;
            older[stream]     <= 8'h00;
          end
        end

        // A stream opening its epoch is younger than every open one
        if (decode_join & ~selected_open & ~joined[stream]) begin
          older[stream][decode_stream] <= open[stream];
        end

        // The bank entry advances at every close, key switch or not, to keep
        // a new epoch off the entry of the last one.
        if (closed[stream]) begin
          open[stream]  <= 1'b0;
          epoch[stream] <= epoch[stream] + 2'd1;
        end

        // MAC flits still to send, one per close that took a tag entry
        if (taken[stream] & ~mac_sent[stream]) begin
          waiting[stream] <= waiting[stream] + 2'd1;
        end else if (mac_sent[stream] & ~taken[stream]) begin
          waiting[stream] <= waiting[stream] - 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && !test_mode) begin
      for (int stream = 0; stream < 8; stream++) begin
        assert (!ide_check_pkg::reset_seen || !(mac_sent[stream] && waiting[stream] == 2'd0 && !taken[stream]));
      end
    end
  end

endmodule
