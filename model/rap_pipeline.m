-- One lane's well pipeline of rap, cycle by cycle

const
  WELLS: 2;
  PAGE_RECORDS: 2;
  SEGMENT_PAGES: 2;
  REPLAY_DEPTH: 3;
  OBSERVED_WELL: 0;

  CAUSE_NONE: 0;
  CAUSE_SPARE: 1;
  CAUSE_PAIR: 2;
  CAUSE_LINK: 3;
  CAUSE_CLOSE: 4;

  -- Planted fault (0 is the design as specified):
  -- 1 a stalled update holds the pipeline instead of cancelling and replaying
  BUG: 0;

type
  well_t: 0..WELLS-1;
  fill_t: 0..PAGE_RECORDS-1;
  pages_t: 0..SEGMENT_PAGES-1;
  tag_t: 0..2;
  count_t: 0..PAGE_RECORDS*SEGMENT_PAGES;
  slot_t: 0..REPLAY_DEPTH;

  -- the tail page is left out: pages belong to the ownership model
  word_t: record
    open: boolean;
    fill: fill_t;
    pending: tag_t;
    pages: pages_t;
  end;

  kind_t: enum { EMPTY, EVENT, STEP };

  -- an event, or a sweep step for the well
  item_t: record
    kind: kind_t;
    well: well_t;
    tag: tag_t;
    eor: boolean;
  end;

  staged_t: record
    item: item_t;
    data: word_t;
  end;

  bypass_t: record
    valid: boolean;
    well: well_t;
    word: word_t;
  end;

var
  sram: array [well_t] of word_t;

  -- read stage, read data register, update stage
  read_stage: item_t;
  data_stage: staged_t;
  update_stage: staged_t;

  -- updates written at the last edge and at the one before
  bypass_new: bypass_t;
  bypass_old: bypass_t;

  replay: array [0..REPLAY_DEPTH-1] of item_t;
  replay_count: slot_t;

  sweeping: boolean;
  sweep_next: 0..WELLS;

  -- checker: the word of each well as the sequential rules give it, records written
  -- in the open segment, and the marks of the observed well (0* 1 0* 2 0*)
  golden: array [well_t] of word_t;
  written: array [well_t] of count_t;
  sent: tag_t;
  received: tag_t;

procedure clear_item(var item: item_t);
begin
  undefine item;
  item.kind := EMPTY;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.open := false;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.open != b.open then return false; end;
  if !a.open then return true; end;
  if a.fill != b.fill | a.pages != b.pages then return false; end;
  if a.fill % 2 = 0 then return a.pending = b.pending; end;
  return true;
end;

-- Stall causes: no spare page when the update takes a page, a full pair queue when it
-- writes a pair or half word, a full link-write queue when it takes a page, and a full
-- close buffer when it closes the segment.
function stalls(item: item_t; w: word_t; cause: 0..4): boolean;
var
  takes_page: boolean;
  writes: boolean;
  closes: boolean;
  fill: fill_t;
  pages: pages_t;
begin
  if item.kind = STEP then
    takes_page := false;
    writes := w.open & w.fill % 2 = 0;
    closes := w.open;
  else
    takes_page := !w.open | w.fill = PAGE_RECORDS - 1;
    fill := takes_page ? 0 : w.fill + 1;
    if !w.open then
      pages := 0;
    elsif takes_page then
      pages := w.pages + 1;
    else
      pages := w.pages;
    end;
    closes := item.eor | (fill = PAGE_RECORDS - 1 & pages = SEGMENT_PAGES - 1);
    writes := fill % 2 = 1 | (closes & fill % 2 = 0);
  end;
  switch cause
    case CAUSE_SPARE, CAUSE_LINK: return takes_page;
    case CAUSE_PAIR: return writes;
    case CAUSE_CLOSE: return closes;
  else
    return false;
  end;
end;

function in_flight(): 0..REPLAY_DEPTH+3;
var n: 0..REPLAY_DEPTH+3;
begin
  n := replay_count;
  if read_stage.kind = EVENT then n := n + 1; end;
  if data_stage.item.kind = EVENT then n := n + 1; end;
  if update_stage.item.kind = EVENT then n := n + 1; end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return read_stage.kind = EMPTY & data_stage.item.kind = EMPTY & update_stage.item.kind = EMPTY;
