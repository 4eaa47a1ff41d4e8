-- CONFIGURATION
const
  ENTRIES: 2;                 -- SB_ENTRIES of the one bank
  TAGS: 4;
  ADDRESSES: 3;
  ACCESSES: 8;                -- per run, at most one of them failed
  OST_BANKS: 4;               -- interleaved on the tag, as in the design
  TAG_STAGES: 1;              -- ROB write to the bank's compare
  SUCCESSOR_STAGES: 1;        -- bank hit to the successor table
  RELEASE_STAGES: 1;          -- bank release to the successor table
  MAX_STAGES: 2;
  SLOTS: 3;                   -- send slots in the ring

  -- A returning tag is compared with the tail that this cycle's hit leaves, so a hit
  -- in the same cycle turns the free into a release.
  HIT_BEFORE_RETURN: true;
  ANSWERED_ENTRY_EXCLUDED: false;  -- the RTL's rule: an answered entry no longer matches

  -- The timer drops the re-send request when the ROB write of its own cycle answers the
  -- watched tag. False is the timer of release 1.0, which requested it all the same.
  EXPIRY_SEES_ANSWER: true;

  -- An answer may reach the ROB at or after the expiry of its tag. False keeps the remote
  -- in its response bound, so an expiry finds no copy left to answer.
  LATE_ANSWERS: true;

  -- A retire's OST read keeps sends out of its bank for that cycle. The candidate lags
  -- the pending-send bit, so an answered tag can still be granted in its retire cycle.
  RETIRE_BLOCKS_SEND: true;

  -- The arbiter grants only while the used slots and a send in the read stage leave a
  -- slot free. False leaves the read stage out of the count.
  ROOM_COUNTS_READ: true;

  -- The candidate lags the pending-send bit, so the tag in the read stage sits out the
  -- cycle. Each tag is its own candidate group here. False lets it be granted again.
  GRANT_SITS_OUT: true;

type
  tag_t: 0..TAGS - 1;
  tag_or_none_t: 0..TAGS;     -- TAGS stands for none
  address_t: scalarset(ADDRESSES);
  entry_index_t: scalarset(ENTRIES);
  stage_t: 1..MAX_STAGES;
  slot_index_t: 0..SLOTS - 1;
  state_t: enum { FREE, ACCEPTED, HELD, LIVE, DONE };

  tag_record_t: record
    state: state_t;
    address: address_t;       -- undefined for a failed access
    failed: boolean;
  end;

  entry_t: record
    address: address_t;
    tail: tag_t;
  end;

  send_slot_t: record
    used: boolean;
    live: boolean;            -- not yet answered
    tag: tag_t;               -- undefined while not live
  end;

  link_t: record
    predecessor: tag_t;
    successor: tag_t;
  end;

  incoming_t: record
    present: boolean;
    failed: boolean;
    address: address_t;
  end;

  choice_t: record
    respond: tag_or_none_t;   -- tag whose answer is written to the ROB
    send: tag_or_none_t;      -- candidate granted by the send arbiter
    retire: boolean;
    expire: boolean;          -- the timer's count reaches the timeout
    take: boolean;            -- the link takes the head slot
  end;

var
  -- REQUEST SIDE
  presented: 0..ACCESSES;
  failed_used: boolean;
  broadcast: tag_t;           -- address register beside the bank, undefined when empty

  -- TAGS AND ROB
  allocate_pointer: tag_t;
  retire_pointer: tag_t;
  in_flight: 0..TAGS;
  tag: array[tag_t] of tag_record_t;
  resolution_due: array[tag_t] of boolean;
  outstanding: array[tag_t] of boolean;
  answerable: array[tag_t] of boolean;  -- a copy is on the link, kept only without late answers

  -- BANK
  entry: array[entry_index_t] of entry_t;

  -- WIRE STAGES
  tag_pipe: array[stage_t] of tag_t;
  successor_pipe: array[stage_t] of link_t;
  release_pipe: array[stage_t] of tag_t;

  -- SUCCESSOR TABLE AND SEND PATH
  successor: array[tag_t] of tag_t;
  pending: array[tag_t] of boolean;
  candidate: array[tag_t] of boolean;
  read_stage: tag_or_none_t;
  -- The ring is kept turned so that slot 0 is the head and the used slots come first,
  -- which leaves out the pointers without changing any order.
  slot: array[slot_index_t] of send_slot_t;

  -- REPLAY TIMER
  scan_offset: 0..TAGS;       -- scan pointer, counted from the retire pointer
  resend: tag_or_none_t;      -- registered re-send request

