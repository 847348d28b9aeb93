-- ==========================================================================
-- merge_pipeline.m  -  P and A stages, merge table and release
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes, victim rule and fixes
-- --------------------------------------------------------------------------
type
  VictimRule : enum {SKIP, WAIT};

const
  ENTRIES     : 3;
  PAGES       : 3;
  LANES       : 2;
  PARK_BEATS  : 3;
  DRAIN_CYCLES: 24;

  VICTIM_RULE : WAIT;

  BYPASS_ON   : true;
  C3_FIX      : true;
  R2_FIX      : true;
  R7_FIX      : true;

  -- wait rule
  WAIT_AFTER_ALLOCATION : true;
  WAIT_ON_OWN_HIT       : true;
  CLAIM_ON_ENTRY        : true;
  CLAIM_BYPASS          : true;

  -- skip rule
  C1_FIX      : true;
  C1_HITS     : true;
  R1_FIX      : true;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------
type
  EntryId    : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Page       : 0..PAGES-1;
  BeatInput  : 0..PAGES * (PAGES + 1) / 2;
  Lane       : 0..LANES-1;
  Seq        : 0..PARK_BEATS;
  MissCount  : 0..LANES;
  ParkIndex  : 0..PARK_BEATS-1;
  ParkCount  : 0..PARK_BEATS;
  EntryState : enum {FREE, PENDING, TRANSLATED, STALE};
  Event      : enum {NO_EVENT, FLUSH_REQUEST, SWEEP_END};

  Entry : record
    state    : EntryState;
    page     : Page;
    in_use   : boolean;
    youngest : Seq;
  end;

  Element : record
    valid : boolean;
    page  : Page;
    hit   : boolean;
    entry : EntryId;
  end;

  EntryMask : array [EntryId] of boolean;

  Beat : record
    valid   : boolean;
    seq     : Seq;
    old     : boolean;
    lanes   : array [Lane] of Element;
    claimed : EntryMask;
  end;

const
  NO_BEAT : 0;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------
-- Sequence numbers count from the oldest beat whose in-use flags are still
-- set, which is the beat in the release register while released is true and
-- the park head otherwise. The design only compares them for equality, so
-- this drops the rotation of SEQ_W without losing behaviour.
var
  table          : array [EntryId] of Entry;
  cand_free      : EntryMask;
  cand_reuse     : EntryMask;
  prev_used      : EntryMask;
  allocated_last : boolean;
  released       : boolean;
  stage_p     : Beat;
  stage_a     : Beat;
  park        : array [ParkIndex] of Beat;
  park_count  : ParkCount;
  flush_wait  : boolean;
  sweep       : boolean;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------
function live(e: EntryId): boolean;
begin
  return table[e].state = PENDING | table[e].state = TRANSLATED;
end;

function matches(x: EntryId; pg: Page): boolean;
begin
  return table[x].state != FREE &
         (live(x) | (!R2_FIX & table[x].state = STALE)) &
         table[x].page = pg;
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

-- Beat input n > 0 is the n-th page pair with lane0 <= lane1
procedure lane_values(n: BeatInput; var lane0: Page; var lane1: Page);
var k: BeatInput;
begin
  k := 0;
  for x: Page do
    for y: Page do
      if y >= x then
        k := k + 1;
        if k = n then
          lane0 := x;
          lane1 := y;
        end;
      end;
    end;
  end;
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
           (R2_FIX & table[park[0].lanes[l].entry].state = STALE)
         end;
end;

procedure mark_old(var b: Beat);
begin
  if b.valid then b.old := true; end;
end;

procedure shift_seq(var b: Beat);
begin
  if b.valid then b.seq := b.seq - 1; end;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------
startstate "reset"
begin
  for e: EntryId do
    undefine table[e];
    table[e].state  := FREE;
    table[e].in_use := false;
    cand_free[e]    := true;
    cand_reuse[e]   := false;
    prev_used[e]    := false;
  end;
  clear_beat(stage_p);
  clear_beat(stage_a);
  for i: ParkIndex do clear_beat(park[i]); end;
  park_count     := 0;
  allocated_last := false;
  released       := false;
  flush_wait     := false;
  sweep          := true;
