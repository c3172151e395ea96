-- ============================================================================
-- ide_messages.m  epoch, tag and key-switch messages
-- ============================================================================

-- ============================================================================
-- Sizes and decided rules
-- ============================================================================

-- Two streams with one close per MAC flit are the smallest size at which
-- closes collide. The epoch number runs modulo 2, so reuse shows up with two
-- tag registers. SPAN and SWITCH_WAIT are STREAMS / CLOSES rounded up.
const
  STREAMS     : 2;
  CLOSES      : 1;
  CHECKS      : 2;
  TAGS        : 2;
  QUEUE       : 1;
  EPOCHS      : 2;
  SPAN        : 2;
  SWITCH_WAIT : 2;

  -- Each rule below fills a hole in the specification or settles a
  -- contradiction. Set to false, the model follows the text as written and
  -- stops on the counterexample.
  OLDEST_FIRST       : true;
  KEYSW_IN_ORDER     : true;
  LOAD_AFTER_TAGS    : true;
  EXACT_POISON       : true;
  DEFER_CLOSE        : true;
  STREAM_TAG_LIMIT   : true;
  BANK_SLOT_ROTATES  : true;
  PARITY_BY_SEQUENCE : true;

type
  stream_t : scalarset(STREAMS);
  set_t    : 0..1;
  number_t : 0..EPOCHS-1;
  check_t  : 0..CHECKS-1;
  tag_t    : 0..TAGS-1;

  check_entry : record
    set    : set_t;
    parity : 0..1;
    read   : boolean;
  end;

  stream_entry : record
    current_valid : boolean;
    current_set   : set_t;
    switch_ready  : boolean;
    number        : number_t;
    open          : boolean;
    rank          : 0..STREAMS-1;
    watched       : boolean;
    waited        : 0..SWITCH_WAIT;
    receive_set   : set_t;
  end;

  tag_entry : record
    keysw_only : boolean;
    stream     : stream_t;
    set        : set_t;
    slot       : number_t;
    keysw      : boolean;
    wait       : check_t;
    released   : boolean;
    read       : boolean;
    watched    : boolean;
  end;

  -- Poison never steers the protocol, so it is followed for one egress
  -- epoch at a time, chosen when the epoch opens.
  watch_entry : record
    active        : boolean;
    holds_current : boolean;
    holds         : array [check_t] of boolean;
    before        : 0..CHECKS;
    poison        : boolean;
    reference     : boolean;
    span          : 0..SPAN;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  in_current_valid   : boolean;
  in_current_set     : set_t;
  in_pending_valid   : boolean;
  in_boundary        : boolean;
  in_sequence_parity : 0..1;
  in_count_parity    : 0..1;

  checks      : array [check_t] of check_entry;
  check_count : 0..CHECKS;

  streams     : array [stream_t] of stream_entry;
  open_count  : 0..STREAMS;

  tags        : array [tag_t] of tag_entry;
  tag_count   : 0..TAGS;

  queue_count : 0..QUEUE;

  watch       : watch_entry;

-- ============================================================================
-- Helpers
-- ============================================================================

function in_parity() : 0..1;
begin
  if PARITY_BY_SEQUENCE then
    return in_sequence_parity;
  end;
  return in_count_parity;
end;

function waiting_tags(s : stream_t) : 0..TAGS;
var
  count : 0..TAGS;
begin
  count := 0;
  for t : tag_t do
    if t < tag_count then
      if !tags[t].keysw_only & tags[t].stream = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Epoch numbers of one key run on without a gap, so a new epoch repeats the
-- number of a waiting one only when EPOCHS of them wait under its key set.
function same_set_tags(s : stream_t) : 0..TAGS;
var
  count : 0..TAGS;
begin
  count := 0;
  for t : tag_t do
    if t < tag_count then
      if !tags[t].keysw_only & tags[t].stream = s & tags[t].set = streams[s].current_set then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function closable(s : stream_t) : boolean;
begin
  return streams[s].open & (!STREAM_TAG_LIMIT | waiting_tags(s) < EPOCHS - 1);
end;

function old_set_waits(s : stream_t) : boolean;
begin
  return exists t : tag_t do
    t < tag_count & tags[t].stream = s & tags[t].set = 1 - streams[s].current_set
  end;
end;

function old_set_checks() : boolean;
begin
  return exists c : check_t do
    c < check_count & checks[c].set = 1 - in_current_set
  end;
end;

procedure clear_watch();
begin
  watch.active := false;
  undefine watch.holds_current;
  undefine watch.holds;
  undefine watch.before;
  undefine watch.poison;
  undefine watch.reference;
  undefine watch.span;
end;

