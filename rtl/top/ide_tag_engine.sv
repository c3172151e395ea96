// ============================================================================
// ide_tag_engine.sv  tag jobs and AAD products on one multiplier
// ============================================================================

// Entries 0 to 3 are the egress tags and entry 4 the ingress tag. An entry's
// work register takes its AAD snapshot, which the power phase raises in place
// by H^e, with e = 4(N - 1) for egress and 4(N - 2) for ingress, plus one to
// fold a block not yet multiplied. It multiplies right to left, squaring the
// base at every exponent bit. The data phase XORs the work register and then
// the lane partials into the chain register as their beats arrive, multiplies
// by H after every column and once more with the length block, and writes
// the GHASH sum back. An egress column is the XOR of both lanes. The ingress
// chain runs over the other row and then over the last row, which gives the
// other row the H^4 that the lanes' H^8 stride leaves out. Power and data
// phases of different entries run at the same time, the ingress entry first.
//
// Multiplies start at most every 5 cycles. AAD block products go first, then
// chain steps, then power steps. Budget for one ingress MAC flit of a 48-flit
// epoch, which comes at least 343 cycles after the one before:
//   ingress tag   fold 1, power 5, chain 8, length 1                15
//   egress tags   2 x (fold 1, power up to 8, chain 4, length 1)  up to 28
//   AAD blocks    6 ingress, 6 egress                              12
// The two egress epochs closed hold 48 flits between them in the long run,
// which limits their power steps to 9 and the budget to 48 multiplies, 240
// cycles. A power step waits 7 cycles for the one before it and a chain step
// for its lane reads, 24 reads of 6 to 8 cycles per MAC flit, and other work
// fills those gaps.

