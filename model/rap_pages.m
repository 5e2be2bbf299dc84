-- Page ownership protocol of rap: lanes, allocator, link table, completion queues and drainer

const
  LANES: 2;
  WELLS: 2;
  PAGES: 4;
  OBSERVED_LANE: 0;
  OBSERVED_WELL: 0;
  QUIET_LANE: 1;
  SPARES: 2;

  -- Planted faults, one at a time (0 is the design as specified):
  -- 1 a pop ignores the two-edge rule after a free write
  -- 2 the page-exhaustion sweep runs in the waiting lane only
  -- 3 the sweep queues behind the waiting event instead of withdrawing it
  -- 4 a close enters its queue before its link write is done
  -- 5 a free write is issued while a pop is in flight
  BUG: 0;

type
  lane_t: 0..LANES-1;
  well_t: 0..WELLS-1;
  page_t: scalarset(PAGES);
  count_t: 0..PAGES;
  tally_t: 0..63;
  tag_t: 0..1;
  index_t: 0..1;

  -- A page holds one record and a segment at most two pages, so an open segment is always
  -- a single page and its second record closes it. A link entry keeps only its link and head
  -- flag, since the walk is checked against the segment itself.
  entry_t: record
    link: page_t;
    head: boolean;
  end;

  close_t: record
    tail: page_t;
    head: page_t;
    pages: index_t;
    well: well_t;
  end;

  lane_state_t: record
    quiet: boolean;

    event_valid: boolean;
    event_well: well_t;
    event_tag: tag_t;
    event_eor: boolean;

    spare_count: 0..SPARES;
    spare: array [0..SPARES-1] of page_t;

    open: array [well_t] of boolean;
    tail: array [well_t] of page_t;

    link_valid: boolean;
    link_page: page_t;
    link_entry: entry_t;

    -- one entry stands for the close buffer and the completion queue
    close_valid: boolean;
    close: close_t;
    links_ahead: boolean;
    queued: boolean;

    sweeping: boolean;
    sweep_well: well_t;
  end;

  free_write_t: enum { WRITE_NONE, WRITE_QUEUED };

var
  lanes: array [lane_t] of lane_state_t;
  link_table: array [page_t] of entry_t;
  bank: array [page_t] of tag_t;

  -- allocator; the pages never used since reset stand for its counter
  fresh: array [page_t] of boolean;
  free_head: page_t;
  free_length: count_t;
  prefetch_valid: boolean;
  prefetch: page_t;
  pop_busy: boolean;
  pop_page: page_t;
  free_write: free_write_t;
  free_write_page: page_t;
  free_write_link: page_t;

  -- drainer and the freed chain on its way to the allocator (tail first)
  drain_busy: boolean;
  drain_lane: lane_t;
  drain_segment: close_t;
  chain_valid: boolean;
  chain_count: 1..2;
  chain: array [index_t] of page_t;

  -- One record of the observed well, chosen by the checker, is marked. Since the choice is
  -- free, a record lost, doubled or sent in another well's packet shows up on the mark.
  sent: tag_t;
  received: tag_t;

-- Derived signals

function free_count(): count_t;
var n: count_t;
begin
  n := free_length;
  for p: page_t do
    if fresh[p] then n := n + 1; end;
  end;
  if prefetch_valid then n := n + 1; end;
  return n;
end;

function counter_empty(): boolean;
begin
  return forall p: page_t do !fresh[p] endforall;
end;

function page_wait(l: lane_t): boolean;
begin
  return lanes[l].event_valid & lanes[l].spare_count = 0 & !lanes[l].sweeping;
end;

function prefetch_room(): boolean;
begin
  return !prefetch_valid & !pop_busy;
end;

function drained(): boolean;
begin
  for l: lane_t do
    if lanes[l].event_valid | lanes[l].sweeping | lanes[l].close_valid | lanes[l].link_valid then
      return false;
    end;
  end;
  return !drain_busy & !chain_valid & !pop_busy & free_write = WRITE_NONE;
end;

-- A sweep that starts must have a page to free: an open segment in a lane that sweeps, or
-- a page already on its way back to the allocator.
function sweep_can_free(): boolean;
begin
  for l: lane_t do
    if lanes[l].sweeping | BUG != 2 | page_wait(l) then
      for w: well_t do
        if lanes[l].open[w] then return true; end;
      end;
    end;
    if lanes[l].close_valid then return true; end;
  end;
  return drain_busy | chain_valid | pop_busy | free_write != WRITE_NONE;
