-- Slice pipeline from S5 to S8, replay queue, MSHRs and mapping cache, cycle by cycle

-- One rule firing is one sclk cycle, with the request, L2 ready, fill and
-- invalidate inputs of that cycle as its parameters. Every register's next
-- value is computed from the values at the start of the cycle. S1 to S4 are
-- kept as valid bits only, and a request's page is chosen when it enters S5.
-- The page-table side is left to the miss protocol model: an MSHR may get its
-- fill in any cycle after it is allocated.

const
  MSHRS: 2;
  PAGES: 2;
  WAYS: 2;
  HEAD_DEPTH: 2;
  FILE_DEPTH: 1;
  QUEUE_DEPTH: 3;
  FRONT_STAGES: 4;

  -- Set to use the plan's first rule 9, which frees an MSHR even when a
  -- miss at S7 matches it in that cycle.
  ORIGINAL_RULE_9: false;

type
  mshr_t: 0..MSHRS-1;
  fill_select_t: 0..MSHRS;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  front_t: 1..FRONT_STAGES;
  head_index_t: 0..HEAD_DEPTH-1;
  head_count_t: 0..HEAD_DEPTH;
  file_index_t: 0..FILE_DEPTH-1;
  file_count_t: 0..FILE_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  stage_count_t: 0..7;
  invalidate_count_t: 0..3;

  mshr_state_t: enum { FREE, BUSY, FILLED };

  -- Ghost fields. invalidates: invalidate-all cycles since the data's
  -- page-table request was sent, or since the request read the cache.
  -- fresh: the result is newer than the last invalidate before the lookup.
  -- watched and younger: one request under watch and those behind it.

  way_entry: record
    valid: boolean;
    page: page_t;
    invalidates: invalidate_count_t;
  end;

  mshr_entry: record
    state: mshr_state_t;
    page: page_t;
    stale: boolean;
    waiters: queue_count_t;
    read_error: boolean;
    invalidates: invalidate_count_t;
  end;

  stage_entry: record
    valid: boolean;
    page: page_t;
    hit: boolean;
    fresh: boolean;
    before_write: array [mshr_t] of boolean;
    invalidates: invalidate_count_t;
    watched: boolean;
    younger: boolean;
  end;

  queue_entry: record
    pending: boolean;
    mshr: mshr_t;
    page: page_t;
    fresh: boolean;
    watched: boolean;
    younger: boolean;
  end;

  fill_write_entry: record
    valid: boolean;
    mshr: mshr_t;
    way: way_t;
    page: page_t;
    invalidates: invalidate_count_t;
  end;

var
  front: array [front_t] of boolean;
  s5: stage_entry;
  s6: stage_entry;
  s7: stage_entry;
  s8_valid: boolean;
  head: array [head_index_t] of queue_entry;
  head_count: head_count_t;
  file: array [file_index_t] of queue_entry;
  file_count: file_count_t;
  mshrs: array [mshr_t] of mshr_entry;
  ways: array [way_t] of way_entry;
  lru: way_t;
  fill_write: fill_write_entry;
  watching: boolean;


-- Helpers

function saturate(value: invalidate_count_t; step: boolean): invalidate_count_t;
begin
  if step & value < 3 then
    return value + 1;
  end;
  return value;
end;

function queue_count(): queue_count_t;
begin
  return head_count + file_count;
end;

function queue_has_pending(): boolean;
begin
  return (exists i: head_index_t do i < head_count & head[i].pending end)
    | (exists i: file_index_t do i < file_count & file[i].pending end);
end;

function waiters_in_queue(m: mshr_t): queue_count_t;
var
  total: queue_count_t;
begin
  total := 0;
  for i: head_index_t do
    if i < head_count then
      if head[i].pending then
        if head[i].mshr = m then
          total := total + 1;
        end;
      end;
    end;
  end;
  for i: file_index_t do
    if i < file_count then
      if file[i].pending then
        if file[i].mshr = m then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function free_mshr_count(): queue_count_t;
var
  total: queue_count_t;
begin
  total := 0;
  for m: mshr_t do
    if mshrs[m].state = FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

function busy_stages(): stage_count_t;
var
  total: stage_count_t;