end;

-- --------------------------------------------------------------------------
-- One clk cycle
-- --------------------------------------------------------------------------
procedure step(beat: BeatInput; done: EntryCount; ready: boolean; event: Event);
var
  stall      : boolean;
  advance    : boolean;
  accept     : boolean;
  release    : boolean;
  mark       : boolean;
  found      : boolean;
  misses     : MissCount;
  own_hit    : EntryMask;
  hit_commit : EntryMask;
  usable     : EntryMask;
  taken      : EntryMask;
  replaced   : EntryMask;
  written    : EntryMask;
  victim     : array [Page] of EntryId;
  next_table : array [EntryId] of Entry;
  next_p     : Beat;
  next_a     : Beat;
  moved      : Beat;
  head       : Beat;
  pg         : Page;
  e          : EntryId;
  older      : 0..PARK_BEATS+1;
  lane0      : Page;
  lane1      : Page;
begin
  next_table := table;
  older := head_seq() + beats_in_flight();
  undefine victim;
  for x: EntryId do
    own_hit[x]  := false;
    hit_commit[x] := VICTIM_RULE = WAIT & CLAIM_ON_ENTRY & stage_a.valid &
                     stage_a.claimed[x];
    usable[x]   := false;
    taken[x]    := false;
    replaced[x] := false;
    written[x]  := false;
  end;

  -- Stage A victim choice
  stall  := false;
  misses := 0;
  if stage_a.valid then
    if VICTIM_RULE = WAIT then
      own_hit := stage_a.claimed;
    else
      for l: Lane do
        if stage_a.lanes[l].valid & stage_a.lanes[l].hit then
          own_hit[stage_a.lanes[l].entry] := true;
        end;
      end;
    end;
    for x: EntryId do
      usable[x] := (cand_free[x] | cand_reuse[x]) &
                   (VICTIM_RULE = WAIT |
                    (!(R1_FIX & own_hit[x]) & !(C1_FIX & prev_used[x])));
    end;
    for p: Page do
      if beat_misses_page(stage_a, p) then
        misses := misses + 1;
        found := false;
        for x: EntryId do
          if !found & usable[x] & cand_free[x] & !taken[x] then
            victim[p] := x;
            taken[x]  := true;
            found     := true;
          end;
        end;
        for x: EntryId do
          if !found & usable[x] & cand_reuse[x] & !taken[x] then
            victim[p] := x;
            taken[x]  := true;
            found     := true;
          end;
        end;
        if !found then stall := true; end;
      end;
    end;

    -- The list is a cycle old, so the wait rule holds A for a cycle
    -- instead of skipping the candidates that may already be taken.
    if VICTIM_RULE = WAIT & misses > 0 then
      if WAIT_AFTER_ALLOCATION & allocated_last then
        stall := true;
      end;
      if WAIT_ON_OWN_HIT & exists x: EntryId do own_hit[x] & taken[x] end then
        stall := true;
      end;
    end;

    if VICTIM_RULE = WAIT | !stall then
      replaced := taken;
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
    for x: EntryId do next_a.claimed[x] := false; end;
    for l: Lane do
      if stage_p.lanes[l].valid then
        pg := stage_p.lanes[l].page;
        for x: EntryId do
          if matches(x, pg) then
            next_a.claimed[x] := true;
          end;
        end;
        next_a.lanes[l].hit := false;
        if BYPASS_ON & stage_a.valid & beat_has_page(stage_a, pg) then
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
            if !next_a.lanes[l].hit & matches(x, pg) & !(R7_FIX & replaced[x]) then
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
        assert table[e].state != FREE & table[e].page = head.lanes[l].page
          "element released with the translation of another page";
        assert table[e].state != STALE | head.old
          "element accepted after a flush released with a stale translation";
      end;
    end;
  end;

  -- In-use clear from the release register
  if released then
    for x: EntryId do
      if table[x].in_use then
        if table[x].youngest = 0 then
          next_table[x].in_use := false;
          undefine next_table[x].youngest;
        end;
      end;
    end;
  end;

  -- Walk result
  if done != ENTRIES then
    next_table[done].state := TRANSLATED;
  end;

  -- Hits of the beat in A, written in every cycle that it spends there
  for x: EntryId do
    if hit_commit[x] then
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
                !table[e].in_use & !hit_commit[e])
          "A replaces an entry that is pending or in use";
        assert forall x: EntryId do
                 x = e | table[x].state = FREE | !live(x) | table[x].page != p
               end
          "page walked twice while pending or translated";
        next_table[e].state    := PENDING;
        next_table[e].page     := p;
        next_table[e].in_use   := true;
        next_table[e].youngest := stage_a.seq;
        written[e] := true;
      end;
    end;
    if VICTIM_RULE = WAIT & !CLAIM_ON_ENTRY then
      for x: EntryId do
        if stage_a.claimed[x] then
          next_table[x].in_use   := true;
          next_table[x].youngest := stage_a.seq;
        end;
      end;
    end;
    moved := stage_a;
    for l: Lane do
      if stage_a.lanes[l].valid then
        pg := stage_a.lanes[l].page;
        if stage_a.lanes[l].hit then
          e := stage_a.lanes[l].entry;
          next_table[e].in_use   := true;
          next_table[e].youngest := stage_a.seq;
          written[e] := VICTIM_RULE = SKIP & C1_HITS;
        else
          e := victim[pg];
          moved.lanes[l].entry := e;
        end;
        undefine moved.lanes[l].hit;
      end;
    end;
    undefine moved.claimed;
    for l: Lane do
      if moved.lanes[l].valid then
        e := moved.lanes[l].entry;
        assert next_table[e].state != FREE & next_table[e].page = moved.lanes[l].page
          "A binds an element to an entry that holds another page";
        assert next_table[e].state != STALE | moved.old
          "beat accepted after a flush bound to a stale entry";
      end;
    end;
  end;

  -- Bypassed entries marked as the beat enters A
  if CLAIM_BYPASS & next_a.valid & !stall then
    for l: Lane do
      if next_a.lanes[l].valid & next_a.lanes[l].hit then
        next_table[next_a.lanes[l].entry].in_use   := true;
        next_table[next_a.lanes[l].entry].youngest := next_a.seq;
      end;
    end;
  end;

  -- Flush
  mark := flush_wait &
          (!C3_FIX | (!stage_p.valid & !stage_a.valid)) &
          forall x: EntryId do table[x].state != PENDING end;
  if mark then
    for x: EntryId do
      if next_table[x].state = TRANSLATED then
        next_table[x].state := STALE;
      end;
    end;
  end;

  -- Intake into P
  accept := beat != NO_BEAT & !flush_wait & (!stage_p.valid | advance) &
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
    next_p.old   := false;
    next_p.seq   := older;
    for l: Lane do
      undefine next_p.lanes[l];
      next_p.lanes[l].valid := false;
    end;
    lane_values(beat, lane0, lane1);
    next_p.lanes[0].valid := true;
    next_p.lanes[0].page  := lane0;
    next_p.lanes[1].valid := true;
    next_p.lanes[1].page  := lane1;
  end;

  -- Registered candidate list, from the table before this cycle's writes
  for x: EntryId do
    cand_free[x]  := table[x].state = FREE;
    cand_reuse[x] := (table[x].state = TRANSLATED | table[x].state = STALE) &
                     !table[x].in_use & !hit_commit[x];
    prev_used[x]  := written[x];
  end;
  allocated_last := VICTIM_RULE = WAIT & stage_a.valid & !stall & misses > 0;

  table   := next_table;
  stage_a := next_a;
  stage_p := next_p;

  if mark then
    mark_old(stage_p);
    mark_old(stage_a);
    for i: ParkIndex do mark_old(park[i]); end;
    sweep := true;
  end;
  if event = FLUSH_REQUEST then
    flush_wait := true;
  elsif mark then
    flush_wait := false;
  end;
  if event = SWEEP_END then
    sweep := false;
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

