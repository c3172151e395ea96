// ============================================================================
// ide_tb_model_pkg.sv  upstream sender, crossbar receiver and scoreboard
// ============================================================================

package ide_tb_model_pkg;

  import ide_tb_gcm_pkg::*;

  typedef logic [543:0]       flit_t;
  typedef logic [3:0][127:0]  payload_t;

  localparam logic [1:0] FLIT_DATA     = 2'd0;
  localparam logic [1:0] FLIT_MAC      = 2'd1;
  localparam logic [1:0] FLIT_SWITCH   = 2'd2;
  localparam logic [1:0] FLIT_RESERVED = 2'd3;

  // Data flits of a passing ingress epoch
  localparam int EPOCH_MIN = 48;
  localparam int EPOCH_MAX = 64;

  // Ingress epoch verdicts
  localparam int VERDICT_PASS = 1;
  localparam int VERDICT_FAIL = 2;

  // Expected poison of a data flit
  localparam int POISON_NO     = 0;
  localparam int POISON_YES    = 1;
  localparam int POISON_EITHER = 2;

  // Tampering applied by the sender
  localparam int TAMPER_NONE       = 0;
  localparam int TAMPER_TAG        = 1;
  localparam int TAMPER_EPOCH      = 2;
  localparam int TAMPER_SET        = 3;
  localparam int TAMPER_MAC_VALUE  = 4;
  localparam int TAMPER_MAC_POISON = 5;

  // ==========================================================================
  // Run-wide state
  // ==========================================================================

  longint      cycle;
  int unsigned errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("MISMATCH further mismatches not printed");
  endfunction

  function automatic block_t random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic key_t random_key();
    return {random_block(), random_block()};
  endfunction

  // ==========================================================================
  // Flit fields
  // ==========================================================================

  function automatic logic [15:0] make_header(logic [1:0] kind, logic [3:0] tag, logic [1:0] epoch,
                                              bit poison, bit set, logic [5:0] reserved);
    return {reserved, set, poison, epoch, tag, kind};
  endfunction

  function automatic block_t slot_of(flit_t flit, int k);
    return flit[16 + 128*k +: 128];
  endfunction

  function automatic flit_t make_flit(logic [15:0] header, block_t slot0, block_t slot1,
                                      block_t slot2, block_t slot3, logic [15:0] crc);
    return {crc, slot3, slot2, slot1, slot0, header};
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("type %0d tag %0d epoch %0d poison %0d set %0d rsvd %h slot0 %h",
                     flit[1:0], flit[5:2], flit[7:6], flit[8], flit[9], flit[15:10], slot_of(flit, 0));
  endfunction

  // ==========================================================================
  // Upstream sender
  // ==========================================================================

  class ingress_sender;
    bit          keyed;
    bit          set;
    schedule_t   schedule;
    logic [63:0] count;
    key_t        pending_key;
    bit          pending_valid;
    bit          load_busy;

    int          epoch_id;
    logic [15:0] headers [$];
    block_t      blocks [$];
    bit          spoiled;

    int          verdict [int];
    longint      retired;
    int          passes;
    int          fails;
    int          switch_errors;

    function void clear_keys(bit current_set);
      keyed         = 0;
      set           = current_set;
      count         = '0;
      pending_valid = 0;
      load_busy     = 0;
      headers.delete();
      blocks.delete();
      spoiled       = 0;
      epoch_id++;
    endfunction

    function void clear_counts();
      passes        = 0;
      fails         = 0;
      switch_errors = 0;
    endfunction

    function int open_flits();
      return headers.size();
    endfunction

    // Encrypts under the current key and gives the epoch id, or -1 with no key
    function flit_t data_flit(logic [3:0] tag, logic [5:0] reserved, payload_t plain,
                              bit input_poison, int tamper, output int epoch);
      logic [15:0] header;
      logic [15:0] sent_header;
      block_t      cipher [4];
      int          index;

      if (!keyed) begin
        epoch = -1;
        for (int k = 0; k < 4; k++)
          cipher[k] = random_block();
        header = make_header(FLIT_DATA, tag, $urandom, input_poison, $urandom, reserved);
        return make_flit(header, cipher[0], cipher[1], cipher[2], cipher[3], 16'($urandom));
      end

      epoch  = epoch_id;
      index  = headers.size();
      header = make_header(FLIT_DATA, tag, count[1:0], input_poison, set, reserved);
      if (tamper == TAMPER_EPOCH)
        header[7:6] = count[1:0] + 2'd1;
      if (tamper == TAMPER_SET)
        header[9] = !set;

      // An altered destination tag leaves the AAD with the original header
      sent_header = header;
      if (tamper == TAMPER_TAG)
        sent_header[5:2] = tag + 4'd1;
      if (tamper != TAMPER_NONE)
        spoiled = 1;

      for (int k = 0; k < 4; k++) begin
        cipher[k] = plain[k] ^ aes_encrypt(schedule, counter_block(count, 4*index + k));
        blocks.push_back(cipher[k]);
      end
      headers.push_back(header);

      return make_flit(sent_header, cipher[0], cipher[1], cipher[2], cipher[3], 16'($urandom));
    endfunction

    // Closes the open epoch. Slots 1 to 3 carry noise, which the engine must ignore.
    function flit_t mac_flit(int tamper, output bit pass);
      logic [15:0] header;
      block_t      tag;
      int          flits;

      if (!keyed) begin
        pass = 0;
        header = make_header(FLIT_MAC, 4'h0, 2'd0, 1'b0, 1'b0, 6'h0);
        return make_flit(header, random_block(), random_block(), random_block(), random_block(), 16'h0);
      end

      flits  = headers.size();
      tag    = epoch_tag(schedule, count, headers, blocks);
      header = make_header(FLIT_MAC, 4'h0, count[1:0], 1'b0, set, 6'h0);
      case (tamper)
        TAMPER_MAC_VALUE:  tag[0]      = !tag[0];
        TAMPER_EPOCH:      header[7:6] = count[1:0] + 2'd1;
        TAMPER_SET:        header[9]   = !set;
        TAMPER_MAC_POISON: header[8]   = 1'b1;
        default: ;
      endcase
      pass = !spoiled && flits >= EPOCH_MIN && flits <= EPOCH_MAX && tamper == TAMPER_NONE;

      verdict[epoch_id] = pass ? VERDICT_PASS : VERDICT_FAIL;
      if (pass)
        passes++;
      else
        fails++;

      count++;
      epoch_id++;
      headers.delete();
      blocks.delete();
      spoiled = 0;

      return make_flit(header, tag, random_block(), random_block(), random_block(), 16'($urandom));
    endfunction

    function flit_t switch_flit(output bit legal);
      logic [15:0] header;

      legal  = headers.size() == 0 && pending_valid && !load_busy;
      header = make_header(FLIT_SWITCH, 4'h0, 2'd0, 1'b0, !set, 6'h0);
      if (legal) begin
        retired       = cycle;
        set           = !set;
        schedule      = expand_key(pending_key);
        keyed         = 1;
        count         = '0;
        pending_valid = 0;
        epoch_id++;
      end else begin
        switch_errors++;
      end
      return make_flit(header, random_block(), random_block(), random_block(), random_block(), 16'($urandom));
    endfunction
  endclass

  // ==========================================================================
  // Crossbar receiver
  // ==========================================================================

  function automatic bit holds(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  function automatic int first_stream(logic [7:0] streams);
    for (int s = 0; s < 8; s++)
      if (streams[s])
        return s;
    return 0;
  endfunction

  class egress_epoch;
    bit          stale;
    bit          short_closes;
    int          flits;
    bit          set;
    logic [63:0] count;
    schedule_t   schedule;
    logic [15:0] headers [$];
    block_t      blocks [$];
    int          ingress_epochs [$];
    bit          output_drop;
    int          close_serial;
  endclass

  class egress_stream;
    bit          keyed;
    bit          set;
    schedule_t   schedule;
    logic [63:0] next_count;
    key_t        pending_key;
    bit          pending_valid;
    bit          switch_expected;
    bit          switch_set;
    bit          switched_by_data;
    longint      switch_armed;
    int          switch_due;

    // A switch requested, or a key loaded, after the oldest switch was taken
    // and before its key-switch flit was seen
    bit          next_switch_expected;
    longint      next_switch_armed;
    bit          next_loaded;
    key_t        next_key;
    bit          next_key_valid;
    egress_epoch open [$];
    int          pending_drops;
    longint      retired;
    bit          poison_next;
    int          lost_tags;
    int          tags;
    int          poisoned_tags;
    int          switches;
    int          last_serial;

    // Current set of a receiver that follows the key-switch flits
    bit          receiver_keyed;
    bit          receiver_set;

    // The epoch that the last MAC flit closed
    int          closed_flits;
    int          closed_ingress;
    bit          closed_poison;

    // After a key-zone clear a late MAC flit of an older epoch must be poisoned
    function void clear_keys(bit current_set);
      keyed             = 0;
      set               = current_set;
      next_count        = '0;
      pending_valid     = 0;
      switch_expected   = 0;
      switched_by_data  = 0;
      switch_armed      = -1;
      switch_due        = -1;
      forget_next_switch();
      pending_drops     = 0;
      poison_next       = 0;
      last_serial       = -1;
      receiver_keyed    = 0;
      receiver_set      = current_set;
      foreach (open[i])
        open[i].stale = 1;
    endfunction

    function void forget_epochs();
      open.delete();
    endfunction

    function void forget_next_switch();
      next_switch_expected = 0;
      next_switch_armed    = -1;
      next_loaded          = 0;
      next_key_valid       = 0;
    endfunction

    // Taken at a close that had to take it, or shown by data flits
    function bit switch_taken();
      return switch_expected && (switched_by_data || switch_due >= 0);
    endfunction

    // A request while the oldest switch waits for its key-switch flit is a second switch
    function void note_request();
      if (switch_taken()) begin
        next_switch_expected = 1;
      end else if (!switch_expected) begin
        switch_expected = 1;
        switch_set      = !set;
      end
    endfunction

    function void note_request_done(longint acknowledged);
      if (next_switch_expected) begin
        if (next_key_valid)
          next_switch_armed = acknowledged;
      end else if (pending_valid) begin
        switch_armed = acknowledged;
      end
    endfunction

    // A load after the oldest switch was taken fills the set that it retired
    function void note_load(key_t key);
      if (switch_taken()) begin
        next_loaded       = 1;
        next_key          = key;
        next_key_valid    = 0;
        next_switch_armed = -1;
      end else begin
        pending_key   = key;
        pending_valid = 0;
        switch_armed  = -1;
        switch_due    = -1;
      end
    endfunction

    function void note_loaded(longint now, bit lone);
      if (next_loaded) begin
        next_key_valid = 1;
        if (lone && next_switch_expected && next_switch_armed < 0)
          next_switch_armed = now;
      end else begin
        pending_valid = 1;
        if (lone && switch_expected && switch_armed < 0)
          switch_armed = now;
      end
    endfunction

    function int live_epochs();
      int total = 0;
      foreach (open[i])
        if (!open[i].stale)
          total++;
      return total;
    endfunction

    // Epochs that must still get a MAC flit
    function int owed_tags();
      int total = 0;
      foreach (open[i])
        if (!open[i].stale && !open[i].short_closes)
          total++;
      return total;
    endfunction

    function string describe_open();
      string text = "";
      foreach (open[i]) begin
        text = {text, $sformatf(" [set %0d count %0d flits %0d", open[i].set, open[i].count, open[i].flits)};
        if (open[i].stale)
          text = {text, " stale"};
        text = {text, "]"};
      end
      return text;
    endfunction

    function int find(bit epoch_set, logic [1:0] number);
      foreach (open[i])
        if (!open[i].stale && open[i].set == epoch_set && open[i].count[1:0] == number)
          return i;
      return -1;
    endfunction
  endclass

  class egress_receiver;
    egress_stream  streams [8];
    ingress_sender ingress;
    bit            number_taken;

    // Set while MAC flits are held back, so that both tag pairs may be taken
    // and any epoch opened then may be closed without a MAC flit
    bit            pairs_may_fill;

    function new(ingress_sender upstream);
      ingress = upstream;
      for (int s = 0; s < 8; s++) begin
        streams[s] = new();
        streams[s].last_serial = -1;
      end
    endfunction

    function void clear_keys(logic [7:0] current_sets);
      for (int s = 0; s < 8; s++)
        streams[s].clear_keys(current_sets[s]);
    endfunction

    function void forget_epochs();
      for (int s = 0; s < 8; s++)
        streams[s].forget_epochs();
    endfunction

    // The stream's first close after a switch is armed must take it
    function void note_close(int stream, int ingress_epoch, longint sampled);
      egress_stream state = streams[stream];

      if (state.switch_expected && !state.switched_by_data && state.switch_armed >= 0 &&
          sampled > state.switch_armed && state.switch_due < 0)
        state.switch_due = ingress_epoch;
    endfunction

    // Short ingress epochs in quick succession may leave open egress epochs without a MAC flit
    function void note_short_epoch();
      for (int s = 0; s < 8; s++)
        foreach (streams[s].open[i])
          streams[s].open[i].short_closes = 1;
    endfunction

    function logic [7:0] switches_pending();
      logic [7:0] streams_waiting = '0;
      for (int s = 0; s < 8; s++)
        streams_waiting[s] = streams[s].switch_expected;
      return streams_waiting;
    endfunction

    function int owed_tags();
      int total = 0;
      for (int s = 0; s < 8; s++)
        total += streams[s].owed_tags();
      return total;
    endfunction

    // Block index at which the flit decrypts to the payload, allowing for flits
    // lost at the output queue, or -1
    function int index_of(flit_t flit, payload_t plain, schedule_t schedule, logic [63:0] count, int base,
                          int skips);
      bit same;

      for (int j = 0; j <= skips; j++) begin
        same = 1;
        for (int k = 0; k < 4; k++)
          if ((slot_of(flit, k) ^ aes_encrypt(schedule, counter_block(count, 4*(base + j) + k))) !== plain[k])
            same = 0;
        if (same)
          return base + j;
      end
      return -1;
    endfunction

    // Tries the flit as the expected payload and changes nothing unless it fits.
    // A serial of 0 or more names the egress epoch that the close rule puts the
    // flit in, counted per stream.
    function bit accept_data(int stream, flit_t flit, payload_t plain, int ingress_epoch, int serial = -1);
      egress_stream state     = streams[stream];
      egress_epoch  record    = null;
      bit           epoch_set = flit[9];
      logic [1:0]   number    = flit[7:6];
      int           position;
      int           index     = -1;
      int           skipped   = 0;
      logic [63:0]  count;
      schedule_t    schedule;

      number_taken = 0;
      position = state.find(epoch_set, number);
      if (position >= 0) begin
        record = state.open[position];
        index  = index_of(flit, plain, record.schedule, record.count, record.flits, state.pending_drops);
      end

      // Otherwise a new epoch, whose number an epoch that lost its MAC flit may still hold
      if (index < 0) begin
        if (record != null && !record.short_closes) begin
          number_taken = 1;
          return 0;
        end
        if (state.keyed && epoch_set == state.set) begin
          count    = state.next_count;
          schedule = state.schedule;
        end else if (state.switch_expected && epoch_set != state.set && !state.switched_by_data) begin
          count    = '0;
          schedule = expand_key(state.pending_key);
        end else begin
          return 0;
        end

        // An epoch whose flits were all lost at the output queue may have been
        // closed without a MAC flit, so each lost flit can account for one number
        while (count[1:0] != number && pairs_may_fill && skipped < state.pending_drops) begin
          count++;
          skipped++;
        end
        if (count[1:0] != number)
          return 0;
        index = index_of(flit, plain, schedule, count, 0, state.pending_drops);
        if (index < 0)
          return 0;

        if (serial >= 0 && serial == state.last_serial)
          fail($sformatf("stream %0d data flit opens epoch %0d (set %0d) where the close rule keeps the last epoch open",
                         stream, number, epoch_set));
        if (record != null) begin
          state.open.delete(position);
          state.lost_tags++;
          state.poison_next = 1;
        end
        if (skipped > 0) begin
          state.lost_tags  += skipped;
          state.poison_next = 1;
        end
        record              = new();
        record.set          = epoch_set;
        record.count        = count;
        record.schedule     = schedule;
        record.close_serial = serial;
        record.short_closes = pairs_may_fill;
        state.last_serial   = serial;
        if (epoch_set != state.set) begin
          state.set              = epoch_set;
          state.schedule         = schedule;
          state.keyed            = 1;
          state.switched_by_data = 1;
          state.retired          = cycle;
        end
        state.next_count = count + 1;
        state.open.push_back(record);
      end else if (serial >= 0 && record.close_serial >= 0 && serial != record.close_serial)
        fail($sformatf("stream %0d data flit joins epoch %0d (set %0d) after the close rule closed it",
                       stream, number, epoch_set));

      // Flits lost at the output queue keep their block indices
      if (index > record.flits)
        record.output_drop = 1;
      state.pending_drops = 0;
      record.flits        = index + 1;
      record.headers.push_back(flit[15:0]);
      for (int k = 0; k < 4; k++)
        record.blocks.push_back(slot_of(flit, k));
      if (ingress_epoch >= 0 && !holds(record.ingress_epochs, ingress_epoch))
        record.ingress_epochs.push_back(ingress_epoch);

      if (record.ingress_epochs.size() > 4 || record.flits > 256)
        fail($sformatf("stream %0d egress epoch spans %0d ingress epochs and %0d data flits", stream,
                       record.ingress_epochs.size(), record.flits));
      return 1;
    endfunction

    // A data flit lost at the output queue poisons the epoch that holds it. With
    // no epoch open, the next flit of the stream finds the gap in its indices.
    function void note_output_drop(int stream);
      egress_stream state = streams[stream];

      state.pending_drops++;
      if (state.open.size() > 0)
        state.open[state.open.size() - 1].output_drop = 1;
    endfunction

    // An epoch whose data flits were all dropped at the output queue is known
    // only from its MAC flit, which must be poisoned
    function int dropped_epoch(int stream, flit_t flit);
      egress_stream state = streams[stream];
      egress_epoch  record;
      logic [63:0]  count;
      schedule_t    schedule;

      if (state.pending_drops == 0)
        return -1;
      if (state.keyed && flit[9] == state.set) begin
        count    = state.next_count;
        schedule = state.schedule;
      end else if (state.switch_expected && !state.switched_by_data && flit[9] != state.set) begin
        count    = '0;
        schedule = expand_key(state.pending_key);
      end else begin
        return -1;
      end
      if (count[1:0] != flit[7:6])
        return -1;

      record              = new();
      record.set          = flit[9];
      record.count        = count;
      record.schedule     = schedule;
      record.output_drop  = 1;
      record.short_closes = pairs_may_fill;

      // A MAC flit under the new set ahead of its key-switch flit has failed
      // already, and the model moves to that set to follow the rest
      if (flit[9] != state.set) begin
        state.set              = flit[9];
        state.schedule         = schedule;
        state.keyed            = 1;
        state.switched_by_data = 1;
        state.retired          = cycle;
      end
      state.next_count    = count + 1;
      state.pending_drops = 0;
      state.open.push_back(record);
      return state.open.size() - 1;
    endfunction

    function void mac(int stream, flit_t flit);
      egress_stream state = streams[stream];
      egress_epoch  record;
      int           position;
      block_t       expected;
      block_t       tag = slot_of(flit, 0);
      bit           poison;
      bit           lost;

      if (flit[5:2] != 0 || flit[15:10] != 0 || flit[543:144] != 0)
        fail($sformatf("stream %0d MAC flit fields not zero: %s", stream, describe(flit)));

      position = state.find(flit[9], flit[7:6]);
      if (position < 0) begin
        foreach (state.open[i])
          if (state.open[i].stale && state.open[i].set == flit[9] && state.open[i].count[1:0] == flit[7:6]) begin
            if (!flit[8])
              fail($sformatf("stream %0d MAC flit of an epoch from before a key clear is not poisoned", stream));
            state.open.delete(i);
            return;
          end
      end

      // The receiver checks a MAC flit only under its current set, which a
      // key-switch flit alone changes
      if (!state.receiver_keyed || flit[9] != state.receiver_set)
        fail($sformatf("stream %0d MAC flit under key set %0d ahead of the key-switch flit to that set (receiver's current set %s): %s",
                       stream, flit[9], state.receiver_keyed ? $sformatf("%0d", state.receiver_set) : "none",
                       describe(flit)));

      if (position < 0)
        position = dropped_epoch(stream, flit);
      if (position < 0) begin
        fail($sformatf("stream %0d MAC flit for no open egress epoch: %s; open:%s", stream, describe(flit),
                       state.describe_open()));
        return;
      end

      // Older epochs may have lost their MAC flit after short ingress epochs,
      // and then this MAC flit must be poisoned
      lost              = state.poison_next;
      state.poison_next = 0;
      for (int i = 0; i < position; i++) begin
        if (state.open[i].stale)
          continue;
        if (!state.open[i].short_closes)
          fail($sformatf("stream %0d MAC flit (set %0d epoch %0d) closes an epoch before an older one; open:%s",
                         stream, flit[9], flit[7:6], state.describe_open()));
        lost = 1;
      end
      if (lost) begin
        for (int i = position - 1; i >= 0; i--)
          if (!state.open[i].stale) begin
            state.open.delete(i);
            state.lost_tags++;
          end
        position = state.find(flit[9], flit[7:6]);
        if (!flit[8])
          fail($sformatf("stream %0d MAC flit after a lost one is not poisoned", stream));
      end
      record = state.open[position];

      expected = epoch_tag(record.schedule, record.count, record.headers, record.blocks);
      poison   = record.output_drop || lost;
      foreach (record.ingress_epochs[i]) begin
        int id = record.ingress_epochs[i];
        if (!ingress.verdict.exists(id))
          fail($sformatf("stream %0d egress tag sent before ingress epoch %0d was closed", stream, id));
        else if (ingress.verdict[id] == VERDICT_FAIL)
          poison = 1;
      end

      if (poison && !flit[8])
        fail($sformatf("stream %0d count %0d egress tag not poisoned (%0d flits, ingress epochs %p, output drop %0d)",
                       stream, record.count, record.headers.size(), record.ingress_epochs, record.output_drop));
      else if (!poison && flit[8])
        fail($sformatf("stream %0d count %0d egress tag poisoned unexpectedly (%0d flits, ingress epochs %p)",
                       stream, record.count, record.headers.size(), record.ingress_epochs));
      else if (poison && (record.output_drop || lost) && tag === expected)
        fail($sformatf("stream %0d count %0d poisoned tag authenticates", stream, record.count));
      else if (poison && !record.output_drop && !lost && tag !== ~expected)
        fail($sformatf("stream %0d count %0d poisoned tag %h, expected inverse of %h",
                       stream, record.count, tag, expected));
      else if (!poison && tag !== expected)
        fail($sformatf("stream %0d count %0d set %0d egress tag %h, expected %h (%0d flits)",
                       stream, record.count, record.set, tag, expected, record.headers.size()));

      state.tags++;
      if (poison)
        state.poisoned_tags++;
      state.closed_flits   = record.flits;
      state.closed_ingress = record.ingress_epochs.size();
      state.closed_poison  = poison;
      state.open.delete(position);
    endfunction

    function void key_switch(int stream, flit_t flit);
      egress_stream state = streams[stream];
      bit           new_set = flit[9];

      if (flit[8:2] != 0 || flit[15:10] != 0 || flit[543:144] != 0)
        fail($sformatf("stream %0d key-switch flit fields: %s", stream, describe(flit)));
      if (!state.switch_expected) begin
        fail($sformatf("stream %0d key-switch flit with no switch requested", stream));
        return;
      end
      if (new_set != state.switch_set)
        fail($sformatf("stream %0d key-switch flit names set %0d, but the oldest switch still expected makes set %0d current",
                       stream, new_set, state.switch_set));

      if (state.switched_by_data) begin
        if (new_set != state.set)
          fail($sformatf("stream %0d key-switch flit names set %0d, data used %0d", stream, new_set, state.set));
      end else begin
        if (state.keyed && new_set == state.set)
          fail($sformatf("stream %0d key-switch flit keeps set %0d", stream, new_set));
        state.set        = new_set;
        state.schedule   = expand_key(state.pending_key);
        state.next_count = '0;
        state.retired    = cycle;
      end

      for (int i = state.open.size() - 1; i >= 0; i--)
        if (!state.open[i].stale && state.open[i].set != new_set) begin
          if (!state.open[i].short_closes)
            fail($sformatf("stream %0d key-switch flit before the MAC flit of its last epoch", stream));
          state.open.delete(i);
          state.lost_tags++;
          state.poison_next = 1;
        end

      state.keyed            = 1;
      state.receiver_keyed   = 1;
      state.receiver_set     = new_set;
      state.pending_valid    = 0;
      state.switch_expected  = 0;
      state.switched_by_data = 0;
      state.switch_armed     = -1;
      state.switch_due       = -1;
      state.switches++;

      // The next switch becomes the oldest. The engine takes it only once this
      // flit has entered the output queue, so the first close after the flit
      // has been seen must take it.
      if (state.next_loaded) begin
        state.pending_key   = state.next_key;
        state.pending_valid = state.next_key_valid;
      end
      if (state.next_switch_expected) begin
        state.switch_expected = 1;
        state.switch_set      = !new_set;
        if (state.next_switch_armed >= 0)
          state.switch_armed = state.next_switch_armed > cycle ? state.next_switch_armed : cycle;
      end
      state.forget_next_switch();
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    longint      in_cycle;
    logic [15:0] header;
    logic [3:0]  tag;
    logic [5:0]  reserved;
    payload_t    plain;
    int          ingress_epoch;
    logic [7:0]  streams;
    bit          may_drop_route;
    bit          may_drop_output;
    int          poison;
    bit          window;
    int          close_serial;
  } expected_t;

  class scoreboard;
    egress_receiver receiver;
    expected_t      pending [$];
    longint         ready_low [$];
    bit             strict_latency;

    // Tallies since the counters were last cleared
    int             flits_out;
    int             drop_route;
    int             drop_output;
    int             poisoned;
    int             egress_tags;

    // Statistics of the run
    int             data_checked;
    int             window_checked;
    int             latency_worst;
    int             latency_window_worst;
    int             latency_histogram [int];
    int             switch_flits;

    function new(egress_receiver crossbar);
      receiver       = crossbar;
      strict_latency = 1;
    endfunction

    function void clear_counts();
      flits_out   = 0;
      drop_route  = 0;
      drop_output = 0;
      poisoned    = 0;
      egress_tags = 0;
    endfunction

    function void expect_data(expected_t entry);
      pending.push_back(entry);
    endfunction

    // Flits in flight are lost in a reset or a test-mode entry
    function void flush();
      pending.delete();
    endfunction

    function void note_ready_low(longint now);
      ready_low.push_back(now);
      while (ready_low.size() > 0 && ready_low[0] < now - 200)
        void'(ready_low.pop_front());
    endfunction

    function int lows_between(longint first, longint last);
      int total = 0;
      foreach (ready_low[i])
        if (ready_low[i] >= first && ready_low[i] < last)
          total++;
      return total;
    endfunction

    function void observe(flit_t flit, int stream, longint now);
      flits_out++;
      if (flit[543:528] != 0)
        fail($sformatf("CRC field not zero on flit_out: %h", flit[543:528]));
      case (flit[1:0])
        FLIT_DATA: observe_data(flit, stream, now);
        FLIT_MAC: begin
          egress_tags++;
          receiver.mac(stream, flit);
        end
        FLIT_SWITCH: begin
          switch_flits++;
          receiver.key_switch(stream, flit);
        end
        default: fail($sformatf("reserved flit type on flit_out: %s", describe(flit)));
      endcase
    endfunction

    function bit fits(expected_t entry, flit_t flit, int stream);
      if (flit[5:2] != entry.tag || !entry.streams[stream])
        return 0;
      if (flit[8])
        return entry.poison != POISON_NO;
      if (entry.poison == POISON_YES)
        return 0;
      return receiver.accept_data(stream, flit, entry.plain, entry.ingress_epoch, entry.close_serial);
    endfunction

    function void observe_data(flit_t flit, int stream, longint now);
      expected_t entry;
      int        latency;

      forever begin
        if (pending.size() == 0) begin
          fail($sformatf("data flit on stream %0d with none expected: %s", stream, describe(flit)));
          return;
        end
        entry = pending.pop_front();
        if (fits(entry, flit, stream))
          break;
        if (entry.may_drop_route) begin
          drop_route++;
          continue;
        end
        if (entry.may_drop_output) begin
          drop_output++;
          receiver.note_output_drop(first_stream(entry.streams));
          continue;
        end
        if (receiver.number_taken)
          fail($sformatf("data flit on stream %0d sent in cycle %0d carries the epoch number and key set of an epoch whose MAC flit has not been sent: %s",
                         stream, entry.in_cycle, describe(flit)));
        else
          fail($sformatf("data flit on stream %0d does not match the flit sent in cycle %0d (tag %0d, streams %b, poison %0d): %s",
                         stream, entry.in_cycle, entry.tag, entry.streams, entry.poison, describe(flit)));
        return;
      end

      // Poisoned flits carry no payload, join no epoch and keep the received header
      if (flit[8]) begin
        poisoned++;
        if (flit[543:16] != 0)
          fail($sformatf("poisoned data flit with a payload: %s", describe(flit)));
        if (flit[15:0] != (entry.header | 16'h0100))
          fail($sformatf("poisoned data flit header %h, received %h", flit[15:0], entry.header));
      end else if (flit[15:10] != entry.reserved) begin
        fail($sformatf("reserved header bits %h, sent %h", flit[15:10], entry.reserved));
      end

      // A switch due at an earlier MAC flit shows in the key set of later flits
      begin
        egress_stream state = receiver.streams[stream];
        if (!flit[8] && state.switch_expected && !state.switched_by_data && state.switch_due >= 0 &&
            entry.ingress_epoch > state.switch_due) begin
          fail($sformatf("stream %0d key switch not taken at its close by the MAC flit of ingress epoch %0d",
                         stream, state.switch_due));
          state.switch_due = -1;
        end
      end

      latency = int'(now - entry.in_cycle);
      data_checked++;
      latency_histogram[latency]++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (entry.window) begin
        window_checked++;
        if (latency > latency_window_worst)
          latency_window_worst = latency;
      end

      if (lows_between(entry.in_cycle + 1, now) == 0) begin
        if (latency < 36 || latency > 37)
          fail($sformatf("latency %0d cycles with flit_out_ready high (flit sent in cycle %0d)", latency, entry.in_cycle));
      end else if (strict_latency && lows_between(entry.in_cycle + 30, now) <= 2) begin
        if (latency > 39)
          fail($sformatf("latency %0d cycles after at most two cycles of flit_out_ready low", latency));
      end
    endfunction
  endclass

endpackage