begin
  total := 0;
  for i: front_t do
    if front[i] then
      total := total + 1;
    end;
  end;
  if s5.valid then total := total + 1; end;
  if s6.valid then total := total + 1; end;
  if s7.valid then total := total + 1; end;
  return total;
end;

function matching_mshr(p: page_t): fill_select_t;
begin
  for m: mshr_t do
    if mshrs[m].state != FREE then
      if !mshrs[m].stale & mshrs[m].page = p then
        return m;
      end;
    end;
  end;
  return MSHRS;
end;

procedure clear_stage(var stage: stage_entry);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_mshr(var mshr: mshr_entry);
begin
  undefine mshr;
  mshr.state := FREE;
  mshr.waiters := 0;
end;

procedure clear_way(var way: way_entry);
begin
  undefine way;
  way.valid := false;
end;


-- Reset

startstate
begin
  for i: front_t do
    front[i] := false;
  end;
  clear_stage(s5);
  clear_stage(s6);
  clear_stage(s7);
  s8_valid := false;
  undefine head;
  head_count := 0;
  undefine file;
  file_count := 0;
  for m: mshr_t do
    clear_mshr(mshrs[m]);
  end;
  for w: way_t do
    clear_way(ways[w]);
  end;
  lru := 0;
  undefine fill_write;
  fill_write.valid := false;
  watching := false;
end;


-- One sclk cycle

ruleset
  request: boolean;
  page: page_t;
  watch: boolean;
  out_ready: boolean;
  fill: fill_select_t;
  fill_error: boolean;
  invalidate: boolean