-- FUNCTIONS
procedure clear_tag(t: tag_t);
begin
  undefine tag[t];
  tag[t].state := FREE;
end;

procedure clear_slot(i: slot_index_t);
begin
  undefine slot[i];
  slot[i].used := false;
  slot[i].live := false;
end;

procedure initialise();
begin
  presented := 0;
  failed_used := false;
  undefine broadcast;
  allocate_pointer := 0;
  retire_pointer := 0;
  in_flight := 0;
  for t: tag_t do
    clear_tag(t);
    resolution_due[t] := false;
    outstanding[t] := false;
    answerable[t] := false;
    pending[t] := false;
    candidate[t] := false;
  end;
  undefine entry;
  undefine tag_pipe;
  undefine successor_pipe;
  undefine release_pipe;
  undefine successor;
  read_stage := TAGS;
  for i: slot_index_t do
    clear_slot(i);
  end;
  scan_offset := 0;
  resend := TAGS;
end;

function pipes_empty(): boolean;
begin
  return forall s: stage_t do
    isundefined(tag_pipe[s]) & isundefined(successor_pipe[s].predecessor) & isundefined(release_pipe[s])
  end;
end;

function used_slots(): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for i: slot_index_t do
    if slot[i].used then
      count := count + 1;
    end;
  end;
  return count;
end;

function copies_waiting(t: tag_t): 0..SLOTS + 1;
var
  count: 0..SLOTS + 1;
begin
  count := 0;
  if read_stage = t then
    count := 1;
  end;
  for i: slot_index_t do
    if slot[i].live & slot[i].tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

function send_path_empty(): boolean;
begin
  return read_stage = TAGS & used_slots() = 0 & resend = TAGS
    & forall t: tag_t do !pending[t] & !candidate[t] end;
end;

function ost_bank(t: tag_t): 0..OST_BANKS - 1;
begin
  return t % OST_BANKS;
end;

function watched(): tag_t;
begin
  return (retire_pointer + scan_offset) % TAGS;
end;

function scan_live(): boolean;
begin
  return scan_offset < in_flight;
end;

-- The count itself is left out, so an expiry may come in any cycle in which the
-- timer counts. A send of the watched tag from the read stage restarts the count.
-- No expiry falls while that copy waits live in a slot, because the link takes it
-- long before TIMEOUT_MIN.
function can_expire(respond: tag_or_none_t): boolean;
var
  w: tag_t;
begin
  w := watched();
  return scan_live() & outstanding[w] & !pending[w] & tag[w].state != DONE
    & resend = TAGS & !(read_stage = w & respond != w)
    & !exists i: slot_index_t do slot[i].live & slot[i].tag = w end;
end;

-- CLOCK CYCLE
-- Every register is computed from the values before the edge.
procedure cycle(incoming: incoming_t; choice: choice_t);
var
  next_tag: array[tag_t] of tag_record_t;
  next_entry: array[entry_index_t] of entry_t;
  next_successor: array[tag_t] of tag_t;
  next_outstanding: array[tag_t] of boolean;
  next_answerable: array[tag_t] of boolean;
  next_pending: array[tag_t] of boolean;
  hit_link: link_t;
  release: tag_t;
  returning: tag_t;
  arriving: link_t;
  releasing: tag_t;
  found: tag_t;
  x: tag_t;
  w: tag_t;
  stalled: boolean;
  placed: boolean;
  freed: boolean;
  scan_step: boolean;
  requested: tag_or_none_t;
  sent: tag_or_none_t;
  next_slot: array[slot_index_t] of send_slot_t;
  used: 0..SLOTS;
  old_tag_pipe: array[stage_t] of tag_t;
  old_successor_pipe: array[stage_t] of link_t;
  old_release_pipe: array[stage_t] of tag_t;