-- Inputs of a cycle: the beat offered at intake, the entry whose walk result
-- arrives (ENTRIES for none), release_ready, and a flush request or the end
-- of the page-walk-cache sweep. Lane 1 of an offered beat never holds a lower
-- page than lane 0, because the lanes are interchangeable here.
ruleset beat: BeatInput; done: EntryCount; ready: boolean; event: Event do
rule "cycle"
  (event != FLUSH_REQUEST | !flush_wait) &
  (event != SWEEP_END | sweep) &
  (done = ENTRIES | (!sweep & table[done].state = PENDING)) &
  (beat = NO_BEAT | (!flush_wait & beats_in_flight() < PARK_BEATS)) &
  (!ready | head_ready())
==>
begin
  step(beat, done, ready, event);
end;
end;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------
-- Deadlock check. From every reachable state the model runs the friendliest
-- continuation (no new beats, release_ready high, the lowest pending walk
-- returns at once, the sweep ends) and requires every beat to leave within
-- DRAIN_CYCLES. The state is then put back, so the rule adds no states.
rule "drain"
  beats_in_flight() > 0
==>
var
  saved_table      : array [EntryId] of Entry;
  saved_cand_free  : EntryMask;
  saved_cand_reuse : EntryMask;
  saved_prev_used  : EntryMask;
  saved_allocated  : boolean;
  saved_released   : boolean;
  saved_p          : Beat;
  saved_a          : Beat;
  saved_park       : array [ParkIndex] of Beat;
  saved_count      : ParkCount;
  saved_flush_wait : boolean;
  saved_sweep      : boolean;
  cycles           : 0..DRAIN_CYCLES;
  done             : EntryCount;
  event            : Event;
