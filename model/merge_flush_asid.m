-- ==========================================================================
-- merge_flush_asid.m  -  merge pipeline with flush by ASID
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and fixes
-- --------------------------------------------------------------------------
const
  ENTRIES      : 2;
  PAGES        : 2;
  ASIDS        : 2;
  LANES        : 1;
  PARK_BEATS   : 2;
  DRAIN_CYCLES : 24;

  MARK_MATCHES_ASID  : true;
  SWEEP_WAY_ENABLES  : true;
  QUEUE_MERGES       : true;
  MERGE_AT_START     : true;
  QUEUE_HOLDS_INTAKE : true;
  RESET_CLEARS_SCOPE : true;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------
-- A scope is an ASID, FULL, or NONE for an empty queue.
const
  FULL    : ASIDS;
  NONE    : ASIDS + 1;
  NO_BEAT : 0;

type
  EntryId    : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Page       : 0..PAGES-1;
  Asid       : 0..ASIDS-1;
  Scope      : 0..ASIDS+1;
  BeatInput  : 0..ASIDS * PAGES;
  Lane       : 0..LANES-1;
  Seq        : 0..PARK_BEATS;
  MissCount  : 0..LANES;
  ParkIndex  : 0..PARK_BEATS-1;
  ParkCount  : 0..PARK_BEATS;
  EntryState : enum {FREE, PENDING, TRANSLATED, STALE};

  -- old: the translation was made, or its walk may have read a PTE, before
  -- the latest flush request that covers the entry's ASID
  Entry : record
    state    : EntryState;
    asid     : Asid;
    page     : Page;
    in_use   : boolean;
    youngest : Seq;
    old      : boolean;
  end;

  Element : record
    valid : boolean;
    page  : Page;
    hit   : boolean;
    entry : EntryId;
  end;

  EntryMask : array [EntryId] of boolean;

  -- late: accepted after the latest flush request that covers its ASID
  Beat : record
    valid   : boolean;
    seq     : Seq;
    asid    : Asid;
    late    : boolean;
    lanes   : array [Lane] of Element;
    claimed : EntryMask;
  end;

  -- One page-walk-cache pointer per ASID and page. Both ASIDs' pointers for
  -- one page share a set, one in each way.
  Pointer : record
    valid : boolean;
    old   : boolean;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------
-- Sequence numbers count from the oldest beat whose in-use flags are still
-- set, as in merge_pipeline.m.
var
  table          : array [EntryId] of Entry;
  cand_free      : EntryMask;
  cand_reuse     : EntryMask;
  allocated_last : boolean;
  released       : boolean;
  stage_p        : Beat;
  stage_a        : Beat;
  park           : array [ParkIndex] of Beat;
  park_count     : ParkCount;
  cache          : array [Asid] of array [Page] of Pointer;

  -- Flush sequencer
  flush_hold     : boolean;
  sweep          : boolean;
  scope          : Scope;
  queued         : Scope;

  -- ASIDs requested and not yet marked, for the property only
  requested      : array [Asid] of boolean;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------
function covers(s: Scope; a: Asid): boolean;
begin
  return s = FULL | s = a;
end;

function merged(q: Scope; r: Scope): Scope;
begin
  if q = NONE then return r; end;
  if r = NONE | r = q then return q; end;
  return FULL;
end;

function live(e: EntryId): boolean;
begin
  return table[e].state = PENDING | table[e].state = TRANSLATED;
end;

function matches(x: EntryId; a: Asid; pg: Page): boolean;
begin
  return live(x) & table[x].asid = a & table[x].page = pg;
end;

function head_seq(): Seq;
begin
  return released ? 1 : 0;
end;

function beat_has_page(b: Beat; pg: Page): boolean;
begin
  return exists l: Lane do b.lanes[l].valid & b.lanes[l].page = pg end;
end;

function beat_misses_page(b: Beat; pg: Page): boolean;
begin
  return exists l: Lane do b.lanes[l].valid & b.lanes[l].page = pg & !b.lanes[l].hit end;
end;

function beats_in_flight(): ParkCount;
var n: ParkCount;
begin
  n := park_count;
  if stage_a.valid then n := n + 1; end;
  if stage_p.valid then n := n + 1; end;
  return n;
end;

function flush_busy(): boolean;
begin
  return flush_hold | sweep | queued != NONE;
end;

-- A flush queued behind a by-ASID flush of another scope holds intake,
-- because entries of the queued scope stay translated through the sweep.
function intake_held(): boolean;
begin
  return flush_hold |
         (QUEUE_HOLDS_INTAKE & queued != NONE & scope != FULL & queued != scope);