begin
  next_tag := tag;
  next_entry := entry;
  next_successor := successor;
  next_outstanding := outstanding;
  next_answerable := answerable;
  next_pending := pending;
  old_tag_pipe := tag_pipe;
  old_successor_pipe := successor_pipe;
  old_release_pipe := release_pipe;
  undefine hit_link;
  undefine release;
  undefine found;
  stalled := false;

  -- BANK: MATCH AND ALLOCATE
  if !isundefined(broadcast) then
    x := broadcast;
    if tag[x].failed then
      next_tag[x].state := DONE;
    elsif exists e: entry_index_t do !isundefined(entry[e].address) & entry[e].address = tag[x].address
          & !(ANSWERED_ENTRY_EXCLUDED & !isundefined(tag_pipe[TAG_STAGES]) & entry[e].tail = tag_pipe[TAG_STAGES]) end then
      for e: entry_index_t do
        if !isundefined(entry[e].address) & entry[e].address = tag[x].address
          & !(ANSWERED_ENTRY_EXCLUDED & !isundefined(tag_pipe[TAG_STAGES]) & entry[e].tail = tag_pipe[TAG_STAGES]) then
          hit_link.predecessor := entry[e].tail;
          hit_link.successor := x;
          next_entry[e].tail := x;
        end;
      end;
      next_tag[x].state := HELD;
    elsif exists e: entry_index_t do isundefined(entry[e].address) end then
      placed := false;
      for e: entry_index_t do
        if !placed & isundefined(entry[e].address) then
          next_entry[e].address := tag[x].address;
          next_entry[e].tail := x;
          placed := true;
        end;
      end;
      next_tag[x].state := LIVE;
      next_outstanding[x] := true;
      next_answerable[x] := !LATE_ANSWERS;
    else
      stalled := true;
    end;
  end;

  -- BANK: FREE OR RELEASE
  if !isundefined(tag_pipe[TAG_STAGES]) then
    returning := tag_pipe[TAG_STAGES];
    assert resolution_due[returning] "second free or release for one response";
    resolution_due[returning] := false;
    freed := false;
    for e: entry_index_t do
      if !isundefined(entry[e].address) then
        if (HIT_BEFORE_RETURN & next_entry[e].tail = returning)
           | (!HIT_BEFORE_RETURN & entry[e].tail = returning) then
          undefine next_entry[e];
          freed := true;
        end;
      end;
    end;
    if !freed then
      release := returning;
    end;
  end;

  -- SUCCESSOR TABLE
  -- A link and a release that arrive in the same cycle are taken write first.
  if !isundefined(successor_pipe[SUCCESSOR_STAGES].predecessor) then
    arriving := successor_pipe[SUCCESSOR_STAGES];
    next_successor[arriving.predecessor] := arriving.successor;
  end;
  if !isundefined(release_pipe[RELEASE_STAGES]) then
    releasing := release_pipe[RELEASE_STAGES];
    assert !isundefined(next_successor[releasing]) "release without a successor";
    found := next_successor[releasing];
    assert tag[found].state = HELD "released access was not held";
    next_tag[found].state := LIVE;
    undefine next_successor[releasing];
  end;


  -- REPLAY TIMER
  w := watched();
  scan_step := scan_live() & tag[w].state = DONE;
  requested := resend;
  resend := TAGS;
  if choice.expire then
    if !(EXPIRY_SEES_ANSWER & choice.respond = w) then
      resend := w;
    end;
    if !LATE_ANSWERS then
      next_answerable[w] := false;
    end;
  end;

  -- PENDING-SEND BITS
  -- The answer clears the bit last, after the release, the re-send request and the grant.
  if !isundefined(found) then
    next_pending[found] := true;
  end;
  if requested < TAGS then
    next_pending[requested] := true;
  end;
  if choice.send < TAGS then
    assert !tag[choice.send].failed "failed access sent";
    next_pending[choice.send] := false;
  end;
  if choice.respond < TAGS then
    next_pending[choice.respond] := false;
  end;
  candidate := pending;

  -- OST READ STAGE
  -- A send whose tag is done, or answered in this cycle, is dropped at the read.
  sent := TAGS;
  if read_stage < TAGS then
    if tag[read_stage].state != DONE & choice.respond != read_stage then
      assert tag[read_stage].state = LIVE "retired tag sent again";
      next_outstanding[read_stage] := true;
      sent := read_stage;
    end;
  end;
  read_stage := choice.send;

  -- SEND SLOTS
  -- An answer leaves its slots in place but no longer live, and a head that is not live
  -- is removed without being offered. A slot that is not live keeps no tag.
  used := used_slots();
  next_slot := slot;
  for i: slot_index_t do
    if slot[i].live & choice.respond = slot[i].tag then
      next_slot[i].live := false;
      undefine next_slot[i].tag;
    end;
  end;
  if slot[0].used & (choice.take | !slot[0].live) then
    if choice.take then
      assert tag[slot[0].tag].state = LIVE "retired tag sent again";
      next_answerable[slot[0].tag] := !LATE_ANSWERS;
    end;
    for i: slot_index_t do
      if i < SLOTS - 1 then
        next_slot[i] := next_slot[i + 1];
      end;
    end;
    undefine next_slot[SLOTS - 1];
    next_slot[SLOTS - 1].used := false;
    next_slot[SLOTS - 1].live := false;
    used := used - 1;
  end;
  if sent < TAGS then
    assert used_slots() < SLOTS "send slot overwritten";
    next_slot[used].used := true;
    next_slot[used].live := true;
    next_slot[used].tag := sent;
  end;
  slot := next_slot;

  -- ROB WRITE
  if choice.respond < TAGS then
    assert !resolution_due[choice.respond] "response written twice";
    next_tag[choice.respond].state := DONE;
    next_outstanding[choice.respond] := false;
    next_answerable[choice.respond] := false;
    resolution_due[choice.respond] := true;
  end;

  -- WIRE STAGES
  for s: stage_t do
    undefine tag_pipe[s];
    undefine successor_pipe[s];
    undefine release_pipe[s];
    if s > 1 then
      if s <= TAG_STAGES & !isundefined(old_tag_pipe[s - 1]) then
        tag_pipe[s] := old_tag_pipe[s - 1];
      end;
      if s <= SUCCESSOR_STAGES & !isundefined(old_successor_pipe[s - 1].predecessor) then
        successor_pipe[s] := old_successor_pipe[s - 1];
      end;
      if s <= RELEASE_STAGES & !isundefined(old_release_pipe[s - 1]) then
        release_pipe[s] := old_release_pipe[s - 1];
      end;
    end;
  end;
  if choice.respond < TAGS then
    tag_pipe[1] := choice.respond;
  end;
  if !isundefined(hit_link.predecessor) then
    successor_pipe[1] := hit_link;
  end;
  if !isundefined(release) then
    release_pipe[1] := release;
  end;

  -- RETIRE
  -- The scan never falls behind the retire pointer, because both stop at the first
  -- tag that is not done and the scan looks at the done bit directly.
  if scan_step then
    scan_offset := scan_offset + 1;
  end;
  if choice.retire then
    assert scan_offset > 0 "retire passed the timer's scan";
    scan_offset := scan_offset - 1;
    undefine next_tag[retire_pointer];
    next_tag[retire_pointer].state := FREE;
    retire_pointer := (retire_pointer + 1) % TAGS;
  end;

  -- ACCEPT
  if !stalled then
    undefine broadcast;
  end;
  if !stalled & incoming.present then
    x := allocate_pointer;
    assert !resolution_due[x] "tag reused before its free or release";
    next_tag[x].state := ACCEPTED;
    next_tag[x].failed := incoming.failed;
    if !incoming.failed then
      next_tag[x].address := incoming.address;
    end;
    broadcast := x;
    allocate_pointer := (allocate_pointer + 1) % TAGS;
    in_flight := in_flight + 1;
    presented := presented + 1;
    if incoming.failed then
      failed_used := true;
    end;
  end;

  if choice.retire then
    in_flight := in_flight - 1;
  end;
  tag := next_tag;
  entry := next_entry;
  successor := next_successor;
  outstanding := next_outstanding;
  answerable := next_answerable;
  pending := next_pending;