-- receiver side of a key-switch flit
procedure send_keysw(s : stream_t; old_set : set_t);
begin
  assert streams[s].receive_set = old_set
    "key-switch flit for a key set the receiver does not hold";
  for t : tag_t do
    if t < tag_count then
      assert !(tags[t].stream = s & !tags[t].keysw_only & tags[t].set = old_set)
        "key-switch flit ahead of a MAC flit under the old key";
    end;
  end;
  streams[s].receive_set := 1 - old_set;
end;

procedure apply_switch(s : stream_t);
begin
  streams[s].current_set   := 1 - streams[s].current_set;
  streams[s].current_valid := true;
  streams[s].switch_ready  := false;
  streams[s].waited        := 0;
  if !BANK_SLOT_ROTATES then
    streams[s].number := 0;
  end;
end;

procedure open_epoch(s : stream_t; watched : boolean);
begin
  if !BANK_SLOT_ROTATES then
    for t : tag_t do
      if t < tag_count then
        if !tags[t].keysw_only & tags[t].stream = s & !tags[t].read then
          assert tags[t].slot != streams[s].number
            "epoch bank entry reused before its partial hash was read";
        end;
      end;
    end;
  end;
  assert same_set_tags(s) < EPOCHS
    "epoch number and key set reused while the earlier MAC flit waits";

  streams[s].open    := true;
  streams[s].rank    := open_count;
  streams[s].watched := watched;
  open_count         := open_count + 1;

  if watched then
    watch.active        := true;
    watch.holds_current := false;
    for c : check_t do
      watch.holds[c] := false;
    end;
    if !EXACT_POISON then
      watch.before := check_count;
    end;
    watch.poison    := false;
    watch.reference := false;
    watch.span      := 0;
  end;
end;

-- close one egress epoch into a tag register
procedure close_epoch(s : stream_t; check : check_t);
var
  t     : tag_t;
  keysw : boolean;
begin
  assert tag_count < TAGS "no free egress tag register at close";
  keysw := streams[s].switch_ready;
  t     := tag_count;

  tags[t].keysw_only := false;
  tags[t].stream     := s;
  tags[t].set        := streams[s].current_set;
  if !BANK_SLOT_ROTATES then
    tags[t].slot := streams[s].number;
  end;
  tags[t].keysw      := keysw;
  tags[t].wait       := check;
  tags[t].released   := false;
  tags[t].read       := false;
  tags[t].watched    := streams[s].watched;
  tag_count          := tag_count + 1;

  for o : stream_t do
    if streams[o].open then
      if streams[o].rank > streams[s].rank then
        streams[o].rank := streams[o].rank - 1;
      end;
    end;
  end;
  open_count         := open_count - 1;
  streams[s].open    := false;
  streams[s].watched := false;
  undefine streams[s].rank;
  if tags[t].watched then
    undefine watch.holds_current;
    undefine watch.span;
  end;

  if keysw then
    apply_switch(s);
  elsif !BANK_SLOT_ROTATES then
    streams[s].number := (streams[s].number + 1) % EPOCHS;
  end;
end;

procedure switch_without_close(s : stream_t);
var
  old_set : set_t;
  t       : tag_t;
begin
  old_set := streams[s].current_set;
  apply_switch(s);

  if KEYSW_IN_ORDER then
    t                  := tag_count;
    tags[t].keysw_only := true;
    tags[t].stream     := s;
    tags[t].set        := old_set;
    tags[t].released   := true;
    tags[t].read       := true;
    tags[t].watched    := false;
    tag_count          := tag_count + 1;
  else
    send_keysw(s, old_set);
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "core reset"
begin
  in_current_valid   := false;
  in_current_set     := 0;
  in_pending_valid   := false;
  in_boundary        := true;
  in_sequence_parity := 0;
  if PARITY_BY_SEQUENCE then
    undefine in_count_parity;
  else
    in_count_parity := 0;
  end;

  undefine checks;
  check_count := 0;

  for s : stream_t do
    streams[s].current_valid := false;
    streams[s].current_set   := 0;
    streams[s].switch_ready  := false;
    if BANK_SLOT_ROTATES then
      undefine streams[s].number;
    else
      streams[s].number := 0;
    end;
    streams[s].open        := false;
    undefine streams[s].rank;
    streams[s].watched     := false;
    streams[s].waited      := 0;
    streams[s].receive_set := 0;
  end;
  open_count := 0;

  undefine tags;
  tag_count   := 0;
  queue_count := 0;
  clear_watch();
end;

-- ============================================================================
-- Upstream flits
-- ============================================================================

procedure ingress_data();
begin
  if in_current_valid & in_boundary then
    for c : check_t do
      if c < check_count then
        assert !(checks[c].parity = in_parity() & !checks[c].read)
          "ingress partial overwritten before it was read";
      end;
    end;
  end;
  in_boundary := false;
