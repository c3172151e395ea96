-- ============================================================================
-- ide_pipeline.m  epoch-bank steps, hash reads and close poison
-- ============================================================================

-- ============================================================================
-- Timing and decided rules
-- ============================================================================

-- A step leaves the flit path STEP_LATENCY cycles after the decode of its
-- flit, one or two more for phase alignment and spacing. The model gives the
-- step path one cycle instead, so it moves the hash read forward by
-- STEP_LATENCY - 1 cycles to keep the two in their real order.
const
  SPACING      : 7;
  STEP_LATENCY : 33;
  READ_WAIT    : 48;
  MULTIPLY     : 4;
  HASH_START   : 8;
  TOKENS       : 2;
  IDS          : 3;

  -- Set to false, each rule below gives its counterexample.
  BYPASS           : true;
  FORWARD_AT_CLOSE : true;
  TAG_AT_CLOSE     : true;

  -- epoch-bank read port goes to the hash read first
  HASH_READ_FIRST  : true;

type
  id_t    : 0..IDS-1;
  slot_t  : 0..1;
  token_t : 0..TOKENS-1;
  holds_t : array [id_t] of boolean;
  stage_t : enum { idle, read, multiply, write };

  value_t : record
    generation : boolean;
    token      : token_t;
    poison     : boolean;
  end;

  step_entry : record
    ready      : boolean;
    slot       : slot_t;
    first      : boolean;
    token      : token_t;
    generation : boolean;
  end;

  lane_entry : record
    stage  : stage_t;
    count  : 1..MULTIPLY;
    waited : boolean;
    step   : step_entry;
    poison : boolean;
    value  : value_t;
  end;

  tag_entry : record
    valid       : boolean;
    slot        : slot_t;
    holds       : holds_t;
    wait_id     : id_t;
    checked     : boolean;
    poison      : boolean;
    failed      : boolean;
    age         : 0..READ_WAIT;
    read_done   : boolean;
    lane_poison : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- ingress front and checks
  since_flit    : 0..SPACING;
  ingress_id    : id_t;
  pending_count : 0..2;

  -- open egress epoch of the stream
  open          : boolean;
  open_slot     : slot_t;
  open_holds    : holds_t;
  open_poison   : boolean;
  open_failed   : boolean;
  next_token    : token_t;

  -- step queue of the flit path
  queue         : array [0..1] of step_entry;
  queue_count   : 0..2;
  since_step    : 0..SPACING;

  -- lane epoch bank and hash port
  bank          : array [slot_t] of value_t;
  lane          : array [0..1] of lane_entry;
  hash_active   : boolean;
  hash_slot     : slot_t;
  hash_age      : 0..HASH_START;
  hash_loaded   : boolean;
  hash_value    : value_t;

  -- tag registers
  tags          : array [0..1] of tag_entry;

  -- reference
  generation    : array [slot_t] of boolean;
  last_token    : array [slot_t] of token_t;
  dropped       : array [slot_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function oldest_pending() : id_t;
begin
  return (ingress_id + IDS - pending_count) % IDS;
end;

-- a step to the entry that has not reached its write
function slot_in_flight(s : slot_t) : boolean;
begin
  return exists l : 0..1 do
    (lane[l].stage = read | lane[l].stage = multiply) & lane[l].step.slot = s
  end;
end;

function slot_in_write(s : slot_t) : boolean;
begin
  return exists l : 0..1 do lane[l].stage = write & lane[l].step.slot = s end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "core reset"
begin
  since_flit    := SPACING;
  ingress_id    := 0;
  pending_count := 0;

  open      := false;
  open_slot := 1;
  undefine open_holds;
  undefine open_poison;
  undefine open_failed;
  undefine next_token;

  undefine queue;
  queue_count := 0;
  since_step  := SPACING;

  for s : slot_t do
    bank[s].generation := false;
    bank[s].token      := 0;
    bank[s].poison     := false;
    generation[s]      := false;
    undefine last_token[s];
    dropped[s]         := false;
  end;
  for l : 0..1 do
    undefine lane[l];
    lane[l].stage := idle;
  end;

  hash_active := false;
  undefine hash_slot;
  undefine hash_age;
  undefine hash_loaded;
  undefine hash_value;

  for t : 0..1 do
    undefine tags[t];
    tags[t].valid := false;
  end;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- input   0 none, 1 data flit, 2 MAC flit
-- late    the data flit's slots wait a cycle for a round-unit phase
-- close   the MAC flit closes the stream's epoch
-- check   0 none, 1 oldest ingress epoch passed, 2 failed
-- drop    the step leaving this cycle carries step_poison
-- busy    egress pair B is taken by a round-key read
ruleset input : 0..2; late : boolean; close : boolean; check : 0..2;
        drop : boolean; busy : boolean do
  rule "core_clk"
    (input > 0 -> since_flit = SPACING) &
    (input = 2 -> pending_count < 2 &
                  (forall t : 0..1 do tags[t].valid -> tags[t].read_done end)) &
    (late -> input = 1) &
    (close -> input = 2 & open & (exists t : 0..1 do !tags[t].valid end)) &
    (check > 0 -> pending_count > 0) &
    (drop -> queue_count > 0 & queue[0].ready & since_step = SPACING) &
    (busy -> exists l : 0..1 do lane[l].stage = read & !lane[l].waited end)
  ==>
  var
    fail       : boolean;
    failed_id  : id_t;
    step_wants : boolean;
    hash_go    : boolean;
    seen       : value_t;
    writes     : array [slot_t] of boolean;
    written    : array [slot_t] of value_t;
    head       : step_entry;
    placed     : boolean;
    new_tag    : 0..1;
  begin
    fail      := check = 2;
    failed_id := oldest_pending();

    -- ------------------------------------------------------------------------
    -- Top: release of tags read and checked by last cycle
    -- ------------------------------------------------------------------------

    for t : 0..1 do
      if tags[t].valid then
        if tags[t].read_done & tags[t].checked then
          assert tags[t].poison | tags[t].lane_poison | !tags[t].failed
            "egress tag not poisoned although a covered ingress epoch failed";
          assert tags[t].failed | tags[t].lane_poison | !tags[t].poison
            "egress tag poisoned although no covered ingress epoch failed";
          undefine tags[t];
          tags[t].valid := false;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Lane: epoch-bank read port and bypass
    -- ------------------------------------------------------------------------

    for s : slot_t do
      writes[s] := false;
      undefine written[s];
    end;
    for l : 0..1 do
      if lane[l].stage = write then
        writes[lane[l].step.slot]  := true;
        written[lane[l].step.slot] := lane[l].value;
      end;
    end;

    step_wants := exists l : 0..1 do
                    lane[l].stage = read & !(busy & !lane[l].waited)
                  end;
    hash_go    := hash_active & !hash_loaded & !slot_in_flight(hash_slot) &
                  (BYPASS | !slot_in_write(hash_slot)) &
                  (HASH_READ_FIRST | !step_wants);

    -- ------------------------------------------------------------------------
    -- Lane: read, multiply and write
    -- ------------------------------------------------------------------------

    for l : 0..1 do
      switch lane[l].stage
      case read:
        if busy & !lane[l].waited then
          lane[l].waited := true;
        elsif !hash_go then
          if BYPASS & writes[lane[l].step.slot] then
            seen := written[lane[l].step.slot];
          else
            seen := bank[lane[l].step.slot];
          end;
          if !lane[l].step.first then
            assert seen.generation = lane[l].step.generation &
                   seen.token = (lane[l].step.token + TOKENS - 1) % TOKENS
              "step read the entry without the previous step of its epoch";
          end;

          lane[l].stage            := multiply;
          lane[l].count            := 1;
          lane[l].value.generation := lane[l].step.generation;
          lane[l].value.token      := lane[l].step.token;
          if lane[l].step.first then
            lane[l].value.poison := lane[l].poison;
          else
            lane[l].value.poison := seen.poison | lane[l].poison;
          end;
        end;
      case multiply:
        if lane[l].count = MULTIPLY then
          lane[l].stage := write;
          undefine lane[l].count;
        else
          lane[l].count := lane[l].count + 1;
        end;
      case write:
        undefine lane[l];
        lane[l].stage := idle;
      else
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Lane: hash port
    -- ------------------------------------------------------------------------

    if hash_active then
      if hash_loaded then
        assert hash_value.generation = generation[hash_slot] &
               hash_value.token = last_token[hash_slot] &
               hash_value.poison = dropped[hash_slot]
          "hash read misses a step of the closed epoch";
        for t : 0..1 do
          if tags[t].valid & !tags[t].read_done & tags[t].age = READ_WAIT then
            tags[t].read_done   := true;
            tags[t].lane_poison := hash_value.poison;
          end;
        end;
        hash_active := false;
        undefine hash_slot;
        undefine hash_age;
        undefine hash_loaded;
        undefine hash_value;
      elsif hash_go then
        if BYPASS & writes[hash_slot] then
          hash_value := written[hash_slot];
        else
          hash_value := bank[hash_slot];
        end;
        hash_loaded := true;
      else
        hash_age := hash_age + 1;
        assert hash_age <= HASH_START - 2 "hash read not started within 8 cycles";
      end;
    end;

    for s : slot_t do
      if writes[s] then
        bank[s] := written[s];
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Top: hash request after the read wait
    -- ------------------------------------------------------------------------

    for t : 0..1 do
      if tags[t].valid & !tags[t].read_done & tags[t].age < READ_WAIT then
        tags[t].age := tags[t].age + 1;
        if tags[t].age = READ_WAIT then
          assert !hash_active "hash read while another is running";
          hash_active := true;
          hash_slot   := tags[t].slot;
          hash_age    := 0;
          hash_loaded := false;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Top: step issue, in flit order and SPACING cycles apart
    -- ------------------------------------------------------------------------

    if queue_count > 0 & queue[0].ready & since_step = SPACING then
      head := queue[0];
      queue[0] := queue[1];
      undefine queue[1];
      queue_count := queue_count - 1;

      if drop then
        dropped[head.slot] := true;
      end;
      last_token[head.slot] := head.token;

      placed := false;
      for l : 0..1 do
        if !placed & lane[l].stage = idle then
          lane[l].stage  := read;
          lane[l].waited := false;
          lane[l].step   := head;
          lane[l].poison := drop;
          placed         := true;
        end;
      end;
      assert placed "step while two steps are in the lane";
      since_step := 1;
    elsif since_step < SPACING then
      since_step := since_step + 1;
    end;
    for i : 0..1 do
      if i < queue_count then
        queue[i].ready := true;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Top: ingress check result
    -- ------------------------------------------------------------------------

    if check > 0 then
      for t : 0..1 do
        if tags[t].valid then
          if fail & tags[t].holds[failed_id] then
            tags[t].failed := true;
            if TAG_AT_CLOSE | tags[t].read_done then
              tags[t].poison := true;
            end;
          end;
          tags[t].holds[failed_id] := false;
          if tags[t].wait_id = failed_id then
            tags[t].checked := true;
          end;
        end;
      end;

      if open then
        if fail & open_holds[failed_id] then
          open_failed := true;
          if !close | FORWARD_AT_CLOSE then
            open_poison := true;
          end;
        end;
        open_holds[failed_id] := false;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Top: decode of the input flit
    -- ------------------------------------------------------------------------

    if input = 1 then
      assert queue_count < 2 "step queue overflow";
      if !open then
        open                  := true;
        open_slot             := 1 - open_slot;
        generation[open_slot] := !generation[open_slot];
        dropped[open_slot]    := false;
        for i : id_t do
          open_holds[i] := false;
        end;
        open_poison := false;
        open_failed := false;
        next_token  := 0;
        queue[queue_count].first := true;
      else
        queue[queue_count].first := false;
      end;
      open_holds[ingress_id]        := true;
      queue[queue_count].ready      := !late;
      queue[queue_count].slot       := open_slot;
      queue[queue_count].token      := next_token;
      queue[queue_count].generation := generation[open_slot];
      queue_count                   := queue_count + 1;
      next_token                    := (next_token + 1) % TOKENS;
    end;

    if input = 2 then
      if close then
        for t : 0..1 do
          if !tags[t].valid then
            new_tag := t;
          end;
        end;
        tags[new_tag].valid       := true;
        tags[new_tag].slot        := open_slot;
        tags[new_tag].holds       := open_holds;
        tags[new_tag].wait_id     := ingress_id;
        tags[new_tag].checked     := false;
        tags[new_tag].poison      := open_poison;
        tags[new_tag].failed      := open_failed;
        tags[new_tag].age         := STEP_LATENCY - 1;
        tags[new_tag].read_done   := false;
        tags[new_tag].lane_poison := false;

        open := false;
        undefine open_holds;
        undefine open_poison;
        undefine open_failed;
        undefine next_token;
      end;
      ingress_id    := (ingress_id + 1) % IDS;
      pending_count := pending_count + 1;
    end;
    if check > 0 then
      pending_count := pending_count - 1;
    end;

    if input > 0 then
      since_flit := 1;
    elsif since_flit < SPACING then
      since_flit := since_flit + 1;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "step reads its entry in the cycle of the previous write"
  exists l : 0..1 do
    lane[l].stage = read & slot_in_write(lane[l].step.slot)
  end;

cover "hash read waits for the bank port"
  hash_active & !hash_loaded &
  (exists l : 0..1 do lane[l].stage = read end);

liveness "every closed epoch gets its tag"
  forall t : 0..1 do !tags[t].valid end;