end;

-- The update stage takes the newer matching bypass word, else its read data.
function merged_word(): word_t;
begin
  if bypass_new.valid & bypass_new.well = update_stage.item.well then
    return bypass_new.word;
  elsif bypass_old.valid & bypass_old.well = update_stage.item.well then
    return bypass_old.word;
  else
    return update_stage.data;
  end;
end;

procedure deliver(w: well_t; t: tag_t);
begin
  written[w] := written[w] + 1;
  if w = OBSERVED_WELL then
    if t = 1 then
      assert received = 0 "record written twice or out of order";
      received := 1;
    elsif t = 2 then
      assert received = 1 "record written twice or out of order";
      received := 2;
    end;
  else
    assert t = 0 "record written for another well";
  end;
end;

procedure close_word(w: well_t; var word: word_t);
begin
  if word.fill % 2 = 0 then
    deliver(w, word.pending);
  end;
  assert written[w] = word.pages * PAGE_RECORDS + word.fill + 1 "close entry counts other records";
  written[w] := 0;
  clear_word(word);
end;

-- Segment rules of one update; its pair and half-word writes go to the checker
procedure update(item: item_t; var word: word_t);
begin
  if item.kind = STEP then
    if word.open then
      close_word(item.well, word);
    end;
    return;
  end;

  if !word.open then
    word.open := true;
    word.fill := 0;
    word.pending := item.tag;
    word.pages := 0;
  elsif word.fill = PAGE_RECORDS - 1 then
    word.fill := 0;
    word.pending := item.tag;
    word.pages := word.pages + 1;
  else
    word.fill := word.fill + 1;
    if word.fill % 2 = 1 then
      deliver(item.well, word.pending);
      deliver(item.well, item.tag);
      undefine word.pending;
    else
      word.pending := item.tag;
    end;
  end;

  if item.eor | (word.fill = PAGE_RECORDS - 1 & word.pages = SEGMENT_PAGES - 1) then
    close_word(item.well, word);
  end;
end;

procedure push_front(item: item_t);
begin
  if item.kind = EVENT then
    assert replay_count < REPLAY_DEPTH "replay buffer overflows";
    for i := REPLAY_DEPTH - 1 to 1 by -1 do
      if i <= replay_count then
        replay[i] := replay[i - 1];
      end;
    end;
    replay[0] := item;
    replay_count := replay_count + 1;
  end;
end;

function marks_inside(t: tag_t): count_t;
var n: count_t;
begin
  n := 0;
  if golden[OBSERVED_WELL].open & golden[OBSERVED_WELL].fill % 2 = 0 then
    if golden[OBSERVED_WELL].pending = t then n := n + 1; end;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay[i].well = OBSERVED_WELL & replay[i].tag = t then n := n + 1; end;
  end;
  if read_stage.kind = EVENT & read_stage.well = OBSERVED_WELL & read_stage.tag = t then n := n + 1; end;
  if data_stage.item.kind = EVENT & data_stage.item.well = OBSERVED_WELL & data_stage.item.tag = t then
    n := n + 1;
  end;
  if update_stage.item.kind = EVENT & update_stage.item.well = OBSERVED_WELL & update_stage.item.tag = t then
    n := n + 1;
  end;
  return n;
end;

startstate "reset"
begin
  for w: well_t do
    clear_word(sram[w]);
    clear_word(golden[w]);
    written[w] := 0;
  end;
  clear_item(read_stage);
  clear_item(data_stage.item);
  undefine data_stage.data;
  clear_item(update_stage.item);
  undefine update_stage.data;
  undefine bypass_new;
  bypass_new.valid := false;
  undefine bypass_old;
  bypass_old.valid := false;
  undefine replay;
  replay_count := 0;
  sweeping := false;
  undefine sweep_next;
  sent := 0;
  received := 0;
end;