end;

procedure clear_beat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

function head_ready(): boolean;
begin
  return park_count > 0 &
         forall l: Lane do
           !park[0].lanes[l].valid |
           table[park[0].lanes[l].entry].state = TRANSLATED |
           table[park[0].lanes[l].entry].state = STALE
         end;
end;

procedure shift_seq(var b: Beat);
begin
  if b.valid then b.seq := b.seq - 1; end;
end;

procedure clear_late(var b: Beat; s: Scope);
begin
  if b.valid & covers(s, b.asid) then b.late := false; end;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------
-- Every pointer starts valid and older than any beat, because the tag
-- macros hold random words after power-up and keep their words through a
-- reset.
procedure reset_logic();
begin
  for e: EntryId do
    undefine table[e];
    table[e].state  := FREE;
    table[e].in_use := false;
    cand_free[e]    := true;
    cand_reuse[e]   := false;
  end;
  clear_beat(stage_p);
  clear_beat(stage_a);
  for i: ParkIndex do clear_beat(park[i]); end;
  park_count     := 0;
  allocated_last := false;
  released       := false;
  for a: Asid do
    for p: Page do
      cache[a][p].valid := true;
      cache[a][p].old   := true;
    end;
    requested[a] := false;
  end;
  if RESET_CLEARS_SCOPE | !(flush_hold | sweep) | scope = NONE then
    scope := FULL;
  end;
  flush_hold := false;
  sweep      := true;
  queued     := NONE;
end;

startstate "reset"
begin
  flush_hold := false;
  sweep      := false;
  scope      := NONE;
  reset_logic();
end;

-- --------------------------------------------------------------------------
-- One clk cycle
-- --------------------------------------------------------------------------
procedure step(beat: BeatInput; done: EntryCount; ready: boolean;
               request: Scope; sweep_end: boolean);
var
  stall      : boolean;
  advance    : boolean;
  accept     : boolean;
  release    : boolean;
  mark       : boolean;
  start      : boolean;
  found      : boolean;
  set_match  : boolean;
  misses     : MissCount;
  own_hit    : EntryMask;
  taken      : EntryMask;
  victim     : array [Page] of EntryId;
  next_table : array [EntryId] of Entry;
  next_p     : Beat;
  next_a     : Beat;
  moved      : Beat;
  head       : Beat;
  pg         : Page;
  e          : EntryId;
  older      : 0..PARK_BEATS+1;
  asid       : Asid;
