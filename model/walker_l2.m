-- ==========================================================================
-- walker_l2.m  -  walker slots, L2 port, flush and reset
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and fixes
-- --------------------------------------------------------------------------
const
  SLOTS                 : 2;
  ENTRIES               : 2;
  MAX_READS             : 2;

  FLUSH_WAITS_FOR_WALKS : true;
  L2_RESET_WITH_BLOCK   : true;

  DRAIN_STEPS           : 40;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------
type
  SlotId     : 0..SLOTS-1;
  EntryId    : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  ReadCount  : 1..MAX_READS;
  Limit      : 1..SLOTS;
  EntryState : enum {FREE, PENDING, TRANSLATED, STALE};
  SlotState  : enum {IDLE, NEED_READ, READ_OUT, RESULT};
  ResetPhase : enum {RUNNING, SYNCHRONIZING, PORT_RESET, LOGIC_RESET};

  Entry : record
    state  : EntryState;
    issued : boolean;
  end;

  Slot : record
    state  : SlotState;
    entry  : EntryId;
    reads  : ReadCount;
    fault  : boolean;
    old    : boolean;
  end;

  Read : record
    valid : boolean;
    id    : SlotId;
    entry : EntryId;
    reads : ReadCount;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------
-- l2_read[id] is a read that the L2 side has accepted and not yet answered.
-- Its entry and reads fields stand for the PTE address, so a response that
-- reaches the wrong walk shows up as a data mismatch.
var
  entries      : array [EntryId] of Entry;
  walk_queue   : array [EntryId] of EntryId;
  queue_count  : EntryCount;
  slots        : array [SlotId] of Slot;
  request      : Read;
  l2_read      : array [SlotId] of Read;
  limit        : Limit;
  front_busy   : boolean;
  flush_hold   : boolean;
  flush_again  : boolean;
  sweep        : boolean;
  phase        : ResetPhase;
  l2_in_reset  : boolean;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------
function logic_running(): boolean;
begin
  return phase != LOGIC_RESET;
end;

function ports_open(): boolean;
begin
  return (phase = RUNNING | phase = SYNCHRONIZING) & !l2_in_reset;
end;

function busy_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: SlotId do
    if slots[s].state != IDLE then n := n + 1; end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return phase = RUNNING & !front_busy & !flush_hold & !sweep &
         busy_slots() = 0 &
         forall e: EntryId do entries[e].state != PENDING end &
         forall s: SlotId do !l2_read[s].valid end;
end;

function walks_quiet(): boolean;
begin
  return busy_slots() = 0 &
         forall e: EntryId do entries[e].state != PENDING end;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.state := IDLE;
end;

procedure clear_block();
begin
  for e: EntryId do
    entries[e].state  := FREE;
    undefine entries[e].issued;
  end;
  undefine walk_queue;
  queue_count := 0;
  for s: SlotId do clear_slot(slots[s]); end;
  clear_read(request);
  limit       := SLOTS;
  front_busy  := false;
  flush_hold  := false;
  flush_again := false;
  sweep       := false;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------
startstate "reset"
begin
  clear_block();
  for s: SlotId do clear_read(l2_read[s]); end;
  phase       := RUNNING;
  l2_in_reset := false;
  sweep       := true;
end;

-- --------------------------------------------------------------------------
-- Actions
-- --------------------------------------------------------------------------
function can_start(s: SlotId): boolean;
begin
  return logic_running() & slots[s].state = IDLE & queue_count > 0 &
         busy_slots() < limit & !sweep;
end;

function can_load(s: SlotId): boolean;
begin
  return logic_running() & ports_open() & !request.valid &
         slots[s].state = NEED_READ;
end;

function can_mark(): boolean;
begin
  return logic_running() & flush_hold & !front_busy &
         (!FLUSH_WAITS_FOR_WALKS | walks_quiet());
end;

-- Stage A either hits or allocates one entry. A victim is any entry that is
-- not pending, because only those can be free or unused.
procedure leave_a(miss: boolean; e: EntryId);
begin
  if miss then
    assert queue_count < ENTRIES "walk queue overflow";
    entries[e].state  := PENDING;
    entries[e].issued := false;
    walk_queue[queue_count] := e;
    queue_count := queue_count + 1;
  end;
  front_busy := false;
end;

-- The slot takes the oldest entry waiting for a walk. The number of L2 reads
-- stands for the depth left after the page-walk-cache lookup.
procedure start_walk(s: SlotId; reads: ReadCount);
var e: EntryId;
begin
  e := walk_queue[0];
  if entries[e].state != PENDING | entries[e].issued then
    error "walk started for an entry that does not wait for one";
  end;
  entries[e].issued := true;
  for i: EntryId do
    if i + 1 < queue_count then walk_queue[i] := walk_queue[i + 1]; end;
  end;
  undefine walk_queue[queue_count - 1];
  queue_count := queue_count - 1;
  slots[s].state := NEED_READ;
  slots[s].entry := e;
  slots[s].reads := reads;
  slots[s].fault := false;
  slots[s].old   := false;