do
  rule "cycle"
    (fill = MSHRS | mshrs[fill].state = BUSY)
    & (fill != MSHRS | !fill_error)
    & (!watch | (!watching & front[FRONT_STAGES]))
    & (page = 0 | front[FRONT_STAGES])
  ==>
  var
    hold: boolean;
    issue: boolean;
    enter_s5: boolean;
    accept: boolean;
    s8_free: boolean;
    head_leaves: boolean;
    direct: boolean;
    to_queue: boolean;
    entry: queue_entry;
    leaving: queue_entry;
    match: fill_select_t;
    joined: fill_select_t;
    allocated: fill_select_t;
    free_now: array [mshr_t] of boolean;
    next_s5: stage_entry;
    next_s6: stage_entry;
    next_s7: stage_entry;
    next_fill_write: fill_write_entry;
    target: way_t;
    found: boolean;
  begin
    -- S8 and the queue head
    s8_free := !s8_valid | out_ready;
    head_leaves := false;
    if head_count > 0 & s8_free then
      if !head[0].pending | mshrs[head[0].mshr].state = FILLED then
        head_leaves := true;
      end;
    end;

    -- S7 decision, rules 1 and 3
    direct := false;
    to_queue := false;
    match := MSHRS;
    joined := MSHRS;
    allocated := MSHRS;
    undefine entry;
    if s7.valid then
      if s7.hit & queue_count() = 0 & s8_free then
        direct := true;
      else
        to_queue := true;
        entry.watched := s7.watched;
        entry.younger := s7.younger;
        if s7.hit then
          entry.pending := false;
          entry.fresh := s7.fresh;
        else
          entry.pending := true;
          entry.page := s7.page;
          match := matching_mshr(s7.page);
          if match != MSHRS then
            joined := match;
            entry.mshr := match;
            entry.fresh := !(mshrs[match].invalidates > s7.invalidates);
          else
            for m: mshr_t do
              if allocated = MSHRS & mshrs[m].state = FREE then
                allocated := m;
              end;
            end;
            assert allocated != MSHRS "miss at S7 found no free MSHR";
            entry.mshr := allocated;
            entry.fresh := true;
          end;
        end;
      end;
    end;

    -- Rule 9
    for m: mshr_t do
      free_now[m] := mshrs[m].state = FILLED
        & mshrs[m].waiters
          = (head_leaves & head[0].pending & head[0].mshr = m ? 1 : 0)
        & !(fill_write.valid & fill_write.mshr = m)
        & !(s6.valid & s6.before_write[m])
        & !(s7.valid & s7.before_write[m])
        & (ORIGINAL_RULE_9 | joined != m);
    end;

    -- Stalls A and C hold S1 to S5, stalls B and E stop S1
    hold := s5.valid
      & (free_mshr_count() <= (s6.valid ? 1 : 0) + (s7.valid ? 1 : 0)
         | fill_write.valid);
    issue := s5.valid & !hold;
    accept := request
      & !hold
      & QUEUE_DEPTH - queue_count() > busy_stages()
      & (queue_has_pending() | queue_count() <= 7 - busy_stages());

    -- Lookup into S6 at the issue edge
    clear_stage(next_s6);
    if issue then
      next_s6 := s5;
      next_s6.hit := false;
      for w: way_t do
        if ways[w].valid then
          if ways[w].page = s5.page then
            next_s6.hit := true;
            next_s6.fresh := ways[w].invalidates = 0;
          end;
        end;
      end;
      for m: mshr_t do
        next_s6.before_write[m] := false;
      end;
      next_s6.invalidates := invalidate ? 1 : 0;
      if !next_s6.hit then
        undefine next_s6.fresh;
      end;
    end;

    next_s7 := s6;
    if s6.valid then
      next_s7.invalidates := saturate(s6.invalidates, invalidate);
      for m: mshr_t do
        next_s7.before_write[m] := s6.before_write[m]
          | (fill_write.valid & fill_write.mshr = m);
      end;
    end;

    -- Front end
    enter_s5 := !hold & front[FRONT_STAGES];
    if hold then
      next_s5 := s5;
    else
      clear_stage(next_s5);
      if enter_s5 then
        next_s5.valid := true;
        next_s5.page := page;
        next_s5.watched := watch;
        next_s5.younger := watching;
      end;
      for i: front_t do
        if i > 1 then
          front[FRONT_STAGES + 2 - i] := front[FRONT_STAGES + 1 - i];
        end;
      end;
      front[1] := accept;
    end;

    -- Queue head to S8
    if head_leaves then
      leaving := head[0];
      for i: head_index_t do
        if i < HEAD_DEPTH - 1 then
          head[i] := head[i + 1];
        end;
      end;
      undefine head[HEAD_DEPTH - 1];
      head_count := head_count - 1;
      if leaving.pending then
        assert mshrs[leaving.mshr].page = leaving.page "waiter served by another page's fill";
        mshrs[leaving.mshr].waiters := mshrs[leaving.mshr].waiters - 1;
      end;
    end;

    -- Register file to head stage, one entry a cycle
    if file_count > 0 & head_count < HEAD_DEPTH then
      head[head_count] := file[0];
      head_count := head_count + 1;
      for i: file_index_t do
        if i < FILE_DEPTH - 1 then
          file[i] := file[i + 1];
        end;
      end;
      undefine file[FILE_DEPTH - 1];
      file_count := file_count - 1;
    end;

    -- S7 write, into the head stage once the file is empty
    if to_queue then
      if file_count = 0 & head_count < HEAD_DEPTH then
        head[head_count] := entry;
        head_count := head_count + 1;
      else
        assert file_count < FILE_DEPTH "replay queue overflow";
        file[file_count] := entry;
        file_count := file_count + 1;
      end;
    end;

    -- Order and data checks at S8
    if head_leaves | direct then
      assert !(head_leaves & direct) "two requests into S8";
      if direct then
        leaving.fresh := s7.fresh;
        leaving.watched := s7.watched;
        leaving.younger := s7.younger;
      end;
      assert leaving.fresh "request left with data older than its last invalidate";
      if leaving.younger then
        assert !watching "request left ahead of an older one";
      end;
      if leaving.watched then
        watching := false;
        if next_s5.valid then next_s5.younger := false; end;
        if next_s6.valid then next_s6.younger := false; end;
        if next_s7.valid then next_s7.younger := false; end;
        for i: head_index_t do
          if i < head_count then head[i].younger := false; end;
        end;
        for i: file_index_t do
          if i < file_count then file[i].younger := false; end;
        end;
      end;
      s8_valid := true;
    else
      s8_valid := s8_valid & !out_ready;
    end;
    if watch & enter_s5 then
      watching := true;
    end;

    -- MSHR join, allocation and release
    if joined != MSHRS then
      mshrs[joined].waiters := mshrs[joined].waiters + 1;
    end;
    for m: mshr_t do
      if free_now[m] then
        clear_mshr(mshrs[m]);
      end;
    end;
    if allocated != MSHRS then
      mshrs[allocated].state := BUSY;
      mshrs[allocated].page := s7.page;
      mshrs[allocated].stale := false;
      mshrs[allocated].waiters := 1;
      undefine mshrs[allocated].read_error;
      mshrs[allocated].invalidates := 0;
    end;

    -- Fill arrival, rules 6 and 10. An invalidate in this cycle cancels the
    -- cache write, because the entry may be older than the invalidate.
    undefine next_fill_write;
    next_fill_write.valid := false;
    if fill != MSHRS then
      mshrs[fill].state := FILLED;
      mshrs[fill].read_error := fill_error;
      if !mshrs[fill].stale & !fill_error & !invalidate then
        found := false;
        for w: way_t do
          if !found & !ways[w].valid then
            found := true;
            target := w;
          end;
        end;
        if !found then
          target := lru;
        end;
        next_fill_write.valid := true;
        next_fill_write.mshr := fill;
        next_fill_write.way := target;
        next_fill_write.page := mshrs[fill].page;
        next_fill_write.invalidates := mshrs[fill].invalidates;
      end;
    end;

    -- Cache write, Stall C cycle
    if fill_write.valid then
      for w: way_t do
        if w != fill_write.way & ways[w].valid then
          assert ways[w].page != fill_write.page "page cached in two ways";
        end;
      end;
      ways[fill_write.way].valid := true;
      ways[fill_write.way].page := fill_write.page;
      ways[fill_write.way].invalidates := fill_write.invalidates;
      lru := (fill_write.way = 0 ? 1 : 0);
    elsif issue & next_s6.hit then
      for w: way_t do
        if ways[w].valid then
          if ways[w].page = s5.page then
            lru := (w = 0 ? 1 : 0);
          end;
        end;
      end;
    end;
    fill_write := next_fill_write;

    -- Rule 12
    if invalidate then
      for w: way_t do
        clear_way(ways[w]);
      end;
      for m: mshr_t do
        if mshrs[m].state != FREE & m != allocated then
          mshrs[m].stale := true;
          mshrs[m].invalidates := saturate(mshrs[m].invalidates, true);
        end;
      end;
    end;

    s5 := next_s5;
    s6 := next_s6;
    s7 := next_s7;
  end;