end;

ruleset s : stream_t; watched : boolean do
  rule "data flit for a stream"
    watched -> (!watch.active & in_current_valid & streams[s].current_valid & !streams[s].open)
  ==>
  begin
    ingress_data();
    if in_current_valid & streams[s].current_valid then
      if !streams[s].open then
        open_epoch(s, watched);
      end;
      if streams[s].watched then
        watch.holds_current := true;
      end;

      -- output queue drop
      if queue_count = QUEUE then
        if streams[s].watched then
          watch.poison    := true;
          watch.reference := true;
        end;
      else
        queue_count := queue_count + 1;
      end;
    end;
  end;
end;

rule "data flit for no epoch"
  true
==>
begin
  ingress_data();
end;

rule "ingress MAC flit"
  check_count < CHECKS &
  (forall c : check_t do c < check_count -> checks[c].read end) &
  (forall t : tag_t do t < tag_count -> tags[t].read end)
==>
var
  check   : check_t;
  limit   : 0..CLOSES;
  closes  : 0..CLOSES;
  limited : boolean;
  found   : boolean;
  oldest  : stream_t;
begin
  if !in_current_valid then
    in_boundary := true;
  else

    -- ingress close
    check                := check_count;
    checks[check].set    := in_current_set;
    checks[check].parity := in_parity();
    checks[check].read   := false;
    check_count          := check_count + 1;
    if watch.active & !isundefined(watch.holds_current) then
      watch.holds[check]  := watch.holds_current;
      watch.holds_current := false;
    end;
    in_sequence_parity := 1 - in_sequence_parity;
    if !PARITY_BY_SEQUENCE then
      in_count_parity := 1 - in_count_parity;
    end;
    in_boundary := true;

    -- egress close limit
    limit := CLOSES;
    if DEFER_CLOSE & TAGS - tag_count < CLOSES then
      limit := TAGS - tag_count;
    end;
    closes := 0;

    -- switch-requested streams first, as written
    if !OLDEST_FIRST then
      for r : 0..STREAMS-1 do
        for s : stream_t do
          if streams[s].open then
            if streams[s].rank = r & streams[s].switch_ready & closable(s) & closes < limit then
              close_epoch(s, check);
              closes := closes + 1;
            end;
          end;
        end;
      end;
    end;

    -- oldest by first flit
    found := true;
    while closes < limit & found do
      found := false;
      for r : 0..STREAMS-1 do
        for s : stream_t do
          if !found & streams[s].open then
            if streams[s].rank = r & closable(s) then
              oldest := s;
              found  := true;
            end;
          end;
        end;
      end;
      if found then
        close_epoch(oldest, check);
        closes := closes + 1;
      end;
    end;
    limited := closes < CLOSES & open_count > 0;

    -- switches of streams with no open epoch
    for s : stream_t do
      if !streams[s].open & streams[s].switch_ready then
        if !KEYSW_IN_ORDER | tag_count < TAGS then
          switch_without_close(s);
        else
          limited := true;
        end;
      end;
    end;

    -- switches left waiting
    for s : stream_t do
      if streams[s].switch_ready & !limited then
        streams[s].waited := streams[s].waited + 1;
        assert streams[s].waited < SWITCH_WAIT
          "key switch request not taken while MAC flits arrive";
      end;
    end;

    -- watched epoch left open, not counted once a close was deferred
    for s : stream_t do
      if streams[s].watched then
        if limited then
          undefine watch.span;
        elsif !isundefined(watch.span) then
          watch.span := watch.span + 1;
          assert watch.span < SPAN
            "egress epoch spans more ingress epochs than the close rule allows";
        end;
      end;
    end;
  end;
end;

rule "ingress key-switch flit"
  in_boundary & in_pending_valid
==>
begin
  in_current_set   := 1 - in_current_set;
  in_current_valid := true;
  in_pending_valid := false;
  if !PARITY_BY_SEQUENCE then
    in_count_parity := 0;
  end;
end;

-- ============================================================================
-- Ingress tag check
-- ============================================================================

rule "ingress partials read"
  exists c : check_t do c < check_count & !checks[c].read end
==>
begin
  for c : check_t do
    if c < check_count then
      checks[c].read := true;
    end;
  end;
end;