end;

procedure load_request(s: SlotId);
begin
  request.valid := true;
  request.id    := s;
  request.entry := slots[s].entry;
  request.reads := slots[s].reads;
  slots[s].state := READ_OUT;
end;

procedure accept_request();
begin
  if l2_read[request.id].valid then
    error "second outstanding read for one id";
  end;
  l2_read[request.id] := request;
  clear_read(request);
end;

procedure respond(id: SlotId; failed: boolean);
var r: Read;
begin
  r := l2_read[id];
  clear_read(l2_read[id]);
  if slots[id].state != READ_OUT then
    error "response for a slot with no outstanding read";
  end;
  if request.valid & request.id = id then
    error "response for a read that the L2 side has not accepted";
  end;
  if r.entry != slots[id].entry | r.reads != slots[id].reads then
    error "response carries the data of another read";
  end;
  if failed | slots[id].reads = 1 then
    slots[id].state := RESULT;
    slots[id].fault := failed;
  else
    slots[id].reads := slots[id].reads - 1;
    slots[id].state := NEED_READ;
  end;
end;

procedure write_result(s: SlotId);
var e: EntryId;
begin
  e := slots[s].entry;
  if entries[e].state != PENDING | !entries[e].issued then
    error "walk result for an entry that does not wait for one";
  end;
  assert !slots[s].old "translation read before a flush written after it";
  entries[e].state := TRANSLATED;
  undefine entries[e].issued;
  clear_slot(slots[s]);
end;

procedure mark_stale();
begin
  for e: EntryId do
    if entries[e].state = TRANSLATED then
      entries[e].state := STALE;
    end;
  end;
  for s: SlotId do
    if slots[s].state != IDLE then slots[s].old := true; end;
  end;
  sweep := true;
  if flush_again then
    flush_again := false;
  else
    flush_hold := false;
  end;
end;

procedure reset_l2_side();
begin
  l2_in_reset := true;
  for s: SlotId do clear_read(l2_read[s]); end;
end;

-- rst_n is taken through two synchronizer flops, then closes the ports, then
-- resets the logic a cycle later. The L2 side resets on its own schedule,
-- somewhere inside the block's reset.
procedure advance_reset();
begin
  switch phase
  case SYNCHRONIZING:
    phase := PORT_RESET;
    clear_read(request);
  case PORT_RESET:
    phase := LOGIC_RESET;
    clear_block();
  case LOGIC_RESET:
    phase       := RUNNING;
    l2_in_reset := false;
    sweep       := true;
  end;
end;

-- --------------------------------------------------------------------------
-- Front end
-- --------------------------------------------------------------------------
rule "intake accepts a beat"
  phase = RUNNING & !flush_hold & !front_busy
==>
begin
  front_busy := true;
end;

rule "beat leaves A with hits only"
  logic_running() & front_busy
==>
begin
  leave_a(false, 0);
end;

ruleset e: EntryId do
rule "beat leaves A with a miss"
  logic_running() & front_busy & entries[e].state != PENDING
==>
begin
  leave_a(true, e);
end;
end;

-- --------------------------------------------------------------------------
-- Walker slots and L2 port
-- --------------------------------------------------------------------------
ruleset s: SlotId; reads: ReadCount do
rule "slot starts a walk"
  can_start(s)
==>
begin
  start_walk(s, reads);
end;
end;

ruleset s: SlotId do
rule "arbiter loads the L2 request"
  can_load(s)
==>
begin
  load_request(s);
end;
end;

rule "L2 accepts the request"
  ports_open() & request.valid
==>
begin
  accept_request();
end;

-- Responses come back in any order, one per cycle, with or without
-- l2_rsp_error. l2_rsp_ready is high whenever the port is out of reset.
ruleset id: SlotId; failed: boolean do
rule "L2 responds"
  ports_open() & l2_read[id].valid
==>
begin
  respond(id, failed);
end;
end;

ruleset s: SlotId do
rule "walk result written"
  logic_running() & slots[s].state = RESULT
==>
begin
  write_result(s);
end;
end;

-- --------------------------------------------------------------------------
-- Registers, flush and sweep
-- --------------------------------------------------------------------------
ruleset n: Limit do
rule "WALK_LIMIT written"
  phase = RUNNING & limit != n
==>
begin
  limit := n;
end;
end;

rule "FLUSH written"
  phase = RUNNING & !flush_again
==>
begin
  if flush_hold then
    flush_again := true;
  else
    flush_hold := true;
  end;