end;

-- Every event takes a page, so the update needs a spare and room in the link-write queue,
-- and room in the close buffer when the segment closes.
function can_apply(l: lane_t): boolean;
begin
  alias lane: lanes[l] do
    if lane.spare_count = 0 | lane.link_valid then return false; end;
    if (lane.event_eor | lane.open[lane.event_well]) & lane.close_valid then return false; end;
  end;
  return true;
end;

procedure close_segment(l: lane_t; w: well_t; head: page_t; pages: index_t);
begin
  alias lane: lanes[l] do
    lane.close_valid := true;
    lane.close.tail := lane.tail[w];
    lane.close.pages := pages;
    lane.close.well := w;
    if pages > 0 then
      lane.close.head := head;
    else
      undefine lane.close.head;
    end;
    lane.links_ahead := lane.link_valid;
    lane.queued := BUG = 4 | !lane.link_valid;
    lane.open[w] := false;
    undefine lane.tail[w];
  end;
end;

procedure apply_event(l: lane_t);
var
  w: well_t;
  s: page_t;
  previous: page_t;
begin
  alias lane: lanes[l] do
    w := lane.event_well;
    s := lane.spare[0];
    if lane.spare_count = 2 then
      lane.spare[0] := lane.spare[1];
      undefine lane.spare[1];
    else
      undefine lane.spare[0];
    end;
    lane.spare_count := lane.spare_count - 1;
    assert isundefined(bank[s]) "record written over a live page";
    bank[s] := lane.event_tag;
    lane.link_valid := true;
    lane.link_page := s;
    if lane.open[w] then
      previous := lane.tail[w];
      lane.link_entry.link := previous;
      lane.link_entry.head := false;
      lane.tail[w] := s;
      close_segment(l, w, previous, 1);
    else
      -- the link of a head page is whatever the word last held and is never read
      undefine lane.link_entry.link;
      lane.link_entry.head := true;
      lane.open[w] := true;
      lane.tail[w] := s;
      if lane.event_eor then
        close_segment(l, w, s, 0);
      end;
    end;
    lane.event_valid := false;
    undefine lane.event_well;
    undefine lane.event_tag;
    undefine lane.event_eor;
  end;
end;

-- Page ownership over the nine owners

function owners(p: page_t): tally_t;
var
  n: tally_t;
  q: page_t;
begin
  n := 0;

  -- counter range
  if fresh[p] then n := n + 1; end;

  -- free list, as its links will read once the free write has landed
  if free_length > 0 then
    q := free_head;
    for k: 1..PAGES do
      if k <= free_length then
        if q = p then n := n + 1; end;
        if k < free_length then
          if free_write != WRITE_NONE & q = free_write_page then
            if isundefined(free_write_link) then return 63; end;
            q := free_write_link;
          else
            if isundefined(link_table[q].link) then return 63; end;
            q := link_table[q].link;
          end;
        end;
      end;
    end;
  end;

  -- prefetch queue
  if prefetch_valid & prefetch = p then n := n + 1; end;

  -- spare queues, open segments, close buffers and completion queues
  for l: lane_t do
    alias lane: lanes[l] do
      for i: 0..SPARES-1 do
        if i < lane.spare_count & lane.spare[i] = p then n := n + 1; end;
      end;
      for w: well_t do
        if lane.open[w] & lane.tail[w] = p then n := n + 1; end;
      end;
      if lane.close_valid then
        if lane.close.tail = p then n := n + 1; end;
        if lane.close.pages > 0 & lane.close.head = p then n := n + 1; end;
      end;
    end;
  end;

  -- drainer and waiting chain
  if drain_busy then
    if drain_segment.tail = p then n := n + 1; end;
    if drain_segment.pages > 0 & drain_segment.head = p then n := n + 1; end;
  end;
  if chain_valid then
    for i: index_t do
      if i < chain_count & chain[i] = p then n := n + 1; end;
    end;
  end;

  return n;
end;

-- Marks of the observed well still inside the block

function marks_inside(t: tag_t): tally_t;
var n: tally_t;
begin
  n := 0;
  for p: page_t do
    if !isundefined(bank[p]) then
      if bank[p] = t then n := n + 1; end;
    end;
  end;
  alias lane: lanes[OBSERVED_LANE] do
    if lane.event_valid & lane.event_well = OBSERVED_WELL & lane.event_tag = t then n := n + 1; end;
  end;
  return n;
end;