begin
  next_table := table;
  older := head_seq() + beats_in_flight();
  undefine victim;
  for x: EntryId do
    own_hit[x] := stage_a.valid & stage_a.claimed[x];
    taken[x]   := false;
  end;

  -- Stage A victim choice
  stall  := false;
  misses := 0;
  if stage_a.valid then
    for p: Page do
      if beat_misses_page(stage_a, p) then
        misses := misses + 1;
        found := false;
        for x: EntryId do
          if !found & cand_free[x] & !taken[x] then
            victim[p] := x;
            taken[x]  := true;
            found     := true;
          end;
        end;
        for x: EntryId do
          if !found & cand_reuse[x] & !taken[x] then
            victim[p] := x;
            taken[x]  := true;
            found     := true;
          end;
        end;
        if !found then stall := true; end;
      end;
    end;
    if misses > 0 & (allocated_last | exists x: EntryId do own_hit[x] & taken[x] end) then
      stall := true;
    end;
    if stall then
      undefine victim;
    end;
  end;

  -- Stage P compare
  advance := !stall;
  clear_beat(next_a);
  if stage_p.valid & advance then
    next_a := stage_p;
    asid := stage_p.asid;
    for x: EntryId do next_a.claimed[x] := false; end;
    for l: Lane do
      if stage_p.lanes[l].valid then
        pg := stage_p.lanes[l].page;
        for x: EntryId do
          if matches(x, asid, pg) then
            next_a.claimed[x] := true;
          end;
        end;
        next_a.lanes[l].hit := false;
        if stage_a.valid & stage_a.asid = asid & beat_has_page(stage_a, pg) then
          next_a.lanes[l].hit := true;
          if beat_misses_page(stage_a, pg) then
            next_a.lanes[l].entry := victim[pg];
          else
            for m: Lane do
              if stage_a.lanes[m].valid & stage_a.lanes[m].page = pg then
                next_a.lanes[l].entry := stage_a.lanes[m].entry;
              end;
            end;
          end;
        else
          for x: EntryId do
            if !next_a.lanes[l].hit & matches(x, asid, pg) & !taken[x] then
              next_a.lanes[l].hit   := true;
              next_a.lanes[l].entry := x;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Release of the head beat
  release := false;
  if park_count > 0 then
    head := park[0];
    release := ready & head_ready();
  end;
  if release then
    assert head.seq = head_seq() "beat released out of order";
    for l: Lane do
      if head.lanes[l].valid then
        e := head.lanes[l].entry;
        assert table[e].state != FREE & table[e].asid = head.asid &
               table[e].page = head.lanes[l].page
          "element released with the translation of another page";
      end;
    end;
  end;

  -- In-use clear from the release register
  if released then
    for x: EntryId do
      if table[x].in_use & table[x].youngest = 0 then
        next_table[x].in_use := false;
        undefine next_table[x].youngest;
      end;
    end;
  end;

  -- Walk result, starting below a cached pointer if there is one
  if done != ENTRIES then
    asid := table[done].asid;
    pg   := table[done].page;
    next_table[done].state := TRANSLATED;
    if cache[asid][pg].valid then
      next_table[done].old := table[done].old | cache[asid][pg].old;
    else
      cache[asid][pg].valid := true;
      cache[asid][pg].old   := table[done].old;
    end;
  end;

  -- Hits of the beat in A, written in every cycle that it spends there
  for x: EntryId do
    if own_hit[x] then
      next_table[x].in_use   := true;
      next_table[x].youngest := stage_a.seq;
    end;
  end;

  -- Stage A table write
  clear_beat(moved);
  if stage_a.valid & !stall then
    for p: Page do
      if beat_misses_page(stage_a, p) then
        e := victim[p];
        assert table[e].state = FREE |
               ((table[e].state = TRANSLATED | table[e].state = STALE) &
                !table[e].in_use & !own_hit[e])
          "A replaces an entry that is pending or in use";
        assert forall x: EntryId do x = e | !matches(x, stage_a.asid, p) end
          "page walked twice while pending or translated";
        next_table[e].state    := PENDING;
        next_table[e].asid     := stage_a.asid;
        next_table[e].page     := p;
        next_table[e].in_use   := true;
        next_table[e].youngest := stage_a.seq;
        next_table[e].old      := false;
      end;
    end;
    moved := stage_a;
    for l: Lane do
      if stage_a.lanes[l].valid then
        if !stage_a.lanes[l].hit then
          moved.lanes[l].entry := victim[stage_a.lanes[l].page];
        end;
        undefine moved.lanes[l].hit;
      end;
    end;
    undefine moved.claimed;
    for l: Lane do
      if moved.lanes[l].valid then
        e := moved.lanes[l].entry;
        assert next_table[e].state != FREE & next_table[e].asid = moved.asid &
               next_table[e].page = moved.lanes[l].page
          "A binds an element to an entry that holds another page";
      end;
    end;
  end;

  -- Bypassed entries marked as the beat enters A
  if next_a.valid then
    for l: Lane do
      if next_a.lanes[l].valid & next_a.lanes[l].hit then
        next_table[next_a.lanes[l].entry].in_use   := true;
        next_table[next_a.lanes[l].entry].youngest := next_a.seq;
      end;
    end;
  end;

  -- Mark of the flush in its scope
  mark := flush_hold & !stage_p.valid & !stage_a.valid &
          forall x: EntryId do table[x].state != PENDING end;
  if mark then
    for x: EntryId do
      if next_table[x].state = TRANSLATED &
         (covers(scope, next_table[x].asid) | !MARK_MATCHES_ASID) then
        assert covers(scope, next_table[x].asid)
          "entry of another ASID marked by a by-ASID flush";
        next_table[x].state := STALE;
      end;
    end;
    for a: Asid do
      if covers(scope, a) then requested[a] := false; end;
    end;
  end;

  -- Sweep of the page-walk cache. Walks are idle through it, so the words
  -- change only here.
  if sweep & sweep_end then
    for p: Page do
      set_match := exists a: Asid do cache[a][p].valid & covers(scope, a) end;
      for a: Asid do
        if cache[a][p].valid &
           (covers(scope, a) | (!SWEEP_WAY_ENABLES & set_match)) then
          assert covers(scope, a)
            "cached pointer of another ASID cleared by a by-ASID sweep";
          cache[a][p].valid := false;
          undefine cache[a][p].old;
        end;
      end;
    end;
  end;

  -- Intake into P
  accept := beat != NO_BEAT & !intake_held() & (!stage_p.valid | advance) &
            beats_in_flight() < PARK_BEATS;

  -- Pipeline registers
  if stall then
    next_a := stage_a;
    next_p := stage_p;
  else
    clear_beat(next_p);
  end;
  if release then
    for i: ParkIndex do
      if i < PARK_BEATS - 1 then
        park[i] := park[i + 1];
      end;
    end;
    clear_beat(park[PARK_BEATS - 1]);
    park_count := park_count - 1;
  end;
  if moved.valid then
    assert park_count < PARK_BEATS "park queue overflow";
    park[park_count] := moved;
    park_count := park_count + 1;
  end;
  if accept then
    clear_beat(next_p);
    next_p.valid := true;
    next_p.late  := true;
    next_p.seq   := older;
    next_p.asid  := (beat - 1) / PAGES;
    for l: Lane do
      undefine next_p.lanes[l];
      next_p.lanes[l].valid := true;
      next_p.lanes[l].page  := (beat - 1) % PAGES;
    end;
  end;

  -- Registered candidate list, from the table before this cycle's writes
  for x: EntryId do
    cand_free[x]  := table[x].state = FREE;
    cand_reuse[x] := (table[x].state = TRANSLATED | table[x].state = STALE) &
                     !table[x].in_use & !own_hit[x];
  end;
  allocated_last := stage_a.valid & !stall & misses > 0;

  -- A request reaches the clk domain. Entries and pointers of its scope
  -- become old, and beats up to this one may still use them. A pending
  -- entry counts only outside a sweep, since no walk runs during one.
  if request != NONE then
    for x: EntryId do
      if (next_table[x].state = TRANSLATED |
          (next_table[x].state = PENDING & !sweep)) &
         covers(request, next_table[x].asid) then
        next_table[x].old := true;
      end;
    end;
    for a: Asid do
      if covers(request, a) then
        requested[a] := true;
        for p: Page do
          if cache[a][p].valid then cache[a][p].old := true; end;
        end;
      end;
    end;
    clear_late(next_p, request);
    clear_late(next_a, request);
    for i: ParkIndex do clear_late(park[i], request); end;
  end;

  -- A stale entry that no beat uses has no age
  for x: EntryId do
    if next_table[x].state = STALE & !next_table[x].in_use then
      undefine next_table[x].old;
    end;
  end;

  table   := next_table;
  stage_a := next_a;
  stage_p := next_p;

  -- Flush sequencer: hold, mark, sweep, one queued flush
  start := !flush_hold & !sweep & (request != NONE | queued != NONE);
  if flush_hold | sweep then
    if request != NONE then
      queued := QUEUE_MERGES ? merged(queued, request) : request;
    end;
  elsif start then
    if MERGE_AT_START then
      scope := merged(queued, request);
    elsif request != NONE then
      scope := request;
    else
      scope := queued;
    end;
    queued := NONE;
  end;
  if mark then
    flush_hold := false;
    sweep      := true;
  elsif start then
    flush_hold := true;
  end;
  if sweep & sweep_end then
    sweep := false;
    if queued = NONE then
      scope := NONE;
    end;
  end;

  -- Sequence numbers relative to the beat whose flags clear next
  if released then
    shift_seq(stage_p);
    shift_seq(stage_a);
    for i: ParkIndex do shift_seq(park[i]); end;
    for x: EntryId do
      if table[x].in_use then
        table[x].youngest := table[x].youngest - 1;
      end;
    end;
  end;
  released := release;
