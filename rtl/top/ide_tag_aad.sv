// ============================================================================
// ide_tag_aad.sv  AAD Horner sums of the nine streams
// ============================================================================

// Rows 0 to 7 hold the egress streams and row 8 the ingress stream. The rows
// share one read multiplexer and one write port. The port operation of each
// cycle is chosen a cycle ahead, so that the row select comes from a flop:
// a block product write first, then a product start, a queued header and a
// copy into a work register.
//
// A full block requests the product sum * H. The product start clears the
// row and the product write XORs the product in, so headers of the next
// block may be added in between. A close copies the row into the entry's
// work register once a product in flight has been written. A block product
// not yet started is dropped and the job folds it instead, so the copy
// follows the close within a few cycles. The first header of the next epoch
// waits until its row has been copied, and a close without an entry that
// finds the copy of the close before still pending, which an empty ingress
// epoch can, is ignored.

module ide_tag_aad (
  input  logic         group_clk,
  input  logic         core_rst_n,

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
  input  logic         work_busy_next,
  output logic         snapshot_valid,
  output logic [2:0]   snapshot_entry,
  output logic [8:0]   snapshot_count,
  output logic         snapshot_set,
  output logic         snapshot_fold,

  // block products, planned a cycle ahead by the engine
  output logic         product_request,
  output logic         product_ready,
  output logic [3:0]   product_row,
  output logic         product_set,
  input  logic         product_plan,
  input  logic         product_ending,
  input  logic [3:0]   product_ending_row,
  input  logic         product_done,
  input  logic [127:0] product,

  // read port, the operand of a product start and the data of a copy
  output logic [127:0] read_data
);

  localparam int ROWS = 9;

  logic [127:0]    sum          [ROWS];
  logic [8:0]      count        [ROWS];
  logic [ROWS-1:0] row_set;
  logic [ROWS-1:0] request;
  logic [ROWS-1:0] copy_pending;
  logic [ROWS-1:0] copy_keep;
  logic [2:0]      copy_entry   [ROWS];

  // holding queues, two deep, entry 0 at the head
  logic [1:0]      egress_level;
  logic [19:0]     egress_queue  [2];
  logic            egress_held;
  logic [2:0]      egress_row;
  logic [15:0]     egress_header;
  logic            egress_first;
  logic [1:0]      ingress_level;
  logic [16:0]     ingress_queue [2];
  logic            ingress_held;
  logic [15:0]     ingress_header;
  logic            ingress_first;

  // block products between start and write, at most two
  logic [ROWS-1:0] flight;
  logic [3:0]      pick;
  logic [ROWS-1:0] pick_hot;

  // port plan and the operation of this cycle
  logic            write_next;
  logic            egress_next;
  logic            ingress_next;
  logic            copy_next;
  logic            copy_ok;
  logic [ROWS-1:0] copy_blocked;
  logic [ROWS-1:0] copy_eligible;
  logic [ROWS-1:0] copy_first;
  logic [3:0]      copy_bits;
  logic [ROWS-1:0] copy_hot;
  logic [3:0]      copy_row;
  logic [3:0]      row_next;
  logic [ROWS-1:0] hot_next;
  logic            do_write;
  logic            do_start;
  logic            do_egress;
  logic            do_ingress;
  logic            do_copy;
  logic [3:0]      read_row;
  logic [ROWS-1:0] port_hot;

  // fields of the port row
  logic [8:0]      port_count;
  logic            port_keep;
  logic [2:0]      port_entry;
  logic            port_set;
  logic            port_request;

  // closes taken, all but one without an entry while a copy is pending
  logic            close_in_take;
  logic            close_take_0;
  logic            close_take_1;

  // row update
  logic            header_go;
  logic [15:0]     header;
  logic            header_first;
  logic [2:0]      position;
  logic [8:0]      count_next;
  logic            count_write;
  logic [ROWS-1:0] count_hot;
  logic [127:0]    placed;
  logic [127:0]    write_data;

  // ==========================================================================
  // Holding queues
  // ==========================================================================

  // A header waits for the start of its row's block product. When both
  // directions fill a block with the same flit, the second start can come
  // after the row's next header, so each queue holds two.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      egress_level  <= 2'd0;
      ingress_level <= 2'd0;
    end else begin
      egress_level  <= egress_level + {1'b0, out_valid} - {1'b0, do_egress};
      ingress_level <= ingress_level + {1'b0, in_valid} - {1'b0, do_ingress};
    end
  end

  always_ff @(posedge group_clk) begin
    if (do_egress) begin
      egress_queue[0] <= egress_queue[1];
    end
    if (out_valid && (egress_level == {1'b0, do_egress})) begin
      egress_queue[0] <= {out_stream, out_first, out_header};
    end else if (out_valid) begin
      egress_queue[1] <= {out_stream, out_first, out_header};
    end

    if (do_ingress) begin
      ingress_queue[0] <= ingress_queue[1];
    end
    if (in_valid && (ingress_level == {1'b0, do_ingress})) begin
      ingress_queue[0] <= {in_first, in_header};
    end else if (in_valid) begin
      ingress_queue[1] <= {in_first, in_header};
    end
  end

  assign egress_held    = (egress_level != 2'd0);
  assign egress_row     = egress_queue[0][19:17];
  assign egress_first   = egress_queue[0][16];
  assign egress_header  = egress_queue[0][15:0];
  assign ingress_held   = (ingress_level != 2'd0);
  assign ingress_first  = ingress_queue[0][16];
  assign ingress_header = ingress_queue[0][15:0];

  // ==========================================================================
  // Port plan
  // ==========================================================================

  assign product_request = (request != '0);
  assign write_next      = product_ending;
  assign product_ready   = ((request & ~copy_pending & pick_hot) != '0) & ~write_next & ~do_start & ~do_copy;
  assign product_row     = pick;
  assign product_set     = ((row_set & pick_hot) != '0);

  // A header of the next block waits until the full block's product has
  // taken its operand, and a first header until the row has been copied.
  // A queued header of a closed epoch goes in before the copy.
  assign egress_next  = egress_held & ~do_egress & ~request[{1'b0, egress_row}]
                      & ~(egress_first & copy_pending[{1'b0, egress_row}]) & ~write_next & ~product_plan;
  assign ingress_next = ingress_held & ~do_ingress & ~request[8] & ~(ingress_first & copy_pending[8])
                      & ~write_next & ~product_plan & ~egress_next;

  always_comb begin
    copy_blocked = '0;
    for (int j = 0; j < 2; j++) begin
      if ((egress_level > 2'(j)) && !egress_queue[j][16]) begin
        copy_blocked[{1'b0, egress_queue[j][19:17]}] = 1'b1;
      end
      if ((ingress_level > 2'(j)) && !ingress_queue[j][16]) begin
        copy_blocked[8] = 1'b1;
      end
    end
  end

  // The copy candidate is chosen a cycle ahead, which keeps the priority
  // encoder out of the port plan. The next candidate is never the present
  // one, nor a row copied or started in this cycle, so no row is copied twice.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      copy_eligible[r] = copy_pending[r] & ~copy_blocked[r] & ~flight[r] & ~copy_hot[r]
                       & ~((do_copy | do_start) & port_hot[r]);
    end

    copy_first = '0;
    copy_bits  = 4'd0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (copy_eligible[r]) begin
        copy_first = ROWS'(1) << r;
        copy_bits  = 4'(r);
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      copy_hot <= '0;
    end else begin
      copy_hot <= copy_first;
    end
    copy_row <= copy_bits;
  end

  assign copy_ok   = (copy_hot != '0) & ~(do_start & ((copy_hot & port_hot) != '0))
                   & ~(((copy_hot & copy_keep) != '0) & work_busy_next);
  assign copy_next = copy_ok & ~write_next & ~product_plan & ~egress_next & ~ingress_next;

  always_comb begin
    if (write_next) begin
      row_next = product_ending_row;
      hot_next = ROWS'(1) << product_ending_row;
    end else if (product_plan) begin
      row_next = pick;
      hot_next = pick_hot;
    end else if (egress_next) begin
      row_next = {1'b0, egress_row};
      hot_next = ROWS'(1) << egress_row;
    end else if (ingress_next) begin
      row_next = 4'd8;
      hot_next = ROWS'(1) << 8;
    end else begin
      row_next = copy_row;
      hot_next = copy_next ? copy_hot : '0;
    end
  end

  // The read multiplexer has a select register of its own, because logic
  // sharing a decoder with it makes synthesis build it from AND-OR gates.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      do_write   <= 1'b0;
      do_start   <= 1'b0;
      do_egress  <= 1'b0;
      do_ingress <= 1'b0;
      do_copy    <= 1'b0;
      read_row   <= 4'd0;
      port_hot   <= '0;
    end else begin
      do_write   <= write_next;
      do_start   <= product_plan;
      do_egress  <= egress_next;
      do_ingress <= ingress_next;
      do_copy    <= copy_next;
      read_row   <= row_next;
      port_hot   <= hot_next;
    end
  end

  always_comb begin
    port_count   = 9'd0;
    port_keep    = 1'b0;
    port_entry   = 3'd0;
    port_set     = 1'b0;
    port_request = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (port_hot[r]) begin
        port_count   = port_count | count[r];
        port_keep    = port_keep | copy_keep[r];
        port_entry   = port_entry | copy_entry[r];
        port_set     = port_set | row_set[r];
        port_request = port_request | request[r];
      end
    end
  end

  // ==========================================================================
  // Read and write
  // ==========================================================================

  assign read_data = read_row[3] ? sum[8]
                   : read_row[2] ? (read_row[1] ? (read_row[0] ? sum[7] : sum[6]) : (read_row[0] ? sum[5] : sum[4]))
                                 : (read_row[1] ? (read_row[0] ? sum[3] : sum[2]) : (read_row[0] ? sum[1] : sum[0]));

  assign header_go    = do_egress | do_ingress;
  assign header       = do_egress ? egress_header : ingress_header;
  assign header_first = do_egress ? egress_first : ingress_first;
  assign position     = header_first ? 3'd0 : port_count[2:0];

  // The count is written a cycle later, which keeps the increment off the
  // port plan. The next header of the row is at least 7 cycles away, and the
  // row's copy waits until the header has left its queue.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      count_write <= 1'b0;
    end else begin
      count_write <= header_go;
    end
    count_hot  <= port_hot;
    count_next <= header_first ? 9'd1 : port_count + 9'd1;
  end

  // header bytes at their place in the block, byte 0 in bits [127:120]
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      placed[16 * j +: 16] = (position == 3'(7 - j)) ? header : 16'd0;
    end
  end

  // a product start clears the row
  always_comb begin
    if (do_write) begin
      write_data = read_data ^ product;
    end else if (header_go) begin
      write_data = (header_first ? 128'd0 : read_data) ^ placed;
    end else begin
      write_data = 128'd0;
    end
  end

  always_ff @(posedge group_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if ((do_write || header_go || do_start) && port_hot[r]) begin
        sum[r] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Row state
  // ==========================================================================

  assign close_in_take = close_in & (close_in_keep | ~copy_pending[8]);
  assign close_take_0  = close_out_0 & (close_out_keep | ~copy_pending[{1'b0, close_stream_0}]);
  assign close_take_1  = close_out_1 & (close_out_keep | ~copy_pending[{1'b0, close_stream_1}]);

  // lowest requesting row not waiting for its copy, registered
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      pick     <= 4'd0;
      pick_hot <= '0;
    end else begin
      pick     <= 4'd0;
      pick_hot <= '0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (request[r] && !copy_pending[r]) begin
          pick     <= 4'(r);
          pick_hot <= ROWS'(1) << r;
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      request      <= '0;
      copy_pending <= '0;
      flight       <= '0;
      for (int r = 0; r < ROWS; r++) begin
        count[r] <= 9'd0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (count_write && count_hot[r]) begin
          count[r] <= count_next;
        end

        if (port_hot[r]) begin
          // full block, product start, and a copy, which drops a product not
          // yet started
          if (header_go && (position == 3'd7)) begin
            request[r] <= 1'b1;
          end
          if (do_start || do_copy) begin
            request[r] <= 1'b0;
          end
          if (do_copy) begin
            copy_pending[r] <= 1'b0;
          end

          // product in flight
          if (do_start) begin
            flight[r] <= 1'b1;
          end else if (do_write) begin
            flight[r] <= 1'b0;
          end
        end
      end

      // closes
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
    for (int r = 0; r < ROWS; r++) begin
      if (header_go && header_first && port_hot[r]) begin
        row_set[r] <= header[9];
      end
    end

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

  assign snapshot_valid = do_copy & port_keep;
  assign snapshot_entry = port_entry;
  assign snapshot_count = port_count;
  assign snapshot_set   = port_set;
  assign snapshot_fold  = (port_count[2:0] != 3'd0) | port_request;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    if (core_rst_n) begin
      egress_overrun: assert (!(out_valid && (egress_level == 2'd2) && !do_egress));
      ingress_overrun: assert (!(in_valid && (ingress_level == 2'd2) && !do_ingress));
      start_without_request: assert (!(do_start && !port_request));
      write_without_product: assert (do_write == product_done);
      block_before_product: assert (!(header_go && (position == 3'd7) && (port_request || ((flight & port_hot) != '0))));
      write_in_flight: assert (!(do_write && ((flight & port_hot) == '0)));
      kept_close_before_copy: assert (!((close_in && close_in_keep && copy_pending[8])
                                        || (close_out_0 && close_out_keep && copy_pending[{1'b0, close_stream_0}])
                                        || (close_out_1 && close_out_keep && copy_pending[{1'b0, close_stream_1}])));
    end
  end

endmodule