startstate "reset"
begin
  undefine lanes;
  undefine link_table;
  undefine bank;
  for l: lane_t do
    lanes[l].quiet := false;
    lanes[l].event_valid := false;
    lanes[l].spare_count := 0;
    for w: well_t do
      lanes[l].open[w] := false;
    end;
    lanes[l].link_valid := false;
    lanes[l].close_valid := false;
    lanes[l].sweeping := false;
  end;
  for p: page_t do
    fresh[p] := true;
  end;
  undefine free_head;
  free_length := 0;
  prefetch_valid := false;
  undefine prefetch;
  pop_busy := false;
  undefine pop_page;
  free_write := WRITE_NONE;
  undefine free_write_page;
  undefine free_write_link;
  drain_busy := false;
  undefine drain_lane;
  undefine drain_segment;
  chain_valid := false;
  undefine chain_count;
  undefine chain;
  sent := 0;
  received := 0;
end;

-- Lanes

-- An event that can update at once does so; one that cannot is cancelled and replayed
-- until it can, which the model holds as a waiting event. The lane that may go quiet
-- sends no end of read, so its segments close at two records or by a sweep.
ruleset l: lane_t; w: well_t; t: tag_t; eor: boolean do
  rule "lane accepts an event"
    !lanes[l].quiet & !lanes[l].event_valid & !lanes[l].sweeping
    & (t = 0 | (l = OBSERVED_LANE & w = OBSERVED_WELL & sent = 0))
    & (!eor | l != QUIET_LANE)
  ==>
  begin
    lanes[l].event_valid := true;
    lanes[l].event_well := w;
    lanes[l].event_tag := t;
    lanes[l].event_eor := eor;
    if t != 0 then sent := t; end;
    if can_apply(l) then
      apply_event(l);
    end;
  end;
end;

ruleset l: lane_t do
  rule "lane goes quiet for good"
    l = QUIET_LANE & !lanes[l].quiet
  ==>
  begin
    lanes[l].quiet := true;
  end;

  rule "lane replays its event"
    lanes[l].event_valid & !lanes[l].sweeping & can_apply(l)
  ==>
  begin
    apply_event(l);
  end;

  rule "lane sweeps a well"
    lanes[l].sweeping
    & (BUG != 3 | !lanes[l].event_valid)
    & (!lanes[l].open[lanes[l].sweep_well] | !lanes[l].close_valid)
  ==>
  begin
    alias lane: lanes[l] do
      if lane.open[lane.sweep_well] then
        close_segment(l, lane.sweep_well, lane.tail[lane.sweep_well], 0);
      end;
      if lane.sweep_well = WELLS - 1 then
        lane.sweeping := false;
        undefine lane.sweep_well;
      else
        lane.sweep_well := lane.sweep_well + 1;
      end;
    end;
  end;

  -- The free write has priority on link port 0.
  rule "link port writes a lane entry"
    lanes[l].link_valid & free_write != WRITE_QUEUED
  ==>
  begin
    alias lane: lanes[l] do
      link_table[lane.link_page] := lane.link_entry;
      lane.link_valid := false;
      undefine lane.link_page;
      undefine lane.link_entry;
      if lane.close_valid then
        lane.links_ahead := false;
        lane.queued := true;
      end;
    end;
  end;

  rule "allocator grants a page"
    prefetch_valid & lanes[l].spare_count < SPARES
  ==>
  begin
    lanes[l].spare[lanes[l].spare_count] := prefetch;
    lanes[l].spare_count := lanes[l].spare_count + 1;
    prefetch_valid := false;
    undefine prefetch;
  end;

  rule "drainer takes a closed segment"
    !drain_busy & lanes[l].close_valid & lanes[l].queued
  ==>
  begin
    drain_busy := true;
    drain_lane := l;
    drain_segment := lanes[l].close;
    lanes[l].close_valid := false;
    undefine lanes[l].close;
    undefine lanes[l].links_ahead;
    undefine lanes[l].queued;
  end;
end;

-- Allocator

ruleset p: page_t do
  rule "allocator refills from the counter"
    prefetch_room() & !chain_valid & fresh[p]
  ==>
  begin
    prefetch_valid := true;
    prefetch := p;
    fresh[p] := false;
  end;
end;

rule "allocator starts a pop"
  prefetch_room() & !chain_valid & counter_empty() & free_length > 0
  & (BUG = 1 | free_write = WRITE_NONE)
==>
begin
  pop_busy := true;
  pop_page := free_head;