begin
  saved_table      := table;
  saved_cand_free  := cand_free;
  saved_cand_reuse := cand_reuse;
  saved_prev_used  := prev_used;
  saved_allocated  := allocated_last;
  saved_released   := released;
  saved_p          := stage_p;
  saved_a          := stage_a;
  saved_park       := park;
  saved_count      := park_count;
  saved_flush_wait := flush_wait;
  saved_sweep      := sweep;

  cycles := 0;
  while beats_in_flight() > 0 & cycles < DRAIN_CYCLES do
    done := ENTRIES;
    if !sweep then
      for x: EntryId do
        if done = ENTRIES & table[x].state = PENDING then
          done := x;
        end;
      end;
    end;
    event := NO_EVENT;
    if sweep then
      event := SWEEP_END;
    end;
    step(NO_BEAT, done, head_ready(), event);
    cycles := cycles + 1;
  end;
  assert beats_in_flight() = 0 "beats wait forever";

  table          := saved_table;
  cand_free      := saved_cand_free;
  cand_reuse     := saved_cand_reuse;
  prev_used      := saved_prev_used;
  allocated_last := saved_allocated;
  released       := saved_released;
  stage_p        := saved_p;
  stage_a        := saved_a;
  park           := saved_park;
  park_count     := saved_count;
  flush_wait     := saved_flush_wait;
  sweep          := saved_sweep;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------
invariant "two entries never hold one page pending or translated"
  forall x: EntryId do forall y: EntryId do
    x = y | !live(x) | !live(y) | table[x].page != table[y].page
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
     table[park[i].lanes[l].entry].page = park[i].lanes[l].page &
     table[park[i].lanes[l].entry].in_use &
     table[park[i].lanes[l].entry].youngest >= park[i].seq)
  end end;

invariant "beats keep intake order"
  (forall i: ParkIndex do i >= park_count | park[i].seq = head_seq() + i end) &
  (!stage_a.valid | stage_a.seq = head_seq() + park_count) &
  (!stage_p.valid | stage_p.seq = head_seq() + park_count + (stage_a.valid ? 1 : 0));
