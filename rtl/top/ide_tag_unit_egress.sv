// ============================================================================
// ide_tag_unit_egress.sv  egress tag entries, poison and MAC flits
// ============================================================================

// The four entries form two pairs, one pair per MAC flit that closes an
// egress epoch, allocated and released in close order. Close 0 takes entry 0
// of the pair and close 1 entry 1, so each tag register loads its own mask
// port. The MAC flit carries the tag register XOR the entry's work register.
//
// Epoch control keeps its own copy of the allocation, to hold epochs open
// while both pairs are taken, and sees each MAC flit two cycles after its
// insertion, through the registers that carry it to the west column. The
// allocation here frees a pair from its last MAC flit delayed by the same
// two cycles, so that both copies take the same closes and MAC flits in the
// same cycles and decide every close alike. An entry stops being ready as
// soon as its MAC flit is sent.
//
// A tag waits until every ingress check open at its close has completed. It
// is poisoned by the stream's open-epoch flop at the close, by a failed check
// of an ingress id that its flits carry, or by the lanes. A MAC flit that
// finds both pairs taken, which needs several short ingress epochs in a row,
// gets no entry, and the next tag of each of its streams goes out poisoned.

module ide_tag_unit_egress (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         check_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // epoch events
  input  logic         aad_out_valid,
  input  logic [2:0]   aad_out_stream,
  input  logic         aad_out_first,
  input  logic [2:0]   aad_out_in_id,
  input  logic         out_close_valid,
  input  logic         out_close_valid_1,
  input  logic [2:0]   out_close_stream,
  input  logic [2:0]   out_close_stream_1,
  input  logic [1:0]   out_close_epoch,
  input  logic [1:0]   out_close_epoch_1,
  input  logic         out_close_set,
  input  logic         out_close_set_1,
  input  logic [15:0]  out_close_header,
  input  logic [15:0]  out_close_header_1,
  input  logic         out_close_keysw,
  input  logic         out_close_keysw_1,
  input  logic [2:0]   out_close_in_id,
  input  logic         out_mask_valid,
  input  logic [127:0] out_mask,
  input  logic [127:0] out_mask_1,

  // ingress check results
  input  logic         check_valid,
  input  logic         check_fail,
  input  logic [2:0]   check_id,
  input  logic [5:0]   checks_waiting_next,
  input  logic [2:0]   close_id_next,

  // engine
  input  logic         finish_valid,
  input  logic [2:0]   finish_entry,
  input  logic         poison_valid,
  input  logic [1:0]   poison_entry,
  output logic [1:0]   head_select,
  input  logic [127:0] work_head,
  output logic         close_keep,
  output logic         close_pair,
  output logic [1:0]   entry_two,
  output logic [15:0]  entry_key,
  output logic [19:0]  entry_address,
  output logic [1:0]   lanes_ready,

  // MAC flit
  output logic         mac_valid,
  output logic [2:0]   mac_stream,
  output logic [15:0]  mac_header,
  output logic [127:0] mac_tag,
  output logic         mac_keysw,
  input  logic         mac_ready
);

  localparam int LANE_WAIT  = 48;
  localparam int MASK_DEPTH = 8;

  logic       fail_now;
  logic [7:0] fail_select;

  assign fail_now    = check_valid & check_fail;
  assign fail_select = 8'd1 << check_id;

  // ==========================================================================
  // Streams: ingress ids of the open epoch, open-epoch poison, lost closes
  // ==========================================================================

  logic [7:0] stream_ids [8];
  logic [7:0] ids_next   [8];
  logic [7:0] stream_poison;
  logic [7:0] stream_lost;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ids_next[s] = stream_ids[s];
      if (aad_out_valid && (aad_out_stream == 3'(s))) begin
        ids_next[s] = (aad_out_first ? 8'd0 : stream_ids[s]) | (8'd1 << aad_out_in_id);
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      stream_poison <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        stream_ids[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        stream_ids[s] <= ids_next[s];
        if (aad_out_valid && aad_out_first && (aad_out_stream == 3'(s))) begin
          stream_poison[s] <= fail_now & ids_next[s][check_id];
        end else if (fail_now && ids_next[s][check_id]) begin
          stream_poison[s] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pair allocation
  // ==========================================================================

  logic       close_any;
  logic       take;
  logic [1:0] pair_used;
  logic       release_pair;
  logic [1:0] free_valid;
  logic [1:0] free_pair;
  logic [1:0] pair_two;
  logic [1:0] pair_masked;
  logic [5:0] pair_wait  [2];
  logic [5:0] pair_timer [2];
  logic       allocate_pair;
  logic [3:0] head_hot;
  logic       head_pair;
  logic       head_half;
  logic [1:0] head_next;
  logic [1:0] output_select;
  logic       release_head;
  logic       close_poison_0;
  logic       close_poison_1;
  logic [5:0] wait_start;

  assign close_any    = out_close_valid | out_close_valid_1;
  assign take         = close_any & ~pair_used[allocate_pair];
  assign close_keep   = take;
  assign close_pair   = allocate_pair;
  assign entry_two    = pair_two;
  assign head_pair    = head_hot[2] | head_hot[3];
  assign head_half    = head_hot[1] | head_hot[3];
  assign release_head = mac_valid & mac_ready;
  assign release_pair = release_head & (head_half | ~pair_two[head_pair]);

  // next head, skipping entry 1 of a pair with one close
  always_comb begin
    head_next = {head_pair, head_half};
    if (release_head) begin
      head_next = (!head_half && pair_two[head_pair]) ? {head_pair, 1'b1} : {~head_pair, 1'b0};
    end
  end

  // The open-epoch flop, a lost close and a check failing this cycle
  assign close_poison_0 = stream_poison[out_close_stream] | stream_lost[out_close_stream]
                        | ((stream_ids[out_close_stream] & fail_select) != 8'd0) & fail_now;
  assign close_poison_1 = stream_poison[out_close_stream_1] | stream_lost[out_close_stream_1]
                        | ((stream_ids[out_close_stream_1] & fail_select) != 8'd0) & fail_now;

  // Wait for every ingress check not yet applied, including this MAC flit's
  // own if its close has not reached the ingress unit yet
  assign wait_start = checks_waiting_next + {5'd0, out_close_in_id != close_id_next};

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      pair_used     <= 2'd0;
      allocate_pair <= 1'b0;
      free_valid    <= 2'd0;
      head_hot      <= 4'd1;
      output_select <= 2'd0;
      stream_lost   <= 8'd0;
    end else begin
      if (take) begin
        pair_used[allocate_pair] <= 1'b1;
        allocate_pair            <= ~allocate_pair;
      end

      // a pair is free for allocation when epoch control sees its MAC flit
      free_valid <= {free_valid[0], release_pair};
      if (free_valid[1]) begin
        pair_used[free_pair[1]] <= 1'b0;
      end
      head_hot      <= 4'd1 << head_next;
      output_select <= head_next;

      // lost closes
      for (int s = 0; s < 8; s++) begin
        if ((out_close_valid && (out_close_stream == 3'(s))) || (out_close_valid_1 && (out_close_stream_1 == 3'(s)))) begin
          stream_lost[s] <= ~take;
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    free_pair <= {free_pair[0], head_pair};
  end

  always_ff @(posedge group_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (take && (allocate_pair == 1'(p))) begin
        pair_two[p]   <= out_close_valid_1;
        pair_wait[p]  <= wait_start;
        pair_timer[p] <= 6'd0;
      end else begin
        if (check_valid && (pair_wait[p] != 6'd0)) begin
          pair_wait[p] <= pair_wait[p] - 6'd1;
        end
        if (!lanes_ready[p]) begin
          pair_timer[p] <= pair_timer[p] + 6'd1;
        end
      end
    end
  end

  assign lanes_ready[0] = (pair_timer[0] == 6'(LANE_WAIT));
  assign lanes_ready[1] = (pair_timer[1] == 6'(LANE_WAIT));

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [2:0]   entry_stream    [4];
  logic [1:0]   entry_index     [4];
  logic         entry_set       [4];
  logic [1:0]   entry_epoch     [4];
  logic         entry_keysw     [4];
  logic [7:0]   entry_ids       [4];
  logic [3:0]   entry_poison;
  logic [3:0]   entry_finished;
  logic [3:0]   entry_ready;
  logic [127:0] entry_tag       [4];
  logic [3:0]   allocate;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      allocate[e]                  = take & (allocate_pair == 1'(e / 2));
      entry_key[4 * e +: 4]        = {entry_stream[e], entry_set[e]};
      entry_address[5 * e +: 5]    = {entry_stream[e], entry_index[e]};
    end
  end

  // Of the close header only the epoch field varies, and the MAC header is
  // rebuilt from it and the key set.
  always_ff @(posedge group_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (allocate[e]) begin
        entry_stream[e] <= (e % 2 == 0) ? out_close_stream : out_close_stream_1;
        entry_index[e]  <= (e % 2 == 0) ? out_close_epoch : out_close_epoch_1;
        entry_set[e]    <= (e % 2 == 0) ? out_close_set : out_close_set_1;
        entry_epoch[e]  <= (e % 2 == 0) ? out_close_header[7:6] : out_close_header_1[7:6];
        entry_keysw[e]  <= (e % 2 == 0) ? out_close_keysw : out_close_keysw_1;
        entry_ids[e]    <= stream_ids[(e % 2 == 0) ? out_close_stream : out_close_stream_1];
        entry_poison[e] <= (e % 2 == 0) ? close_poison_0 : close_poison_1;
      end else if ((check_valid && check_fail && (pair_wait[e / 2] != 6'd0) && ((entry_ids[e] & fail_select) != 8'd0))
                || (poison_valid && (poison_entry == 2'(e)))) begin
        entry_poison[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      entry_finished <= 4'd0;
      entry_ready    <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (allocate[e] || (release_head && head_hot[e])) begin
          entry_finished[e] <= 1'b0;
        end else if (finish_valid && (finish_entry == 3'(e))) begin
          entry_finished[e] <= 1'b1;
        end

        // registered a cycle late, which keeps the wait compare out of mac_valid
        entry_ready[e] <= entry_finished[e] & pair_masked[e / 2] & (pair_wait[e / 2] == 6'd0)
                        & ~allocate[e] & ~(release_head & head_hot[e]);
      end
    end
  end

  // ==========================================================================
  // Masks
  // ==========================================================================

  // One record per MAC flit that closed an egress epoch: whether it took a
  // pair. Pairs are taken in turn, so the pair of a mask follows.
  logic [MASK_DEPTH-1:0] mask_taken;
  logic [2:0]            mask_write_pointer;
  logic [2:0]            mask_read_pointer;
  logic [3:0]            mask_count;
  logic                  mask_pop;
  logic                  mask_pair;
  logic                  mask_here;

  assign mask_pop  = out_mask_valid & (mask_count != 4'd0);
  assign mask_here = mask_pop & mask_taken[mask_read_pointer];

  always_ff @(posedge group_clk) begin
    if (close_any) begin
      mask_taken[mask_write_pointer] <= take;
    end
  end

  // both masks of a pair arrive together
  for (genvar p = 0; p < 2; p++) begin : g_tag
    logic         pair_clk;
    logic [127:0] tag_0;
    logic [127:0] tag_1;

    ide_register_gate u_gate (
      .clk       (group_clk),
      .enable    (mask_here && (mask_pair == 1'(p))),
      .scan_en   (scan_en),
      .clk_gated (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      tag_0 <= out_mask;
      tag_1 <= out_mask_1;
    end

    assign entry_tag[2 * p]     = tag_0;
    assign entry_tag[2 * p + 1] = tag_1;
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      mask_write_pointer <= 3'd0;
      mask_read_pointer  <= 3'd0;
      mask_count         <= 4'd0;
      mask_pair          <= 1'b0;
      pair_masked        <= 2'd0;
    end else begin
      if (close_any) begin
        mask_write_pointer <= mask_write_pointer + 3'd1;
      end
      if (mask_pop) begin
        mask_read_pointer <= mask_read_pointer + 3'd1;
      end
      mask_count <= mask_count + {3'd0, close_any} - {3'd0, mask_pop};

      if (mask_here) begin
        mask_pair              <= ~mask_pair;
        pair_masked[mask_pair] <= 1'b1;
      end
      if (take) begin
        pair_masked[allocate_pair] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // MAC flit
  // ==========================================================================

  logic         head_poison;
  logic [127:0] head_tag;

  // The output multiplexers have select flops of their own, because logic
  // sharing a decoder with them makes synthesis build them from AND-OR gates.
  // The engine selects the head's work register.
  assign head_select = output_select;
  assign head_tag    = output_select[1] ? (output_select[0] ? entry_tag[3] : entry_tag[2])
                                         : (output_select[0] ? entry_tag[1] : entry_tag[0]);

  always_comb begin
    head_poison = 1'b0;
    mac_valid   = 1'b0;
    mac_stream  = 3'd0;
    mac_header  = 16'd1;
    mac_keysw   = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (head_hot[e]) begin
        head_poison = head_poison | entry_poison[e];
        mac_valid   = mac_valid | entry_ready[e];
        mac_stream  = mac_stream | entry_stream[e];
        mac_header  = mac_header | {6'd0, entry_set[e], entry_poison[e], entry_epoch[e], 6'd0};
        mac_keysw   = mac_keysw | entry_keysw[e];
      end
    end
  end

  assign mac_tag = work_head ^ head_tag ^ {128{head_poison}};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && check_rst_n && !test_mode) begin
      second_close_alone: assert (!ide_check_pkg::reset_seen || !(out_close_valid_1 && !out_close_valid));
      mask_overflow: assert (!ide_check_pkg::reset_seen || !(close_any && (mask_count == 4'(MASK_DEPTH))));
      mask_without_close: assert (!ide_check_pkg::reset_seen || !(out_mask_valid && (mask_count == 4'd0)));
      mask_same_pair: assert (!ide_check_pkg::reset_seen || !(mask_here && take && (mask_pair == allocate_pair)));
    end
  end

endmodule