end;

-- A pop reads the link of its page: the landed value, or any page at all when the link was
-- never written.
ruleset next: page_t do
  rule "pop returns"
    pop_busy
    & (free_length = 1 & next = pop_page
       | free_length > 1
         & (!isundefined(link_table[pop_page].link) & link_table[pop_page].link = next
            | isundefined(link_table[pop_page].link)))
  ==>
  begin
    prefetch_valid := true;
    prefetch := pop_page;
    undefine link_table[pop_page];
    free_length := free_length - 1;
    if free_length = 0 then
      undefine free_head;
    else
      free_head := next;
    end;
    pop_busy := false;
    undefine pop_page;
  end;
end;

-- Pages go into the prefetch queue as far as there is room, and the rest of the chain,
-- which still ends at the head page, is threaded onto the free list with one write.
rule "allocator takes a freed chain"
  chain_valid & free_write = WRITE_NONE & (BUG = 5 | !pop_busy)
==>
var
  moved: 0..1;
begin
  moved := 0;
  if prefetch_room() then
    prefetch_valid := true;
    prefetch := chain[0];
    undefine link_table[chain[0]];
    moved := 1;
  end;
  if moved < chain_count then
    free_write := WRITE_QUEUED;
    free_write_page := chain[chain_count - 1];
    if free_length > 0 then
      free_write_link := free_head;
    else
      undefine free_write_link;
    end;
    free_head := chain[moved];
    free_length := free_length + chain_count - moved;
  end;
  chain_valid := false;
  undefine chain_count;
  undefine chain;
end;

-- The two edges after the capture are taken together with it: a pop never starts between them.
rule "link port captures the free write"
  free_write = WRITE_QUEUED
==>
begin
  undefine link_table[free_write_page];
  if !isundefined(free_write_link) then
    link_table[free_write_page].link := free_write_link;
  end;
  free_write := WRITE_NONE;
  undefine free_write_page;
  undefine free_write_link;
end;

-- Drainer

rule "drainer walks and streams the segment"
  drain_busy & !chain_valid
==>
var
  e: entry_t;
  list: array [index_t] of page_t;
  p: page_t;
  t: tag_t;
begin
  undefine list;
  if drain_segment.pages > 0 then
    e := link_table[drain_segment.tail];
    assert !isundefined(e.head) "walk read an entry never written";
    assert !e.head "walk read the entry of a head page";
    assert !isundefined(e.link) "walk read an undefined link";
    assert e.link = drain_segment.head "walk found the wrong page";
    list[0] := e.link;
    list[1] := drain_segment.tail;
  else
    list[0] := drain_segment.tail;
  end;

  for i: index_t do
    if i <= drain_segment.pages then
      p := list[i];
      assert !isundefined(bank[p]) "page read before its record was written";
      t := bank[p];
      if drain_lane = OBSERVED_LANE & drain_segment.well = OBSERVED_WELL then
        if t = 1 then
          assert received = 0 "record left twice";
          received := 1;
        end;
      else
        assert t = 0 "record left in another well's packet";
      end;
      undefine bank[p];
      undefine link_table[p].head;
    end;
  end;

  chain_valid := true;
  chain_count := drain_segment.pages + 1;
  undefine chain;
  for i: index_t do
    if i <= drain_segment.pages then
      chain[i] := list[drain_segment.pages - i];
    end;
  end;
  drain_busy := false;
  undefine drain_lane;
  undefine drain_segment;
end;

-- Sweep

rule "allocator starts the page-exhaustion sweep"
  free_count() = 0
  & (exists l: lane_t do page_wait(l) endexists)
  & (exists l: lane_t do !lanes[l].sweeping & (BUG != 2 | page_wait(l)) endexists)
==>
begin
  assert sweep_can_free() "sweep can free no page while a lane waits for one";
  for l: lane_t do
    if !lanes[l].sweeping & (BUG != 2 | page_wait(l)) then
      lanes[l].sweeping := true;
      lanes[l].sweep_well := 0;
    end;
  end;
end;

rule "block is drained"
  drained() & lanes[QUIET_LANE].quiet
==>
begin
end;

-- Properties

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 endforall;

invariant "the marked record leaves once"
  marks_inside(1) + received = sent;

-- Rumur's liveness check does not finish at this size. A deadlock shows instead as a state
-- with no enabled rule (checked with --deadlock-detection stuck), and the one cycle that
-- avoids drained, sweeps that can free nothing, as the assertion in the sweep start.
