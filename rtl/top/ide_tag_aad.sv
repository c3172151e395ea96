// ============================================================================
// ide_tag_aad.sv  AAD Horner sums of the nine streams
// ============================================================================

// Rows 0 to 7 hold the egress streams and row 8 the ingress stream. The rows
// circulate in a ring of nine stages, one stage a cycle, so a row comes by
// the port every 9 cycles, and every operation on a row happens there:
// headers, the start of a block product and the copy into a work register.
// Every other stage holds its row inverted, because the kit's flops have only
// an inverted output.
//
// A full block requests the product sum * H, which starts at the row's next
// pass and clears the row. The product is XORed into the row six cycles
// later, three stages behind the port. The engine keeps the multiplier free
// in the five cycles before a requested start. A close copies the row at the
// first pass that finds no header of the closed epoch queued, and the engine
// writes no product into a work register in that cycle. A block product not
// yet started is dropped and the job folds it instead. The first header of
// the next epoch waits for the copy, and a close without an entry that finds
// the copy of the close before still pending, which an empty ingress epoch
// can, is ignored.
//
// A taken close marks every header of its row still queued as closed. The
// closed epoch's own first header can still be queued then, so the mark and
// not the first flag tells it from the first header of the next epoch.

module ide_tag_aad (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         check_rst_n,
  input  logic         test_mode,

  // headers
  input  logic         in_valid,
  input  logic [15:0]  in_header,
  input  logic         in_first,
  input  logic         out_valid,
  input  logic [2:0]   out_stream,
  input  logic [15:0]  out_header,
  input  logic         out_first,

  // closes, with keep = 0 when the close has no entry
  input  logic         close_in,
  input  logic         close_in_keep,
  input  logic         close_out_0,
  input  logic [2:0]   close_stream_0,
  input  logic         close_out_1,
  input  logic [2:0]   close_stream_1,
  input  logic         close_out_keep,
  input  logic         close_pair,

  // copies into the work registers
  output logic         snapshot_valid,
  output logic [2:0]   snapshot_entry,
  output logic [127:0] snapshot_data,
  output logic [8:0]   snapshot_count,
  output logic         snapshot_set,
  output logic         snapshot_fold,
  output logic         work_write_soon,
  input  logic         work_busy,

  // block products, planned a cycle ahead by the engine
  output logic         product_request,
  output logic         product_ready,
  output logic [3:0]   product_row,
  output logic         product_set,
  input  logic         product_plan,
  input  logic         product_done,
  input  logic [127:0] product,

  // operand of a product start, the row at the port
  output logic [127:0] read_data
);

  localparam int ROWS  = 9;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] sum;
    logic [8:0]   count;
    logic         set;
  } row_t;

  typedef struct packed {
    logic         valid;
    logic [3:0]   row;
    logic         first;
    logic         closed;
    logic [15:0]  header;
  } entry_t;

  // ==========================================================================
  // Ring
  // ==========================================================================

  row_t       stage [ROWS];
  row_t       port_in;
  row_t       port_out;
  logic [3:0] port_row;
  logic [3:0] ahead_row [ROWS - 2];

  // ahead_row[k] is the row k stages ahead of the port, at the port in k cycles
  always_comb begin
    for (int k = 0; k < ROWS - 2; k++) begin
      ahead_row[k] = (port_row + 4'(k) >= 4'(ROWS)) ? port_row + 4'(k) - 4'(ROWS) : port_row + 4'(k);
    end
  end

  // The product of a start six cycles ago is added as its row moves from
  // stage 3 to stage 2.
  always_ff @(posedge group_clk) begin
    for (int k = 0; k < ROWS - 1; k++) begin
      if (k == 2) begin
        stage[k].sum   <= ~stage[k + 1].sum ^ (product_done ? product : 128'd0);
      end else begin
        stage[k].sum   <= ~stage[k + 1].sum;
      end
      stage[k].count <= ~stage[k + 1].count;
      stage[k].set   <= ~stage[k + 1].set;
    end
    stage[ROWS - 1] <= port_out;
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      port_row <= 4'd0;
    end else begin
      port_row <= ahead_row[1];
    end
  end

  assign port_in   = stage[0];
  assign read_data = port_in.sum;

  // ==========================================================================
  // Header queues
  // ==========================================================================

  // Each direction queues its headers in arrival order until their row
  // comes by. A row takes up to two headers a pass, so a queue holds the
  // headers of about two passes.
  entry_t          queue_in  [DEPTH];
  entry_t          queue_out [DEPTH];
  entry_t          queue     [DEPTH];
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] taken;
  logic [1:0]      pick      [2];
  logic [1:0]      found;
  entry_t          candidate [2];

  // the queue of the row at the port
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      queue[j] = (port_row == 4'd8) ? queue_in[j] : queue_out[j];
      match[j] = queue[j].valid & (queue[j].row == port_row);
    end

    found = 2'b00;
    pick  = '{2'd0, 2'd0};
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (match[j]) begin
        pick[1]  = pick[0];
        found[1] = found[0];
        pick[0]  = 2'(j);
        found[0] = 1'b1;
      end
    end

    for (int c = 0; c < 2; c++) begin
      candidate[c]       = queue[pick[c]];
      candidate[c].valid = found[c];
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  logic [ROWS-1:0] request;
  logic [ROWS-1:0] copy_pending;
  logic [ROWS-1:0] copy_keep;
  logic [2:0]      copy_entry [ROWS];

  logic            do_start;
  logic            port_request;
  logic            port_copy_pending;
  logic            place     [2];
  logic            current   [2];
  logic            copy_now;
  logic            closed_waiting;
  logic            fill_first;
  logic            fill;
  logic            new_epoch;
  logic            open_first;
  logic [2:0]      position  [2];
  logic [127:0]    placed    [2];
  logic [127:0]    closed_sum;
  logic [8:0]      closed_count;
  logic            second_after_first;

  // header bytes at their place in the block, byte 0 in bits [127:120]
  function automatic logic [127:0] place_header(logic [15:0] header, logic [2:0] at);
    for (int j = 0; j < 8; j++) begin
      place_header[16 * j +: 16] = (at == 3'(7 - j)) ? header : 16'd0;
    end
  endfunction

  assign port_request      = request[port_row];
  assign port_copy_pending = copy_pending[port_row];

  // Headers of the row go in in order: those of the open epoch while its
  // block is not full or its product starts now, then the copy, then a first
  // header and the one after it. The copy waits for a pass with no header of
  // the closed epoch left in the queue, so it takes the row as it arrives.
  // A kept copy also waits a pass if the engine writes a work register in
  // this cycle. The closed epoch's own first header opens the row before the
  // copy, and the next epoch's opens it with the copy.
  always_comb begin
    current[0] = candidate[0].valid & ~candidate[0].first & (~port_request | do_start);
    fill_first = current[0] & (port_in.count[2:0] == 3'd7);
    current[1] = current[0] & ~fill_first & candidate[1].valid & ~candidate[1].first;
    fill       = fill_first | (current[1] & (port_in.count[2:0] == 3'd6));

    // headers of the closed epoch come first, its first header included
    closed_waiting = candidate[0].valid & candidate[0].closed;
    copy_now  = port_copy_pending & ~do_start & ~(copy_keep[port_row] & work_busy) & ~closed_waiting;

    new_epoch          = copy_now | ~port_copy_pending;
    open_first         = candidate[0].valid & candidate[0].first & (new_epoch | candidate[0].closed);
    place[0]           = current[0] | open_first;
    second_after_first = open_first & candidate[1].valid & ~candidate[1].first;
    place[1]           = current[1] | second_after_first;

    position[0] = candidate[0].first ? 3'd0 : port_in.count[2:0];
    position[1] = second_after_first ? 3'd1
                : candidate[1].first ? 3'd0 : port_in.count[2:0] + 3'd1;
    placed[0]   = place_header(candidate[0].header, position[0]);
    placed[1]   = place_header(candidate[1].header, position[1]);
  end

  // the row as the closed epoch leaves it, and the row after the pass
  always_comb begin
    closed_sum   = (do_start ? 128'd0 : port_in.sum)
                 ^ (current[0] ? placed[0] : 128'd0)
                 ^ (current[1] ? placed[1] : 128'd0);
    closed_count = port_in.count + 9'(current[0]) + 9'(current[1]);

    port_out.sum   = closed_sum;
    port_out.count = closed_count;
    port_out.set   = port_in.set;
    if (place[0] && !current[0]) begin
      port_out.sum   = placed[0] ^ (place[1] ? placed[1] : 128'd0);
      port_out.count = place[1] ? 9'd2 : 9'd1;
      port_out.set   = candidate[0].header[9];
    end else if (place[1] && !current[1]) begin
      port_out.sum   = placed[1];
      port_out.count = 9'd1;
      port_out.set   = candidate[1].header[9];
    end
  end

  // The start is planned for the cycle in which the row reaches the port.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      do_start <= 1'b0;
    end else begin
      do_start <= product_plan;
    end
  end

  // The start decisions are registered a cycle ahead, for the row two
  // stages ahead of the port. Requests are set only at the port, so a
  // registered window of requests is exact. A close or header arriving in
  // that cycle is seen at the row's next pass.

  // A close drops a full block not yet started, unless a header of the
  // closed epoch waits behind it.
  logic [DEPTH-1:0] behind;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      behind[j] = (ahead_row[2] == 4'd8) ? (queue_in[j].valid & queue_in[j].closed)
                                         : (queue_out[j].valid & queue_out[j].closed & (queue_out[j].row == ahead_row[2]));
    end
  end

  // A start keeps the multiplier for five cycles, so it gives way to a
  // request of higher priority that reaches the port in that time: a row
  // that has already been passed over, then the ingress row.
  logic            want_next;
  logic            yield_next;
  logic            request_next;
  logic            want;
  logic            yield_start;
  logic [ROWS-1:0] missed;
  logic [3:0]      behind_row;

  always_comb begin
    want_next    = request[ahead_row[2]] & (~copy_pending[ahead_row[2]] | (behind != '0));
    yield_next   = 1'b0;
    request_next = 1'b0;
    for (int k = 3; k <= 6; k++) begin
      if (request[ahead_row[k]] && !missed[ahead_row[2]]
          && (missed[ahead_row[k]] || ((ahead_row[k] == 4'd8) && (ahead_row[2] != 4'd8)))) begin
        yield_next = 1'b1;
      end
    end
    for (int k = 2; k <= 6; k++) begin
      request_next = request_next | request[ahead_row[k]];
    end
  end

  // the row eight stages ahead, just behind the port
  assign behind_row = (port_row == 4'd0) ? 4'd8 : port_row - 4'd1;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      want            <= 1'b0;
      yield_start     <= 1'b0;
      product_request <= 1'b0;
      work_write_soon <= 1'b0;
    end else begin
      want            <= want_next;
      yield_start     <= yield_next;
      product_request <= request_next;
      // a kept copy seven cycles ahead, when a product started now would be
      // written
      work_write_soon <= copy_pending[behind_row] & copy_keep[behind_row];
    end
    product_row <= ahead_row[2];
  end

  assign product_ready = want & ~yield_start;
  assign product_set   = stage[1].set ^ 1'b1;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      missed <= '0;
    end else begin
      if (want && !product_plan) begin
        missed[product_row] <= 1'b1;
      end
      if (do_start || copy_now) begin
        missed[port_row] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================

  always_comb begin
    taken = '0;
    for (int c = 0; c < 2; c++) begin
      if (place[c]) begin
        taken[pick[c]] = 1'b1;
      end
    end
  end

  // Remaining entries close up in order, and an arriving header joins behind
  // them. A taken close marks the entries of its row.
  entry_t          next_in  [DEPTH];
  entry_t          next_out [DEPTH];
  entry_t          marked_in  [DEPTH];
  entry_t          marked_out [DEPTH];
  logic [ROWS-1:0] closing;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      marked_in[j]         = queue_in[j];
      marked_in[j].closed  = queue_in[j].closed | closing[8];
      marked_out[j]        = queue_out[j];
      marked_out[j].closed = queue_out[j].closed | closing[queue_out[j].row];
    end
  end

  always_comb begin
    int level_in;
    int level_out;

    level_in  = 0;
    level_out = 0;
    for (int j = 0; j < DEPTH; j++) begin
      next_in[j]  = '0;
      next_out[j] = '0;
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (queue_in[j].valid && !((port_row == 4'd8) && taken[j])) begin
        next_in[level_in] = marked_in[j];
        level_in++;
      end
      if (queue_out[j].valid && !((port_row != 4'd8) && taken[j])) begin
        next_out[level_out] = marked_out[j];
        level_out++;
      end
    end
    if (in_valid && (level_in < DEPTH)) begin
      next_in[level_in] = '{1'b1, 4'd8, in_first, 1'b0, in_header};
    end
    if (out_valid && (level_out < DEPTH)) begin
      next_out[level_out] = '{1'b1, {1'b0, out_stream}, out_first, 1'b0, out_header};
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      for (int j = 0; j < DEPTH; j++) begin
        queue_in[j]  <= '0;
        queue_out[j] <= '0;
      end
    end else begin
      queue_in  <= next_in;
      queue_out <= next_out;
    end
  end

  // ==========================================================================
  // Row state
  // ==========================================================================

  logic close_in_take;
  logic close_take_0;
  logic close_take_1;

  assign close_in_take = close_in & (close_in_keep | ~copy_pending[8]);
  assign close_take_0  = close_out_0 & (close_out_keep | ~copy_pending[{1'b0, close_stream_0}]);
  assign close_take_1  = close_out_1 & (close_out_keep | ~copy_pending[{1'b0, close_stream_1}]);

  always_comb begin
    closing = '0;
    closing[8] = close_in_take;
    if (close_take_0) begin
      closing[{1'b0, close_stream_0}] = 1'b1;
    end
    if (close_take_1) begin
      closing[{1'b0, close_stream_1}] = 1'b1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      request      <= '0;
      copy_pending <= '0;
    end else begin
      // a full block, its start, and a copy, which drops a product not yet
      // started
      if (fill) begin
        request[port_row] <= 1'b1;
      end
      if (do_start || copy_now) begin
        request[port_row] <= 1'b0;
      end
      if (copy_now) begin
        copy_pending[port_row] <= 1'b0;
      end

      if (close_in_take) begin
        copy_pending[8] <= 1'b1;
      end
      if (close_take_0) begin
        copy_pending[{1'b0, close_stream_0}] <= 1'b1;
      end
      if (close_take_1) begin
        copy_pending[{1'b0, close_stream_1}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (close_in_take) begin
      copy_keep[8]  <= close_in_keep;
      copy_entry[8] <= 3'd4;
    end
    if (close_take_0) begin
      copy_keep[{1'b0, close_stream_0}]  <= close_out_keep;
      copy_entry[{1'b0, close_stream_0}] <= {1'b0, close_pair, 1'b0};
    end
    if (close_take_1) begin
      copy_keep[{1'b0, close_stream_1}]  <= close_out_keep;
      copy_entry[{1'b0, close_stream_1}] <= {1'b0, close_pair, 1'b1};
    end
  end

  // ==========================================================================
  // Copy event
  // ==========================================================================

  assign snapshot_valid = copy_now & copy_keep[port_row];
  assign snapshot_entry = copy_entry[port_row];
  assign snapshot_data  = port_in.sum;
  assign snapshot_count = port_in.count;
  assign snapshot_set   = port_in.set;
  assign snapshot_fold  = (port_in.count[2:0] != 3'd0) | port_request;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && check_rst_n && !test_mode) begin
      ingress_overrun: assert (!ide_check_pkg::reset_seen || !(in_valid && queue_in[DEPTH - 1].valid && !((port_row == 4'd8) && (taken != '0))));
      egress_overrun: assert (!ide_check_pkg::reset_seen || !(out_valid && queue_out[DEPTH - 1].valid && !((port_row != 4'd8) && (taken != '0))));
      start_without_request: assert (!ide_check_pkg::reset_seen || !(do_start && !port_request));
      kept_close_before_copy: assert (!ide_check_pkg::reset_seen || !((close_in && close_in_keep && copy_pending[8])
                                                                      || (close_out_0 && close_out_keep && copy_pending[{1'b0, close_stream_0}])
                                                                      || (close_out_1 && close_out_keep && copy_pending[{1'b0, close_stream_1}])));
    end
  end

endmodule