ruleset pass : boolean do
  rule "ingress tag check"
    check_count > 0 & checks[0].read
  ==>
  var
    open_watch : boolean;
    tag_watch  : boolean;
    waits_here : boolean;
  begin
    open_watch := exists s : stream_t do streams[s].watched end;
    tag_watch  := exists t : tag_t do
                    t < tag_count & tags[t].watched & !tags[t].released
                  end;
    waits_here := exists t : tag_t do
                    t < tag_count & tags[t].watched & !tags[t].released & tags[t].wait = 0
                  end;

    -- skid-mode poison
    if !pass & (open_watch | tag_watch) then
      if EXACT_POISON then
        watch.poison := watch.poison | watch.holds[0];
      elsif open_watch then
        watch.poison := watch.poison | watch.before = 0;
      else
        watch.poison := watch.poison | waits_here;
      end;
      watch.reference := watch.reference | watch.holds[0];
    end;

    -- release and shift
    for t : tag_t do
      if t < tag_count then
        if !tags[t].keysw_only & !tags[t].released then
          if tags[t].wait = 0 then
            tags[t].released := true;
            undefine tags[t].wait;
          else
            tags[t].wait := tags[t].wait - 1;
          end;
        end;
      end;
    end;

    if waits_here then
      undefine watch.holds;
      undefine watch.before;
    elsif open_watch | tag_watch then
      for c : check_t do
        if c < CHECKS - 1 then
          watch.holds[c] := watch.holds[c + 1];
        end;
      end;
      watch.holds[CHECKS - 1] := false;
      if !EXACT_POISON then
        if watch.before > 0 then
          watch.before := watch.before - 1;
        end;
      end;
    end;

    for c : check_t do
      if c < CHECKS - 1 then
        checks[c] := checks[c + 1];
      end;
    end;
    undefine checks[CHECKS - 1];
    check_count := check_count - 1;
  end;
end;

-- ============================================================================
-- Egress tags and output
-- ============================================================================

rule "egress partials read"
  exists t : tag_t do t < tag_count & !tags[t].read end
==>
begin
  for t : tag_t do
    if t < tag_count then
      if !tags[t].read then
        tags[t].read := true;
        if !BANK_SLOT_ROTATES then
          undefine tags[t].slot;
        end;
      end;
    end;
  end;
end;

rule "egress flit sent"
  tag_count > 0 & tags[0].released & tags[0].read & queue_count = 0
==>
var
  head : tag_entry;
begin
  head := tags[0];
  for t : tag_t do
    if t < TAGS - 1 then
      tags[t] := tags[t + 1];
    end;
  end;
  undefine tags[TAGS - 1];
  tag_count := tag_count - 1;

  if head.keysw_only then
    send_keysw(head.stream, head.set);
  else
    assert head.set = streams[head.stream].receive_set
      "egress MAC flit under a key set the receiver does not hold";
    if head.watched then
      assert watch.poison | !watch.reference
        "egress tag not poisoned although a covered ingress epoch failed";
      assert watch.reference | !watch.poison
        "egress tag poisoned although no covered ingress epoch failed";
      clear_watch();
    end;
    if head.keysw then
      send_keysw(head.stream, head.set);
    end;
  end;
end;

rule "output flit taken"
  queue_count > 0
==>
begin
  queue_count := queue_count - 1;
end;

-- ============================================================================
-- Registers and key port
-- ============================================================================

-- A pending key load followed by its KEY_SWITCH write is one step here. A
-- request made before the load ends is the same step taken later.
ruleset s : stream_t do
  rule "egress key load and switch request"
    !streams[s].switch_ready & (!LOAD_AFTER_TAGS | !old_set_waits(s))
  ==>
  begin
    for t : tag_t do
      if t < tag_count then
        assert !(tags[t].stream = s & !tags[t].keysw_only & !tags[t].released &
                 tags[t].set = 1 - streams[s].current_set)
          "egress key overwritten before its tag was computed";
      end;
    end;
    streams[s].switch_ready := true;
    streams[s].waited       := 0;
  end;
end;

rule "ingress key load"
  !in_pending_valid & (!LOAD_AFTER_TAGS | !old_set_checks())
==>
begin
  assert !old_set_checks() "ingress key overwritten before its tag check";
  in_pending_valid := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "open epochs ranked"
  forall s : stream_t do
    streams[s].open -> streams[s].rank < open_count
  end;

invariant "one epoch watched"
  watch.active ->
    (exists s : stream_t do streams[s].watched end) !=
    (exists t : tag_t do t < tag_count & tags[t].watched end);

cover "ingress check later than the next MAC flit"
  check_count = CHECKS;

cover "egress epoch left open by a MAC flit"
  watch.active & !isundefined(watch.span) & watch.span > 0;

cover "switch request left waiting by a MAC flit"
  exists s : stream_t do streams[s].waited > 0 end;

cover "key-switch flit behind a MAC flit"
  exists t : tag_t do
    t > 0 & t < tag_count & tags[t].keysw_only & !tags[0].keysw_only
  end;

cover "every tag register in use"
  tag_count = TAGS;

liveness "every egress tag can leave"
  tag_count = 0;