end;

-- Inputs of a cycle: the beat offered at intake (ASID and page), the entry
-- whose walk result arrives (ENTRIES for none), release_ready, the scope of
-- a flush request that reaches the clk domain (NONE for none), and the end
-- of the sweep.
ruleset beat: BeatInput; done: EntryCount; ready: boolean; request: Scope;
        sweep_end: boolean do
rule "cycle"
  (!sweep_end | sweep) &
  (done = ENTRIES | (!sweep & table[done].state = PENDING)) &
  (beat = NO_BEAT | (!intake_held() & beats_in_flight() < PARK_BEATS)) &
  (!ready | head_ready())
==>
begin
  step(beat, done, ready, request, sweep_end);
end;
end;

rule "rst_n"
  true
==>
begin
  reset_logic();
end;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------
-- Deadlock check. From every reachable state the model runs the friendliest
-- continuation (no new beat or request, release_ready high, the lowest
-- pending walk returns at once, the sweep ends) and requires every beat to
-- leave and every flush to end within DRAIN_CYCLES. The state is then put
-- back, so the rule adds no states.
rule "drain"
  beats_in_flight() > 0 | flush_busy()
==>
var
  saved_table      : array [EntryId] of Entry;
  saved_cand_free  : EntryMask;
  saved_cand_reuse : EntryMask;
  saved_allocated  : boolean;
  saved_released   : boolean;
  saved_p          : Beat;
  saved_a          : Beat;
  saved_park       : array [ParkIndex] of Beat;
  saved_count      : ParkCount;
  saved_cache      : array [Asid] of array [Page] of Pointer;
  saved_hold       : boolean;
  saved_sweep      : boolean;
  saved_scope      : Scope;
  saved_queued     : Scope;
  saved_requested  : array [Asid] of boolean;
  cycles           : 0..DRAIN_CYCLES;
  done             : EntryCount;