-- One clock edge. The choices are the lane's inputs in this cycle: a new event, a stall cause
-- for the update, a read that meets a write of its well at the same edge (either value), a
-- sweep start, and a replay held back while its cause has not cleared.
ruleset offer: boolean; w: well_t; t: tag_t; eor: boolean; cause: 0..4; late: boolean;
        start: boolean; hold: boolean do
  rule "clock edge"
    (offer | (w = 0 & t = 0 & !eor))
    & (t = 0 | (w = OBSERVED_WELL & t = sent + 1))
    & (!offer | (replay_count = 0 & !sweeping & !start & cause = CAUSE_NONE))
    & (cause = CAUSE_NONE | update_stage.item.kind != EMPTY & stalls(update_stage.item, merged_word(), cause))
    & (!late | read_stage.kind != EMPTY & update_stage.item.kind != EMPTY & cause = CAUSE_NONE & !start
               & read_stage.well = update_stage.item.well)
    & (!start | !sweeping)
    & (!hold | replay_count > 0 & !sweeping & !start)
  ==>
  var
    word: word_t;
    completed: bypass_t;
    read_data: word_t;
    stall: boolean;
    cancel: boolean;
    frozen: boolean;
    next: item_t;
  begin
    stall := cause != CAUSE_NONE;

    -- update stage
    undefine completed;
    completed.valid := false;
    cancel := false;
    frozen := false;
    if update_stage.item.kind != EMPTY then
      if start & update_stage.item.kind = EVENT then
        cancel := true;
      elsif stall then
        if BUG = 1 then
          frozen := true;
        else
          cancel := true;
        end;
      else
        word := merged_word();
        assert same_word(word, golden[update_stage.item.well]) "update merged a stale word";
        update(update_stage.item, word);
        golden[update_stage.item.well] := word;
        completed.valid := true;
        completed.well := update_stage.item.well;
        completed.word := word;
      end;
    elsif start then
      cancel := true;
    end;

    -- read captured at this edge; a write of the same well at this edge leaves it undefined
    if read_stage.kind != EMPTY then
      if late then
        read_data := completed.word;
      else
        read_data := sram[read_stage.well];
      end;
    else
      undefine read_data;
    end;
    if completed.valid then
      sram[completed.well] := completed.word;
    end;

    if frozen then
      -- the held pipeline keeps its stages while the bypass window moves on
      bypass_old := bypass_new;
      undefine bypass_new;
      bypass_new.valid := false;
    elsif cancel then
      -- the cancelled event and the two younger ones go back, oldest first
      if update_stage.item.kind = STEP then
        sweep_next := update_stage.item.well;
      end;
      if start & !sweeping then
        sweeping := true;
        sweep_next := 0;
      end;
      push_front(read_stage);
      push_front(data_stage.item);
      push_front(update_stage.item);
      clear_item(read_stage);
      clear_item(data_stage.item);
      undefine data_stage.data;
      clear_item(update_stage.item);
      undefine update_stage.data;
      bypass_old := bypass_new;
      bypass_new := completed;
    else
      -- next item into the read stage
      clear_item(next);
      if sweeping then
        if sweep_next < WELLS then
          next.kind := STEP;
          next.well := sweep_next;
          sweep_next := sweep_next + 1;
        end;
      elsif replay_count > 0 then
        if !hold then
          next := replay[0];
          for i: 0..REPLAY_DEPTH-2 do
            replay[i] := replay[i + 1];
          end;
          undefine replay[REPLAY_DEPTH - 1];
          replay_count := replay_count - 1;
        end;
      elsif offer then
        next.kind := EVENT;
        next.well := w;
        next.tag := t;
        next.eor := eor;
        if t != 0 then sent := t; end;
      end;

      update_stage := data_stage;
      data_stage.item := read_stage;
      data_stage.data := read_data;
      read_stage := next;
      bypass_old := bypass_new;
      bypass_new := completed;

      -- the buffer replays once the last sweep step has left the update stage
      if sweeping & sweep_next = WELLS & pipeline_empty() then
        sweeping := false;
        undefine sweep_next;
      end;
    end;
  end;
end;

-- Properties

invariant "sram agrees with the sequential rules when idle"
  !pipeline_empty() | forall w: well_t do same_word(sram[w], golden[w]) endforall;

invariant "at most three events in flight"
  in_flight() <= REPLAY_DEPTH;

invariant "records of the observed well are written once"
  marks_inside(1) + (received >= 1 ? 1 : 0) = (sent >= 1 ? 1 : 0)
  & marks_inside(2) + (received >= 2 ? 1 : 0) = (sent >= 2 ? 1 : 0);

liveness "every state can reach an idle lane"
  pipeline_empty() & replay_count = 0 & !sweeping;