end;

-- GUARDS OF THE FREE CHOICES
function slot_room(): boolean;
begin
  if ROOM_COUNTS_READ & read_stage < TAGS then
    return used_slots() + 1 < SLOTS;
  end;
  return used_slots() < SLOTS;
end;

function can_accept(failed: boolean): boolean;
begin
  return presented < ACCESSES & in_flight < TAGS & (!failed | !failed_used);
end;

-- Without late answers, an answer in the cycle of its tag's expiry would come from a
-- copy that the expiry has just given up.
function can_choose(choice: choice_t): boolean;
begin
  return (choice.respond = TAGS
          | (outstanding[choice.respond] & (LATE_ANSWERS | answerable[choice.respond])))
    & (choice.send = TAGS
       | (candidate[choice.send] & slot_room()
          & !(GRANT_SITS_OUT & read_stage = choice.send)
          & !(RETIRE_BLOCKS_SEND & choice.retire
              & ost_bank(choice.send) = ost_bank(retire_pointer))))
    & (!choice.retire | (in_flight > 0 & tag[retire_pointer].state = DONE))
    & (!choice.expire
       | (can_expire(choice.respond) & (LATE_ANSWERS | choice.respond != watched())))
    & (!choice.take | slot[0].live);
end;

function choose(respond: tag_or_none_t; send: tag_or_none_t; retire: boolean; expire: boolean;
                take: boolean): choice_t;