begin
  saved_table      := table;
  saved_cand_free  := cand_free;
  saved_cand_reuse := cand_reuse;
  saved_allocated  := allocated_last;
  saved_released   := released;
  saved_p          := stage_p;
  saved_a          := stage_a;
  saved_park       := park;
  saved_count      := park_count;
  saved_cache      := cache;
  saved_hold       := flush_hold;
  saved_sweep      := sweep;
  saved_scope      := scope;
  saved_queued     := queued;
  saved_requested  := requested;

  cycles := 0;
  while (beats_in_flight() > 0 | flush_busy()) & cycles < DRAIN_CYCLES do
    done := ENTRIES;
    if !sweep then
      for x: EntryId do
        if done = ENTRIES & table[x].state = PENDING then
          done := x;
        end;
      end;
    end;
    step(NO_BEAT, done, head_ready(), NONE, sweep);
    cycles := cycles + 1;
  end;
  assert beats_in_flight() = 0 "beats wait forever";
  assert !flush_busy() & forall a: Asid do !requested[a] end "flush never ends";

  table          := saved_table;
  cand_free      := saved_cand_free;
  cand_reuse     := saved_cand_reuse;
  allocated_last := saved_allocated;
  released       := saved_released;
  stage_p        := saved_p;
  stage_a        := saved_a;
  park           := saved_park;
  park_count     := saved_count;
  cache          := saved_cache;
  flush_hold     := saved_hold;
  sweep          := saved_sweep;
  scope          := saved_scope;
  queued         := saved_queued;
  requested      := saved_requested;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------
invariant "no beat accepted after a flush request binds an older translation"
  (forall i: ParkIndex do forall l: Lane do
     i >= park_count | !park[i].lanes[l].valid | !park[i].late |
     !table[park[i].lanes[l].entry].old
   end end) &
  (!stage_a.valid | !stage_a.late |
   forall l: Lane do
     !stage_a.lanes[l].valid | !stage_a.lanes[l].hit |
     !table[stage_a.lanes[l].entry].old
   end);

invariant "flush request lost"
  forall a: Asid do
    !requested[a] | (flush_hold & covers(scope, a)) | (queued != NONE & covers(queued, a))
  end;

invariant "two entries never hold one page pending or translated"
  forall x: EntryId do forall y: EntryId do
    x = y | !live(x) | !live(y) | table[x].asid != table[y].asid |
    table[x].page != table[y].page
  end end;

invariant "free entries sit above every valid entry"
  forall x: EntryId do forall y: EntryId do
    x >= y | table[x].state != FREE | table[y].state = FREE
  end end;

invariant "a pending entry is in use"
  forall x: EntryId do table[x].state != PENDING | table[x].in_use end;

invariant "parked elements own their entries"
  forall i: ParkIndex do forall l: Lane do
    i >= park_count | !park[i].lanes[l].valid |
    (table[park[i].lanes[l].entry].state != FREE &
     table[park[i].lanes[l].entry].asid = park[i].asid &
     table[park[i].lanes[l].entry].page = park[i].lanes[l].page &
     table[park[i].lanes[l].entry].in_use &
     table[park[i].lanes[l].entry].youngest >= park[i].seq)
  end end;

invariant "beats keep intake order"
  (forall i: ParkIndex do i >= park_count | park[i].seq = head_seq() + i end) &
  (!stage_a.valid | stage_a.seq = head_seq() + park_count) &
  (!stage_p.valid | stage_p.seq = head_seq() + park_count + (stage_a.valid ? 1 : 0));
