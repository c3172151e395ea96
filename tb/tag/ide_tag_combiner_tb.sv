// ============================================================================
// ide_tag_combiner_tb.sv  tag combiner against AES-GCM vectors
// ============================================================================

// The flit events, hash keys and expected tags come from tag_vectors.py. The
// bench plays the epoch control, the reassembly and the eight lanes, whose
// partials it computes with its own GHASH multiply.

`timescale 1ns / 1ps

module ide_tag_combiner_tb;

  localparam int INGRESS_STEP_DELAY = 14;
  localparam int EGRESS_STEP_DELAY  = 44;
  localparam int MASK_DELAY         = 33;
  localparam int MAX_EVENTS         = 4096;
  localparam int MAX_RESULTS        = 256;
  localparam int DRAIN_LIMIT        = 4000;

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic logic [127:0] gf_mult(logic [127:0] x, logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;

    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // GCM specification, test case 16: GHASH of 20 AAD bytes and 60 text bytes
  task automatic check_reference;
    logic [127:0] h;
    logic [127:0] blocks [7];
    logic [127:0] value;

    h         = 128'hacbef20579b4b8ebce889bac8732dad7;
    blocks[0] = 128'hfeedfacedeadbeeffeedfacedeadbeef;
    blocks[1] = 128'habaddad2000000000000000000000000;
    blocks[2] = 128'h522dc1f099567d07f47f37a32a84427d;
    blocks[3] = 128'h643a8cdcbfe5c0c97598a2bd2555d1aa;
    blocks[4] = 128'h8cb08e48590dbb3da7b08b1056828838;
    blocks[5] = 128'hc5f61e6393ba7a0abcc9f66200000000;
    blocks[6] = {64'd160, 64'd480};
    value     = '0;
    for (int i = 0; i < 7; i++) begin
      value = gf_mult(value ^ blocks[i], h);
    end
    if (value !== 128'h8bd0c4d8aacd391e67cca447e8c38f65) begin
      $fatal(1, "reference GHASH gives %h", value);
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          clock = 1'b0;
  logic          reset_n;
  logic [255:0]  hash_key_in;
  logic [2047:0] hash_key_out;
  logic [4:0]    hash_key_select;
  logic [127:0]  hash_key;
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
  logic [7:0]    lane_hash_req;
  logic [3:0]    lane_hash_kind;
  logic [19:0]   lane_hash_addr;
  logic [7:0]    lane_hash_valid;
  logic [255:0]  lane_hash_data;
  logic [71:0]   lane_hash_count;
  logic [7:0]    lane_hash_poison;
  logic          mac_valid;
  logic [2:0]    mac_stream;
  logic [15:0]   mac_header;
  logic [127:0]  mac_tag;
  logic          mac_keysw;
  logic          mac_ready;
  logic          tag_pass;
  logic          tag_fail;
  logic          egress_tag_sent;

  always #0.5 clock = ~clock;

  // the key expander's read port, {ingress, stream, set}
  assign hash_key = hash_key_select[4] ? hash_key_in[128 * hash_key_select[0] +: 128]
                                       : hash_key_out[128 * hash_key_select[3:0] +: 128];

  ide_tag_combiner u_dut (
    .group_clk          (clock),
    .core_rst_n         (reset_n),
    .test_mode          (1'b0),
    .core_clk           (clock),
    .key_clear_n        (reset_n),
    .scan_en            (1'b0),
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
    .egress_tag_sent    (egress_tag_sent)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  typedef struct packed {
    logic [1:0]        kind;
    logic              row;
    logic [7:0]        gap;
    logic [15:0]       in_header;
    logic              in_first;
    logic [2:0]        in_id;
    logic              in_row_first;
    logic              in_set;
    logic [3:0][127:0] in_blocks;
    logic              joined;
    logic [2:0]        stream;
    logic [15:0]       out_header;
    logic              out_first;
    logic [1:0]        out_epoch;
    logic              out_set;
    logic              step_poison;
    logic [3:0][127:0] out_blocks;
    logic [6:0]        flits;
    logic              parity;
    logic              last_row;
    logic              bad;
    logic [127:0]      tag;
    logic [127:0]      mask;
    logic [1:0]        close;
    logic [1:0][2:0]   close_stream;
    logic [1:0][1:0]   close_epoch;
    logic [1:0]        close_set;
    logic [1:0][15:0]  close_header;
    logic [1:0]        close_keysw;
    logic [1:0][127:0] close_mask;
  } event_t;

  event_t       events [MAX_EVENTS];
  int           event_total;
  logic [127:0] keys [18];
  logic [127:0] key_power_4 [18];
  logic [127:0] key_power_8 [18];

  logic         ingress_expect [MAX_RESULTS];
  int           ingress_total;
  logic [2:0]   egress_stream [MAX_RESULTS];
  logic [15:0]  egress_header [MAX_RESULTS];
  logic [127:0] egress_tag    [MAX_RESULTS];
  logic         egress_keysw  [MAX_RESULTS];
  int           egress_last   [MAX_RESULTS];
  int           egress_flits  [MAX_RESULTS];
  int           egress_total;

  task automatic load_vectors(string directory);
    int           file;
    int           fields;
    logic [31:0]  kind;
    logic [31:0]  row;
    logic [31:0]  gap;
    logic [31:0]  value [8];
    logic [127:0] wide  [3];

    file = $fopen({directory, "/keys.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no keys in %s", directory);
    end
    for (int i = 0; i < 18; i++) begin
      if ($fscanf(file, "%h", keys[i]) != 1) begin
        $fatal(1, "short key file");
      end
      key_power_4[i] = gf_mult(keys[i], keys[i]);
      key_power_4[i] = gf_mult(key_power_4[i], key_power_4[i]);
      key_power_8[i] = gf_mult(key_power_4[i], key_power_4[i]);
      if (i < 2) begin
        hash_key_in[128 * i +: 128] = keys[i];
      end else begin
        hash_key_out[128 * (i - 2) +: 128] = keys[i];
      end
    end
    $fclose(file);

    // events: kind, row and gap, then the fields of the kind
    file = $fopen({directory, "/events.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no events in %s", directory);
    end
    event_total = 0;
    while ($fscanf(file, "%h %h %h", kind, row, gap) == 3) begin
      event_t item;

      if (event_total == MAX_EVENTS) begin
        $fatal(1, "more than %0d events", MAX_EVENTS);
      end
      item      = '0;
      item.kind = kind[1:0];
      item.row  = row[0];
      item.gap  = gap[7:0];
      fields    = 0;
      if (kind == 1) begin
        fields += $fscanf(file, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
        item.in_header    = value[0][15:0];
        item.in_first     = value[1][0];
        item.in_id        = value[2][2:0];
        item.in_row_first = value[3][0];
        item.in_set       = value[4][0];
        for (int k = 0; k < 4; k++) begin
          fields += $fscanf(file, "%h", wide[0]);
          item.in_blocks[k] = wide[0];
        end
        fields += $fscanf(file, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                          value[5], value[6]);
        item.joined      = value[0][0];
        item.stream      = value[1][2:0];
        item.out_header  = value[2][15:0];
        item.out_first   = value[3][0];
        item.out_epoch   = value[4][1:0];
        item.out_set     = value[5][0];
        item.step_poison = value[6][0];
        for (int k = 0; k < 4; k++) begin
          fields += $fscanf(file, "%h", wide[0]);
          item.out_blocks[k] = wide[0];
        end
        if (fields != 20) begin
          $fatal(1, "short data event %0d", event_total);
        end
      end else if (kind == 2) begin
        fields += $fscanf(file, "%h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                          value[5], wide[0], wide[1]);
        item.in_id    = value[0][2:0];
        item.flits    = value[1][6:0];
        item.parity   = value[2][0];
        item.last_row = value[3][0];
        item.in_set   = value[4][0];
        item.bad      = value[5][0];
        item.tag      = wide[0];
        item.mask     = wide[1];
        for (int c = 0; c < 2; c++) begin
          fields += $fscanf(file, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                            value[5], wide[2]);
          item.close[c]        = value[0][0];
          item.close_stream[c] = value[1][2:0];
          item.close_epoch[c]  = value[2][1:0];
          item.close_set[c]    = value[3][0];
          item.close_header[c] = value[4][15:0];
          item.close_keysw[c]  = value[5][0];
          item.close_mask[c]   = wide[2];
        end
        if (fields != 22) begin
          $fatal(1, "short close event %0d", event_total);
        end
      end
      events[event_total] = item;
      event_total++;
    end
    $fclose(file);

    file = $fopen({directory, "/ingress_expect.txt"}, "r");
    ingress_total = 0;
    while ($fscanf(file, "%h", value[0]) == 1 && ingress_total < MAX_RESULTS) begin
      ingress_expect[ingress_total] = value[0][0];
      ingress_total++;
    end
    $fclose(file);

    // egress: stream, header, tag, keysw, last ingress epoch of its flits, flits
    file = $fopen({directory, "/egress_expect.txt"}, "r");
    egress_total = 0;
    while ($fscanf(file, "%h %h %h %h %h %h", value[0], value[1], wide[0], value[2], value[3], value[4]) == 6
           && egress_total < MAX_RESULTS) begin
      egress_stream[egress_total] = value[0][2:0];
      egress_header[egress_total] = value[1][15:0];
      egress_tag[egress_total]    = wide[0];
      egress_keysw[egress_total]  = value[2][0];
      egress_last[egress_total]   = int'(value[3]);
      egress_flits[egress_total]  = int'(value[4]);
      egress_total++;
    end
    $fclose(file);
    if (event_total == 0 || ingress_total == 0 || egress_total == 0) begin
      $fatal(1, "empty vectors in %s", directory);
    end
  endtask

  // ==========================================================================
  // Lane model
  // ==========================================================================

  logic [127:0] ingress_partial [8][2];
  logic [127:0] bank_partial    [8][32];
  logic [8:0]   bank_count      [8][32];
  logic         bank_poison     [8][32];
  int           bank_expect     [32];

  int           read_start  [8];
  logic [127:0] read_data   [8];
  logic [8:0]   read_count  [8];
  logic         read_poison [8];

  task automatic step_ingress(event_t item);
    for (int k = 0; k < 4; k++) begin
      int lane;

      lane = 4 * item.row + k;
      if (item.in_row_first) begin
        ingress_partial[lane][item.in_id[0]] = item.in_blocks[k];
      end else begin
        ingress_partial[lane][item.in_id[0]] = gf_mult(ingress_partial[lane][item.in_id[0]],
                                                      key_power_8[int'(item.in_set)]) ^ item.in_blocks[k];
      end
    end
  endtask

  task automatic step_egress(event_t item);
    int entry;
    int key;

    entry = int'({item.stream, item.out_epoch});
    key   = 2 + int'({item.stream, item.out_set});
    for (int lane = 0; lane < 8; lane++) begin
      logic [127:0] text;

      text = (lane / 4 == int'(item.row)) ? item.out_blocks[lane % 4] : 128'd0;
      if (item.out_first) begin
        bank_partial[lane][entry] = text;
        bank_count[lane][entry]   = 9'd1;
        bank_poison[lane][entry]  = item.step_poison;
      end else begin
        bank_partial[lane][entry] = gf_mult(bank_partial[lane][entry], key_power_4[key]) ^ text;
        bank_count[lane][entry]   = bank_count[lane][entry] + 9'd1;
        bank_poison[lane][entry]  = bank_poison[lane][entry] | item.step_poison;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int  cycle;
  int  event_cycle [MAX_EVENTS];
  int  next_event;
  int  errors;
  int  ingress_seen;
  int  egress_seen;
  int  reads_ingress;
  int  reads_egress;
  int  closes_issued;
  int  ingress_issued;
  int  ingress_close_cycle [MAX_RESULTS];
  int  egress_close_cycle  [MAX_RESULTS];
  int  ingress_latency;
  int  egress_latency;
  int  entries_used;
  int  drops;
  bit  allow_drops;
  bit  stream_lost [8];
  bit  running;
  bit  held_valid;
  logic [147:0] held_flit;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // The bench plays registered neighbours, so its stimulus changes just
  // after the rising edge. A clock gate takes its enable at the falling edge.
  always @(posedge clock) begin
    #0.1;
    if (running) begin
      cycle++;

      // results
      if (tag_pass || tag_fail) begin
        if (tag_pass && tag_fail) begin
          $display("ERROR: cycle %0d: pass and fail together", cycle);
          errors++;
        end else if (ingress_seen >= ingress_total) begin
          $display("ERROR: cycle %0d: extra ingress result", cycle);
          errors++;
        end else if (tag_pass !== ingress_expect[ingress_seen]) begin
          $display("ERROR: cycle %0d: ingress epoch %0d %s, expected %s", cycle, ingress_seen,
                 tag_pass ? "passed" : "failed", ingress_expect[ingress_seen] ? "pass" : "fail");
          errors++;
        end
        if (ingress_seen < ingress_total && cycle - ingress_close_cycle[ingress_seen] > ingress_latency) begin
          ingress_latency = cycle - ingress_close_cycle[ingress_seen];
        end
        ingress_seen++;
      end

      // MAC flits, which must hold while not taken
      mac_ready = ($urandom_range(0, 9) < 7);
      if (held_valid && (!mac_valid || ({mac_stream, mac_header, mac_tag, mac_keysw} !== held_flit))) begin
        $display("ERROR: cycle %0d: MAC flit changed before it was taken", cycle);
        errors++;
      end
      held_valid = mac_valid & ~mac_ready;
      held_flit  = {mac_stream, mac_header, mac_tag, mac_keysw};
      if (mac_valid && mac_ready) begin
        if (egress_seen >= egress_total) begin
          $display("ERROR: cycle %0d: extra MAC flit", cycle);
          errors++;
        end else begin
          // A close that found every entry busy is missing, and the next
          // tag of its stream must then be poisoned
          while (allow_drops && egress_seen + 1 < egress_total
                 && (mac_stream !== egress_stream[egress_seen] || mac_keysw !== egress_keysw[egress_seen]
                     || (mac_tag !== egress_tag[egress_seen] && mac_tag !== ~egress_tag[egress_seen]))) begin
            stream_lost[egress_stream[egress_seen]] = 1'b1;
            drops++;
            egress_seen++;
          end
          if (stream_lost[mac_stream] && !egress_header[egress_seen][8]) begin
            egress_header[egress_seen] = egress_header[egress_seen] | 16'h0100;
            egress_tag[egress_seen]    = ~egress_tag[egress_seen];
          end
          stream_lost[mac_stream] = 1'b0;
          if (mac_stream !== egress_stream[egress_seen] || mac_header !== egress_header[egress_seen]
              || mac_tag !== egress_tag[egress_seen] || mac_keysw !== egress_keysw[egress_seen]) begin
            $display("ERROR: cycle %0d: egress epoch %0d gave stream %0d header %h tag %h keysw %b, expected %0d %h %h %b",
                   cycle, egress_seen, mac_stream, mac_header, mac_tag, mac_keysw, egress_stream[egress_seen],
                   egress_header[egress_seen], egress_tag[egress_seen], egress_keysw[egress_seen]);
            errors++;
          end
          if (ingress_seen <= egress_last[egress_seen]) begin
            $display("ERROR: cycle %0d: egress epoch %0d left before ingress epoch %0d was checked", cycle, egress_seen,
                   egress_last[egress_seen]);
            errors++;
          end
          if ($test$plusargs("trace")) begin
            $display("egress %0d stream %0d closed %0d taken %0d latency %0d flits %0d", egress_seen,
                     mac_stream, egress_close_cycle[egress_seen], cycle, cycle - egress_close_cycle[egress_seen],
                     egress_flits[egress_seen]);
          end
          if (cycle - egress_close_cycle[egress_seen] > egress_latency) begin
            egress_latency = cycle - egress_close_cycle[egress_seen];
          end
        end
        egress_seen++;
      end

      // partial read requests, one row of a column at a time
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_hash_req[lane]) begin
          int         partner;
          logic       kind;
          logic [4:0] entry;

          partner = lane ^ 4;
          kind    = lane_hash_kind[lane % 4];
          entry   = lane_hash_addr[5 * (lane % 4) +: 5];
          if (read_start[lane] >= 0 || read_start[partner] >= 0 || lane_hash_req[partner]) begin
            $display("ERROR: cycle %0d: lanes %0d and %0d read together", cycle, lane, partner);
            errors++;
          end
          read_start[lane] = cycle + random_range(1, 8);
          if (kind) begin
            read_data[lane]   = ingress_partial[lane][entry[0]];
            read_count[lane]  = '0;
            read_poison[lane] = 1'b0;
            reads_ingress++;
          end else begin
            read_data[lane]   = bank_partial[lane][entry];
            read_count[lane]  = bank_count[lane][entry];
            read_poison[lane] = bank_poison[lane][entry];
            reads_egress++;
            if (int'(bank_count[lane][entry]) != bank_expect[entry]) begin
              $display("ERROR: cycle %0d: lane %0d read entry %0d after %0d of %0d steps", cycle, lane, entry,
                     bank_count[lane][entry], bank_expect[entry]);
              errors++;
            end
          end
        end
      end

      // stimulus of this cycle
      aad_in_valid      = 1'b0;
      in_close_valid    = 1'b0;
      aad_out_valid     = 1'b0;
      out_close_valid   = 1'b0;
      out_close_valid_1 = 1'b0;
      in_mask_valid     = 1'b0;
      out_mask_valid    = 1'b0;

      if (next_event < event_total && cycle == event_cycle[next_event]) begin
        event_t item;

        item = events[next_event];
        if (next_event + 1 < event_total) begin
          event_cycle[next_event + 1] = cycle + int'(item.gap);
        end
        if (item.kind == 2'd1) begin
          aad_in_valid   = 1'b1;
          aad_in_header  = item.in_header;
          aad_in_first   = item.in_first;
          aad_in_id      = item.in_id;
          aad_out_valid  = item.joined;
          aad_out_stream = item.stream;
          aad_out_header = item.out_header;
          aad_out_first  = item.out_first;
          aad_out_in_id  = item.in_id;
        end else if (item.kind == 2'd2) begin
          in_close_valid     = 1'b1;
          in_close_id        = item.in_id;
          in_close_flits     = item.flits;
          in_close_parity    = item.parity;
          in_close_last_row  = item.last_row;
          in_close_set       = item.in_set;
          in_close_bad       = item.bad;
          out_close_in_id    = item.in_id;
          out_close_valid    = item.close[0];
          out_close_valid_1  = item.close[1];
          out_close_stream   = item.close_stream[0];
          out_close_stream_1 = item.close_stream[1];
          out_close_epoch    = item.close_epoch[0];
          out_close_epoch_1  = item.close_epoch[1];
          out_close_set      = item.close_set[0];
          out_close_set_1    = item.close_set[1];
          out_close_header   = item.close_header[0];
          out_close_header_1 = item.close_header[1];
          out_close_keysw    = item.close_keysw[0];
          out_close_keysw_1  = item.close_keysw[1];
          ingress_close_cycle[ingress_issued] = cycle;
          ingress_issued++;
          for (int c = 0; c < 2; c++) begin
            if (item.close[c]) begin
              bank_expect[{item.close_stream[c], item.close_epoch[c]}] = egress_flits[closes_issued];
              egress_close_cycle[closes_issued] = cycle;
              closes_issued++;
            end
          end
          if (closes_issued - egress_seen > entries_used) begin
            entries_used = closes_issued - egress_seen;
          end
        end
        next_event++;
      end

      // lane steps and masks of earlier events
      for (int i = 0; i < next_event; i++) begin
        if (events[i].kind == 2'd1 && cycle == event_cycle[i] + INGRESS_STEP_DELAY) begin
          step_ingress(events[i]);
        end
        if (events[i].kind == 2'd1 && events[i].joined && cycle == event_cycle[i] + EGRESS_STEP_DELAY) begin
          step_egress(events[i]);
        end
        if (events[i].kind == 2'd2 && cycle == event_cycle[i] + MASK_DELAY) begin
          in_mask_valid  = 1'b1;
          in_mask        = events[i].mask ^ events[i].tag;
          out_mask_valid = events[i].close[0];
          out_mask       = events[i].close_mask[0];
          out_mask_1     = events[i].close_mask[1];
        end
      end

      // lane read beats, both lanes of a column on one bus
      lane_hash_valid  = '0;
      lane_hash_data   = '0;
      lane_hash_count  = '0;
      lane_hash_poison = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (read_start[lane] >= 0 && cycle >= read_start[lane]) begin
          int beat;
          int column;

          beat   = cycle - read_start[lane];
          column = lane % 4;
          for (int position = column; position < 8; position += 4) begin
            lane_hash_valid[position]              = 1'b1;
            lane_hash_data[32 * position +: 32]    = read_data[lane][32 * beat +: 32];
            lane_hash_count[9 * position +: 9]     = (beat == 0) ? read_count[lane] : 9'd0;
            lane_hash_poison[position]             = (beat == 0) ? read_poison[lane] : 1'b0;
          end
          if (beat == 3) begin
            read_start[lane] = -1;
          end
        end
      end
    end
  end

  always @(posedge clock) begin
    if (running && (egress_tag_sent !== (mac_valid & mac_ready))) begin
      $display("ERROR: cycle %0d: egress_tag_sent %b", cycle, egress_tag_sent);
      errors++;
    end
  end

  task automatic count_closes;
    int closes;

    closes = 0;
    for (int i = 0; i < event_total; i++) begin
      if (events[i].kind == 2'd2) begin
        closes += int'(events[i].close[0]) + int'(events[i].close[1]);
      end
    end
    if (closes != egress_total) begin
      $fatal(1, "%0d egress closes against %0d results", closes, egress_total);
    end
    for (int i = 0; i < 32; i++) begin
      bank_expect[i] = -1;
    end
  endtask

  initial begin
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    check_reference();
    load_vectors(directory);
    count_closes();

    reset_n           = 1'b0;
    aad_in_valid      = 1'b0;
    in_close_valid    = 1'b0;
    aad_out_valid     = 1'b0;
    out_close_valid   = 1'b0;
    out_close_valid_1 = 1'b0;
    in_mask_valid     = 1'b0;
    out_mask_valid    = 1'b0;
    mac_ready         = 1'b0;
    lane_hash_valid   = '0;
    lane_hash_data    = '0;
    lane_hash_count   = '0;
    lane_hash_poison  = '0;
    for (int lane = 0; lane < 8; lane++) begin
      read_start[lane] = -1;
    end
    cycle          = 0;
    next_event     = 0;
    errors         = 0;
    ingress_seen   = 0;
    egress_seen    = 0;
    closes_issued  = 0;
    ingress_issued = 0;
    ingress_latency = 0;
    egress_latency  = 0;
    entries_used    = 0;
    drops           = 0;
    allow_drops     = $test$plusargs("allow_drops");
    for (int stream = 0; stream < 8; stream++) begin
      stream_lost[stream] = 1'b0;
    end
    event_cycle[0] = 20;
    held_valid     = 1'b0;

    repeat (8) @(posedge clock);
    #0.25 reset_n = 1'b1;
    running = 1'b1;

    wait (next_event == event_total);
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clock);
      if (ingress_seen == ingress_total && egress_seen == egress_total) begin
        break;
      end
    end
    repeat (100) @(posedge clock);

    if (ingress_seen != ingress_total || egress_seen != egress_total) begin
      $display("ERROR: %0d of %0d ingress results and %0d of %0d egress tags", ingress_seen, ingress_total,
             egress_seen, egress_total);
      errors++;
    end
    $display("%0d events, %0d ingress results, %0d egress tags, %0d ingress and %0d egress lane reads, %0d cycles",
             event_total, ingress_seen, egress_seen, reads_ingress, reads_egress, cycle);
    $display("longest ingress check %0d cycles, longest egress tag %0d cycles, %0d egress closes open, %0d lost",
             ingress_latency, egress_latency, entries_used, drops);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