end;


-- Ownership

invariant "one live MSHR per page"
  forall m: mshr_t do
    forall n: mshr_t do
      m = n
      | mshrs[m].state = FREE
      | mshrs[n].state = FREE
      | mshrs[m].stale
      | mshrs[n].stale
      | mshrs[m].page != mshrs[n].page
    end
  end;

invariant "every waiter has its MSHR"
  forall m: mshr_t do
    mshrs[m].waiters = waiters_in_queue(m)
    & (mshrs[m].state != FREE | waiters_in_queue(m) = 0)
  end;

invariant "one way per page"
  !(ways[0].valid & ways[1].valid) | ways[0].page != ways[1].page;


-- Progress: from every state, the slice can drain completely

liveness "slice drains"
  busy_stages() = 0
  & !s8_valid
  & queue_count() = 0
  & !fill_write.valid
  & forall m: mshr_t do mshrs[m].state = FREE end;


-- Review case: the only waiter of an error fill is at the head while a
-- new miss to its page is in S7

cover "error fill, last waiter at head, new miss at S7"
  head_count > 0
  & head[0].pending
  & mshrs[head[0].mshr].state = FILLED
  & mshrs[head[0].mshr].read_error
  & mshrs[head[0].mshr].waiters = 1
  & s7.valid
  & !s7.hit
  & s7.page = mshrs[head[0].mshr].page
  & s8_valid;

cover "miss at S7 read the cache before a fill was written"
  s7.valid & !s7.hit & exists m: mshr_t do s7.before_write[m] end;

cover "fill write and invalidate pending together"
  fill_write.valid & exists m: mshr_t do mshrs[m].state != FREE & mshrs[m].stale end;