module ide_tag_engine (
  input  logic          group_clk,
  input  logic          core_rst_n,
  input  logic          check_rst_n,
  input  logic          test_mode,
  input  logic          core_clk,
  input  logic          key_clear_n,
  input  logic          scan_en,
  output logic [4:0]    hash_key_select,
  input  logic [127:0]  hash_key,

  // AAD block products
  input  logic          product_request,
  input  logic          product_ready,
  input  logic [3:0]    product_row,
  input  logic          product_set,
  input  logic [127:0]  product_operand,
  output logic          product_plan,
  output logic          product_done,
  output logic [127:0]  product,

  // AAD snapshots
  input  logic          snapshot_valid,
  input  logic [2:0]    snapshot_entry,
  input  logic [127:0]  snapshot_data,
  input  logic [8:0]    snapshot_count,
  input  logic          snapshot_fold,
  input  logic          work_write_soon,
  output logic          work_busy,

  // entry descriptors
  input  logic [1:0]    egress_two,
  input  logic [15:0]   egress_key,
  input  logic [19:0]   egress_address,
  input  logic [1:0]    egress_lanes_ready,
  input  logic          ingress_set,
  input  logic          ingress_parity,
  input  logic          ingress_last_row,
  input  logic          ingress_lanes_ready,
  input  logic          ingress_accept,

  // results
  output logic          finish_valid,
  output logic [2:0]    finish_entry,
  output logic          poison_valid,
  output logic [1:0]    poison_entry,
  input  logic [1:0]    head_select,
  output logic [127:0]  work_head,
  output logic [127:0]  work_ingress,

  // lane partial reads
  output logic [7:0]    lane_hash_req,
  output logic          hash_kind,
  output logic [4:0]    hash_addr,
  input  logic [7:0]    lane_hash_valid,
  input  logic [255:0]  lane_hash_data,
  input  logic [71:0]   lane_hash_count,
  input  logic [7:0]    lane_hash_poison
);

  typedef enum logic [1:0] {
    KIND_AAD,
    KIND_POWER,
    KIND_CHAIN,
    KIND_FINAL
  } kind_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_RUN
  } phase_t;

  // multiplier
  logic         multiply_busy;
  logic         multiply_last;
  logic         multiply_done;
  logic         multiply_start;
  logic [127:0] multiplicand;
  logic [127:0] multiplier;
  kind_t        kind;
  logic [2:0]   kind_entry;
  kind_t        result_kind;
  logic [2:0]   result_entry;

  // start plan
  logic         free_next;
  logic         plan_chain;
  logic         plan_power;
  logic         plan_base;
  logic [4:0]   select_next;
  logic [2:0]   read_next;
  logic         go_aad;
  logic         go_chain;
  logic         go_final;
  logic         go_power;
  logic         go_base;
  logic [1:0]   operand_select;
  logic         base_select;
  logic [2:0]   read_select;

  // work registers
  logic [127:0] work_row       [5];
  logic [8:0]   entry_count    [5];
  logic [4:0]   entry_fold;
  logic [4:0]   snapshot_ready;
  logic [4:0]   power_ready;
  logic [127:0] work_read;
  logic         product_write;
  logic [2:0]   write_entry;
  logic [127:0] write_data;

  // power phase
  phase_t       power_phase;
  logic [2:0]   power_entry;
  logic [1:0]   power_pointer;
  logic         power_pick;
  logic [2:0]   power_next;
  logic [7:0]   power_count;
  logic [2:0]   power_stream;
  logic         power_set;
  logic [9:0]   exponent;
  logic [127:0] base;
  logic [127:0] base_square;
  logic         power_wants;
  logic         power_wait;
  logic         power_step;
  logic         power_end;
  logic         ingress_waiting;

  // data phase
  phase_t       chain_phase;
  logic [2:0]   chain_entry;
  logic [1:0]   chain_pointer;
  logic         chain_pick;
  logic [2:0]   chain_next;
  logic [2:0]   chain_stream;
  logic         chain_set;
  logic [3:0]   chain_step;
  logic         chain_half;
  logic         chain_ingress;
  logic         chain_final;
  logic         chain_wants;
  logic         chain_wait;
  logic [8:0]   chain_count;
  logic [127:0] length_block;
  logic [127:0] chain;
  logic         chain_fill;
  logic         chain_done;

  // lane reads
  logic         read_issue;
  logic         reading;
  logic         reads_done;
  logic [1:0]   column;
  logic         row;
  logic [1:0]   beat;
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic [8:0]   beat_count;
  logic         beat_poison;
  logic [127:0] placed;

  // ==========================================================================
  // Start plan
  // ==========================================================================

  // Every start is chosen a cycle ahead and registered, so that the operand
  // and key multiplexers switch on flops. Each wide multiplexer has select
  // flops of its own, because logic sharing a decoder with it makes
  // synthesis build it from AND-OR gates.
  assign free_next      = (~multiply_busy | multiply_last) & ~multiply_start;
  assign product_plan   = free_next & product_ready;
  assign plan_chain     = free_next & ~product_request & chain_wants & ~(chain_final & work_write_soon);
  assign plan_power     = free_next & ~product_request & ~chain_wants & power_wants & (chain_phase != PHASE_LOAD)
                        & ~work_write_soon;
  assign plan_base      = (power_phase == PHASE_LOAD) & ~go_base & ~product_plan & ~plan_chain;
  assign multiply_start = go_aad | go_chain | go_power;
  assign read_next      = plan_power ? power_entry
                        : (((chain_phase == PHASE_IDLE) && chain_pick) ? chain_next : chain_entry);

  // hash key of the start, {ingress, stream, set}
  always_comb begin
    if (product_plan) begin
      select_next = {product_row[3], product_row[2:0], product_set};
    end else if (plan_chain) begin
      select_next = {chain_ingress, chain_stream, chain_set};
    end else begin
      select_next = {power_entry[2], power_stream, power_set};
    end
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      go_aad   <= 1'b0;
      go_chain <= 1'b0;
      go_final <= 1'b0;
      go_power <= 1'b0;
      go_base  <= 1'b0;
    end else begin
      go_aad   <= product_plan;
      go_chain <= plan_chain;
      go_final <= plan_chain & chain_final;
      go_power <= plan_power;
      go_base  <= plan_base;
    end
  end

  always_ff @(posedge group_clk) begin
    hash_key_select <= select_next;
    operand_select  <= {plan_chain, plan_power};
    base_select     <= plan_power;
    read_select     <= read_next;
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  always_comb begin
    case (operand_select)
      2'b00:   multiplicand = product_operand;
      2'b01:   multiplicand = work_read;
      default: multiplicand = chain ^ (go_final ? length_block : 128'd0);
    endcase
  end

  assign multiplier = base_select ? base : hash_key;

  ide_gf_mult u_mult (
    .group_clk    (group_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .busy         (multiply_busy),
    .last         (multiply_last),
    .done         (multiply_done),
    .product      (product)
  );

  always_ff @(posedge group_clk) begin
    if (multiply_start) begin
      kind_entry <= go_chain ? chain_entry : power_entry;
      if (go_aad) begin
        kind <= KIND_AAD;
      end else if (go_power) begin
        kind <= KIND_POWER;
      end else if (go_final) begin
        kind <= KIND_FINAL;
      end else begin
        kind <= KIND_CHAIN;
      end
    end

    // the next start can come before this product is done
    if (multiply_last) begin
      result_kind  <= kind;
      result_entry <= kind_entry;
    end
  end

  assign product_done = multiply_done & (result_kind == KIND_AAD);

  // ==========================================================================
  // Work registers
  // ==========================================================================

  assign product_write = multiply_done & ((result_kind == KIND_POWER) | (result_kind == KIND_FINAL));
  assign write_entry   = product_write ? result_entry : snapshot_entry;
  assign write_data    = product_write ? product : snapshot_data;
  assign work_read     = read_select[2] ? work_row[4]
                       : read_select[1] ? (read_select[0] ? work_row[3] : work_row[2])
                                        : (read_select[0] ? work_row[1] : work_row[0]);

  for (genvar e = 0; e < 5; e++) begin : g_work
    logic         row_clk;
    logic [127:0] row_value;

    ide_register_gate u_gate (
      .clk       (group_clk),
      .enable    ((product_write || snapshot_valid) && (write_entry == 3'(e))),
      .scan_en   (scan_en),
      .clk_gated (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= write_data;
    end

    assign work_row[e] = row_value;
  end

  always_ff @(posedge group_clk) begin
    for (int e = 0; e < 5; e++) begin
      if (snapshot_valid && (snapshot_entry == 3'(e))) begin
        entry_count[e] <= snapshot_count;
        entry_fold[e]  <= snapshot_fold;
      end
    end
  end

  // The egress head is selected here, beside the work registers, so that
  // the multiplexer absorbs the inversion of their flops.
  assign work_head    = head_select[1] ? (head_select[0] ? work_row[3] : work_row[2])
                                       : (head_select[0] ? work_row[1] : work_row[0]);
  assign work_ingress = work_row[4];

  assign work_busy    = product_write;
  assign finish_valid = multiply_done & (result_kind == KIND_FINAL);
  assign finish_entry = result_entry;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      snapshot_ready <= 5'd0;
      power_ready    <= 5'd0;
    end else begin
      for (int e = 0; e < 5; e++) begin
        if (snapshot_valid && (snapshot_entry == 3'(e))) begin
          snapshot_ready[e] <= 1'b1;
        end else if ((power_phase == PHASE_IDLE) && power_pick && (power_next == 3'(e))) begin
          snapshot_ready[e] <= 1'b0;
        end

        if (power_end && (power_entry == 3'(e))) begin
          power_ready[e] <= 1'b1;
        end else if ((chain_phase == PHASE_IDLE) && chain_pick && (chain_next == 3'(e))) begin
          power_ready[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Power phase
  // ==========================================================================

  // An accepted ingress close goes ahead of every egress job not yet begun,
  // so that its lane partials are read before later epochs can reuse them.
  assign power_pick   = snapshot_ready[4] | (snapshot_ready[{1'b0, power_pointer}] & ~ingress_waiting);
  assign power_next   = snapshot_ready[4] ? 3'd4 : {1'b0, power_pointer};
  assign power_count  = entry_count[power_entry][7:0] - (power_entry[2] ? 8'd2 : 8'd1);
  assign power_stream = egress_key[4 * power_entry[1:0] + 1 +: 3];
  assign power_set    = power_entry[2] ? ingress_set : egress_key[4 * power_entry[1:0]];
  assign power_wants  = (power_phase == PHASE_RUN) & exponent[0] & ~power_wait;
  assign power_step   = (power_phase == PHASE_RUN) & (exponent != 10'd0) & (~exponent[0] | go_power);
  assign power_end    = (power_phase == PHASE_RUN) & (exponent == 10'd0) & ~power_wait;

  ide_gf_square u_square (
    .operand (base),
    .square  (base_square)
  );

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      power_phase     <= PHASE_IDLE;
      power_pointer   <= 2'd0;
      power_wait      <= 1'b0;
      ingress_waiting <= 1'b0;
    end else begin
      if (ingress_accept) begin
        ingress_waiting <= 1'b1;
      end else if ((power_phase == PHASE_IDLE) && snapshot_ready[4]) begin
        ingress_waiting <= 1'b0;
      end

      case (power_phase)
        PHASE_IDLE: begin
          if (power_pick) begin
            power_phase <= PHASE_LOAD;
          end
        end

        PHASE_LOAD: begin
          if (go_base) begin
            power_phase <= PHASE_RUN;
          end
        end

        default: begin
          if (power_end) begin
            power_phase <= PHASE_IDLE;
            if (!power_entry[2]) begin
              power_pointer <= (!power_pointer[0] && egress_two[power_pointer[1]])
                             ? {power_pointer[1], 1'b1} : {~power_pointer[1], 1'b0};
            end
          end
        end
      endcase

      if (go_power) begin
        power_wait <= 1'b1;
      end else if (multiply_done && (result_kind == KIND_POWER)) begin
        power_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if ((power_phase == PHASE_IDLE) && power_pick) begin
      power_entry <= power_next;
    end

    if (power_phase == PHASE_LOAD) begin
      exponent <= {power_count, 1'b0, entry_fold[power_entry]};
    end else if (power_step) begin
      exponent <= exponent >> 1;
    end
  end

  // The base holds H and its squares outside the multiplier, so it is a
  // key-zone register on core_clk, cleared with the hash key slots through
  // a synchroniser of its own in the east column, and never scanned.
  logic base_clk;
  logic base_rst_n;

  ide_reset_sync u_base_reset (
    .clk         (core_clk),
    .async_rst_n (key_clear_n),
    .sync_rst_n  (base_rst_n)
  );

  ide_clock_gate u_base_gate (
    .clk       (core_clk),
    .enable    (go_base || power_step),
    .clk_gated (base_clk)
  );

  always_ff @(posedge base_clk or negedge base_rst_n) begin
    if (!base_rst_n) begin
      base <= '0;
    end else begin
      base <= go_base ? hash_key : base_square;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign chain_pick    = (power_ready[4] & ingress_lanes_ready)
                       | (power_ready[{1'b0, chain_pointer}] & egress_lanes_ready[chain_pointer[1]]);
  assign chain_next    = (power_ready[4] & ingress_lanes_ready) ? 3'd4 : {1'b0, chain_pointer};
  assign chain_ingress = chain_entry[2];
  assign chain_stream  = egress_key[4 * chain_entry[1:0] + 1 +: 3];
  assign chain_set     = chain_ingress ? ingress_set : egress_key[4 * chain_entry[1:0]];
  assign chain_final   = chain_step == (chain_ingress ? 4'd8 : 4'd4);
  assign chain_wants   = (chain_phase == PHASE_RUN) & ~chain_wait & (chain_final | reads_done);
  assign chain_count   = entry_count[chain_entry];
  assign chain_fill    = (chain_phase == PHASE_LOAD) & ~go_power;
  assign chain_done    = multiply_done & (result_kind == KIND_CHAIN);
  assign length_block  = {51'd0, chain_count, 4'd0, 46'd0, chain_count, 9'd0};

  // Lane reads, one lane at a time. Lane outputs are zero while not valid,
  // so the eight read buses are ORed together.
  assign column      = chain_step[1:0];
  assign row         = chain_ingress ? (chain_step[2] ^ ~ingress_last_row) : chain_half;
  assign read_issue  = (chain_phase == PHASE_RUN) & ~chain_final & ~reading & ~reads_done;
  assign beat_valid  = reading & (lane_hash_valid != 8'd0);
  assign beat_poison = (lane_hash_poison != 8'd0);

  always_comb begin
    beat_data  = 32'd0;
    beat_count = 9'd0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_data  = beat_data | lane_hash_data[32 * lane +: 32];
      beat_count = beat_count | lane_hash_count[9 * lane +: 9];
    end

    for (int j = 0; j < 4; j++) begin
      placed[32 * j +: 32] = (beat_valid && (beat == 2'(j))) ? beat_data : 32'd0;
    end
  end

  // Egress lanes all count the epoch's flits, so a differing count poisons
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      poison_valid <= 1'b0;
    end else begin
      poison_valid <= beat_valid & (beat == 2'd0) & ~chain_ingress & ((beat_count != chain_count) | beat_poison);
    end
    poison_entry <= chain_entry[1:0];
  end

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      chain_phase   <= PHASE_IDLE;
      chain_pointer <= 2'd0;
      chain_wait    <= 1'b0;
      reading       <= 1'b0;
      reads_done    <= 1'b0;
      lane_hash_req <= 8'd0;
      hash_kind     <= 1'b0;
      hash_addr     <= 5'd0;
    end else begin
      lane_hash_req <= read_issue ? (8'd1 << {row, column}) : 8'd0;

      case (chain_phase)
        PHASE_IDLE: begin
          if (chain_pick) begin
            chain_phase <= PHASE_LOAD;
            hash_kind   <= chain_next[2];
            hash_addr   <= chain_next[2] ? {4'd0, ingress_parity} : egress_address[5 * chain_next[1:0] +: 5];
          end
        end

        // the work register read is free in a cycle without a power start
        PHASE_LOAD: begin
          if (!go_power) begin
            chain_phase <= PHASE_RUN;
            reads_done  <= 1'b0;
          end
        end

        default: begin
          if (go_final) begin
            chain_phase <= PHASE_IDLE;
            if (!chain_ingress) begin
              chain_pointer <= (!chain_pointer[0] && egress_two[chain_pointer[1]])
                             ? {chain_pointer[1], 1'b1} : {~chain_pointer[1], 1'b0};
            end
          end
        end
      endcase

      if (read_issue) begin
        reading <= 1'b1;
      end else if (beat_valid && (beat == 2'd3)) begin
        reading <= 1'b0;
        if (chain_ingress || chain_half) begin
          reads_done <= 1'b1;
        end
      end else if (go_chain) begin
        reads_done <= 1'b0;
      end

      if (go_chain && !go_final) begin
        chain_wait <= 1'b1;
      end else if (chain_done) begin
        chain_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if ((chain_phase == PHASE_IDLE) && chain_pick) begin
      chain_entry <= chain_next;
    end

    if (chain_phase == PHASE_LOAD) begin
      chain_step <= 4'd0;
      chain_half <= 1'b0;
      beat       <= 2'd0;
    end else begin
      if (go_chain) begin
        chain_step <= chain_step + 4'd1;
      end
      if (beat_valid) begin
        beat <= beat + 2'd1;
        if ((beat == 2'd3) && !chain_ingress) begin
          chain_half <= ~chain_half;
        end
      end
    end
  end

  // Every chain start clears the chain register, so a data phase loads it by
  // XOR like the beats and the products, and a beat can meet a product.
  logic chain_clk;

  ide_register_gate u_chain_gate (
    .clk       (group_clk),
    .enable    (!core_rst_n || go_chain || chain_fill || beat_valid || chain_done),
    .scan_en   (scan_en),
    .clk_gated (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!core_rst_n || go_chain) begin
      chain <= 128'd0;
    end else begin
      chain <= chain ^ placed ^ (chain_fill ? work_read : (chain_done ? product : 128'd0));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    // An edge in reset outside test mode turns the checks on, from an action
    // that synthesis drops.
    assert (core_rst_n || test_mode) else ide_check_pkg::reset_seen <= 1'b1;
    if (core_rst_n && check_rst_n && !test_mode) begin
      one_work_write: assert (!ide_check_pkg::reset_seen || !(product_write && snapshot_valid));
      start_while_busy: assert (!ide_check_pkg::reset_seen || !(multiply_start && multiply_busy));
      one_start: assert (!ide_check_pkg::reset_seen || !((go_aad && go_chain) || (go_aad && go_power) || (go_chain && go_power)));
      beat_out_of_read: assert (!ide_check_pkg::reset_seen || !(!reading && (lane_hash_valid != 8'd0)));
    end
  end

endmodule