end;

rule "flush marks entries stale"
  can_mark()
==>
begin
  mark_stale();
end;

rule "sweep ends"
  logic_running() & sweep
==>
begin
  sweep := false;
end;

-- --------------------------------------------------------------------------
-- clk reset
-- --------------------------------------------------------------------------
rule "rst_n asserted"
  phase = RUNNING
==>
begin
  phase := SYNCHRONIZING;
end;

rule "reset advances"
  phase != RUNNING & (phase != LOGIC_RESET | l2_in_reset | !L2_RESET_WITH_BLOCK)
==>
begin
  advance_reset();
end;

rule "L2 side reset"
  L2_RESET_WITH_BLOCK & phase != RUNNING & !l2_in_reset
==>
begin
  reset_l2_side();
end;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------
-- Deadlock check. From every reachable state the model runs a friendly
-- schedule (a reset in progress completes, no new beat or register write,
-- every read is answered without error, the sweep ends) and requires every
-- walk and flush to finish within DRAIN_STEPS actions. The state is then put
-- back. A liveness property would not do here, because a reset clears every
-- hang and would satisfy it.
rule "drain"
  !quiet()
==>
var
  saved_entries : array [EntryId] of Entry;
  saved_queue   : array [EntryId] of EntryId;
  saved_count   : EntryCount;
  saved_slots   : array [SlotId] of Slot;
  saved_request : Read;
  saved_l2_read : array [SlotId] of Read;
  saved_limit   : Limit;
  saved_front   : boolean;
  saved_hold    : boolean;
  saved_again   : boolean;
  saved_sweep   : boolean;
  saved_phase   : ResetPhase;
  saved_l2_rst  : boolean;
  steps         : 0..DRAIN_STEPS;
  acted         : boolean;
begin
  saved_entries := entries;
  saved_queue   := walk_queue;
  saved_count   := queue_count;
  saved_slots   := slots;
  saved_request := request;
  saved_l2_read := l2_read;
  saved_limit   := limit;
  saved_front   := front_busy;
  saved_hold    := flush_hold;
  saved_again   := flush_again;
  saved_sweep   := sweep;
  saved_phase   := phase;
  saved_l2_rst  := l2_in_reset;

  steps := 0;
  while !quiet() & steps < DRAIN_STEPS do
    acted := false;
    if phase != RUNNING then
      if L2_RESET_WITH_BLOCK & !l2_in_reset then
        reset_l2_side();
      else
        advance_reset();
      end;
      acted := true;
    end;
    if !acted & front_busy then
      leave_a(false, 0);
      acted := true;
    end;
    if !acted & sweep then
      sweep := false;
      acted := true;
    end;
    if !acted & can_mark() then
      mark_stale();
      acted := true;
    end;
    for s: SlotId do
      if !acted & slots[s].state = RESULT then
        write_result(s);
        acted := true;
      end;
    end;
    for s: SlotId do
      if !acted & ports_open() & l2_read[s].valid then
        respond(s, false);
        acted := true;
      end;
    end;
    if !acted & ports_open() & request.valid then
      accept_request();
      acted := true;
    end;
    for s: SlotId do
      if !acted & can_load(s) then
        load_request(s);
        acted := true;
      end;
    end;
    for s: SlotId do
      if !acted & can_start(s) then
        start_walk(s, MAX_READS);
        acted := true;
      end;
    end;
    steps := steps + 1;
  end;
  assert quiet() "walks or a flush never finish";

  entries     := saved_entries;
  walk_queue  := saved_queue;
  queue_count := saved_count;
  slots       := saved_slots;
  request     := saved_request;
  l2_read     := saved_l2_read;
  limit       := saved_limit;
  front_busy  := saved_front;
  flush_hold  := saved_hold;
  flush_again := saved_again;
  sweep       := saved_sweep;
  phase       := saved_phase;
  l2_in_reset := saved_l2_rst;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------
invariant "one slot per entry"
  forall s: SlotId do forall t: SlotId do
    s = t | slots[s].state = IDLE | slots[t].state = IDLE |
    slots[s].entry != slots[t].entry
  end end;

invariant "a walking slot owns a pending entry"
  phase = LOGIC_RESET |
  forall s: SlotId do
    slots[s].state = IDLE |
    (entries[slots[s].entry].state = PENDING & entries[slots[s].entry].issued)
  end;

invariant "every issued walk has its slot"
  phase = LOGIC_RESET |
  forall e: EntryId do
    entries[e].state != PENDING | !entries[e].issued |
    exists s: SlotId do slots[s].state != IDLE & slots[s].entry = e end
  end;

invariant "at most one read per id"
  !request.valid | phase = LOGIC_RESET | slots[request.id].state = READ_OUT;