var
  choice: choice_t;
begin
  choice.respond := respond;
  choice.send := send;
  choice.retire := retire;
  choice.expire := expire;
  choice.take := take;
  return choice;
end;

startstate "empty"
begin
  initialise();
end;

-- CYCLES
-- Every cycle chooses freely whether an access arrives, which outstanding tag is
-- answered, which candidate the send arbiter grants, whether the response port takes
-- the head, whether the timer expires and whether the link takes the head slot.
ruleset a: address_t; respond: tag_or_none_t; send: tag_or_none_t; retire: boolean;
        expire: boolean; take: boolean do
  rule "cycle with an access"
    can_accept(false) & can_choose(choose(respond, send, retire, expire, take))
  ==>
  var incoming: incoming_t;
  begin
    incoming.present := true;
    incoming.failed := false;
    incoming.address := a;
    cycle(incoming, choose(respond, send, retire, expire, take));
  end;
end;

ruleset respond: tag_or_none_t; send: tag_or_none_t; retire: boolean; expire: boolean;
        take: boolean do
  rule "cycle with a failed access"
    can_accept(true) & can_choose(choose(respond, send, retire, expire, take))
  ==>
  var incoming: incoming_t;
  begin
    undefine incoming;
    incoming.present := true;
    incoming.failed := true;
    cycle(incoming, choose(respond, send, retire, expire, take));
  end;

  rule "cycle without an access"
    can_choose(choose(respond, send, retire, expire, take))
  ==>
  var incoming: incoming_t;
  begin
    undefine incoming;
    incoming.present := false;
    cycle(incoming, choose(respond, send, retire, expire, take));
  end;
end;

-- END OF RUN
-- Start over so that the finished state is not taken for a deadlock.
rule "start over"
  presented = ACCESSES & in_flight = 0 & isundefined(broadcast) & pipes_empty()
  & send_path_empty() & scan_offset = 0
==>
begin
  initialise();
end;

-- PROPERTIES
invariant "one access per address on the wire"
  forall first: tag_t do forall second: tag_t do
    (first != second & outstanding[first] & outstanding[second]
     & tag[first].state = LIVE & tag[second].state = LIVE)
    -> tag[first].address != tag[second].address
  end end;

invariant "one copy of a tag in the read stage and the slots"
  forall t: tag_t do
    copies_waiting(t) <= 1
  end;

invariant "bank entry per address"
  forall first: entry_index_t do forall second: entry_index_t do
    (first != second & !isundefined(entry[first].address) & !isundefined(entry[second].address))
    -> entry[first].address != entry[second].address
  end end;

-- A tag is free for at least one cycle after its retire, so a bit that survives the
-- retire is seen here before the tag is allocated again.
invariant "no pending-send bit outlives its tag"
  forall t: tag_t do
    pending[t] -> tag[t].state != FREE
  end;

liveness "every accepted access retires"
  presented = ACCESSES & in_flight = 0;
