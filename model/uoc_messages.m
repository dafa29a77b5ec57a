-- Messages between the decoders, the instruction cache, the fill partition and one bank.

-- Lines A (0) and B (1) share instruction-cache index 0 and page 0, and
-- their windows fall into one bank set of two ways. Each rule moves one
-- message, so any interleaving of the fill, kill, invalidate, clear and
-- write steps is explored.

const
  QUEUE_DEPTH: 2;
  PIPE_DEPTH: 2;
  DECODE_LIMIT: 4;
  SNOOP_LIMIT: 1;
  REPLACE_LIMIT: 2;
  PAGE_LIMIT: 1;

  -- DECISIONS
  EVICT_FIRST: true;          -- a line's eviction is accepted before fills and snoops of the line that replaced it
  SNOOP_BEFORE_EVICT: true;   -- a line's eviction is not presented while a snoop of it waits on the port
  DROP_DECODES: true;         -- decoders drop decodes of a line when its snoop or eviction is presented
  KILL_HELD_FILL: true;       -- the kill marks a fill held on the port
  HOLD_FILL: true;            -- fills of the index wait before the entry from acceptance to clear

type
  line_t: 0..1;
  way_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;
  decode_count_t: 0..DECODE_LIMIT;
  snoop_count_t: 0..SNOOP_LIMIT;
  replace_count_t: 0..REPLACE_LIMIT;
  page_count_t: 0..PAGE_LIMIT;

  phase_t: enum { IDLE_PHASE, KILLING, READING, CLEARING, INV_WAIT, WALKING };
  op_t: enum { SNOOP_OP, EVICT_OP };

  copy_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    entered: boolean;      -- its way bit is in the inclusion entry
    pre_snoop: boolean;    -- existed when the snoop on the port was presented
    pre_evict: boolean;    -- existed when the eviction on the port was presented
    old_snoop: boolean;    -- belongs to the request in the snoop slot
    old_evict: boolean;    -- belongs to the request in the evict slot
    stale: boolean;        -- its request has completed, so it must never hit
  end;

  port_t: record
    valid: boolean;
    line: line_t;
    page: boolean;
  end;

  slot_t: record
    phase: phase_t;
    page: boolean;
    line: line_t;
  end;

  mask_t: array [way_t] of boolean;

var
  -- ENVIRONMENT
  resident: line_t;               -- line held at index 0
  evict_waiting: boolean;         -- eviction queued inside the instruction cache
  evict_line: line_t;
  decode: copy_t;                 -- decoded fill not yet presented
  decodes: decode_count_t;
  snoops: snoop_count_t;
  replaces: replace_count_t;
  pages: page_count_t;

  -- PORTS
  fill_port: copy_t;
  port_killed: boolean;
  snoop_port: port_t;
  evict_port: port_t;

  -- FILL PARTITION
  pipe: array [pipe_index_t] of copy_t;
  pipe_count: pipe_count_t;
  rr: way_t;
  entry: mask_t;
  slot: array [op_t] of slot_t;
  inv_msg: boolean;
  inv_mask: mask_t;
  walk_done_msg: boolean;

  -- BANK
  queue: array [queue_index_t] of copy_t;
  queue_count: queue_count_t;
  between: copy_t;                -- write between W1 and W2
  ways: array [way_t] of copy_t;
  walking: boolean;


-- HELPERS

procedure clear_copy(var c: copy_t);
begin
  undefine c;
  c.valid := false;
end;

function copy_of(c: copy_t; l: line_t; page: boolean): boolean;
begin
  return c.valid & (page | c.line = l);
end;

procedure mark_pre(var c: copy_t; o: op_t; l: line_t; page: boolean);
begin
  if copy_of(c, l, page) then
    if o = SNOOP_OP then c.pre_snoop := true; else c.pre_evict := true; end;
  end;
end;

procedure mark_old(var c: copy_t; o: op_t);
begin
  if c.valid then
    if o = SNOOP_OP then
      c.old_snoop := c.pre_snoop;
      c.pre_snoop := false;
    else
      c.old_evict := c.pre_evict;
      c.pre_evict := false;
    end;
  end;
end;

procedure mark_stale(var c: copy_t; o: op_t);
begin
  if c.valid then
    if o = SNOOP_OP & c.old_snoop then c.stale := true; c.old_snoop := false; end;
    if o = EVICT_OP & c.old_evict then c.stale := true; c.old_evict := false; end;
  end;
end;

procedure for_all_copies_pre(o: op_t; l: line_t; page: boolean);
begin
  mark_pre(decode, o, l, page);
  mark_pre(fill_port, o, l, page);
  for i: pipe_index_t do mark_pre(pipe[i], o, l, page); end;
  for i: queue_index_t do mark_pre(queue[i], o, l, page); end;
  mark_pre(between, o, l, page);
  for w: way_t do mark_pre(ways[w], o, l, page); end;
end;

procedure for_all_copies_old(o: op_t);
begin
  mark_old(decode, o);
  mark_old(fill_port, o);
  for i: pipe_index_t do mark_old(pipe[i], o); end;
  for i: queue_index_t do mark_old(queue[i], o); end;
  mark_old(between, o);
  for w: way_t do mark_old(ways[w], o); end;
end;

procedure for_all_copies_stale(o: op_t);
begin
  mark_stale(decode, o);
  mark_stale(fill_port, o);
  for i: pipe_index_t do mark_stale(pipe[i], o); end;
  for i: queue_index_t do mark_stale(queue[i], o); end;
  mark_stale(between, o);
  for w: way_t do mark_stale(ways[w], o); end;
end;

function line_busy(l: line_t): boolean;
begin
  return (snoop_port.valid & (snoop_port.page | snoop_port.line = l))
       | (evict_port.valid & evict_port.line = l);
end;

function index_held(): boolean;
begin
  -- Every line op here names index 0.
  return (slot[SNOOP_OP].phase != IDLE_PHASE & !slot[SNOOP_OP].page & slot[SNOOP_OP].phase != INV_WAIT)
       | (slot[EVICT_OP].phase != IDLE_PHASE & slot[EVICT_OP].phase != INV_WAIT);
end;

procedure complete(o: op_t);
begin
  for_all_copies_stale(o);
  undefine slot[o];
  slot[o].phase := IDLE_PHASE;
end;

procedure queue_pop();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
  end;
  clear_copy(queue[QUEUE_DEPTH - 1]);
  queue_count := queue_count - 1;
end;

procedure pipe_pop();
begin
  for i: pipe_index_t do
    if i < PIPE_DEPTH - 1 then pipe[i] := pipe[i + 1]; end;
  end;
  clear_copy(pipe[PIPE_DEPTH - 1]);
  pipe_count := pipe_count - 1;
end;

procedure kill(l: line_t; page: boolean);
var keep_pipe: array [pipe_index_t] of copy_t;
    keep_queue: array [queue_index_t] of copy_t;
    n: 0..QUEUE_DEPTH;
begin
  -- fill pipeline
  n := 0;
  for i: pipe_index_t do clear_copy(keep_pipe[i]); end;
  for i: pipe_index_t do
    if pipe[i].valid & !copy_of(pipe[i], l, page) then
      keep_pipe[n] := pipe[i];
      n := n + 1;
    end;
  end;
  pipe := keep_pipe;
  pipe_count := n;

  -- held fill
  if KILL_HELD_FILL & copy_of(fill_port, l, page) then
    port_killed := true;
  end;

  -- bank queue and the write between W1 and W2
  n := 0;
  for i: queue_index_t do clear_copy(keep_queue[i]); end;
  for i: queue_index_t do
    if queue[i].valid & !copy_of(queue[i], l, page) then
      keep_queue[n] := queue[i];
      n := n + 1;
    end;
  end;
  queue := keep_queue;
  queue_count := n;
  if copy_of(between, l, page) then
    clear_copy(between);
  end;
end;


startstate
begin
  resident := 0;
  evict_waiting := false;
  undefine evict_line;
  clear_copy(decode);
  decodes := 0;
  snoops := 0;
  replaces := 0;
  pages := 0;
  clear_copy(fill_port);
  port_killed := false;
  undefine snoop_port;
  snoop_port.valid := false;
  undefine evict_port;
  evict_port.valid := false;
  for i: pipe_index_t do clear_copy(pipe[i]); end;
  pipe_count := 0;
  rr := 0;
  for w: way_t do entry[w] := false; end;
  for o: op_t do undefine slot[o]; slot[o].phase := IDLE_PHASE; end;
  inv_msg := false;
  undefine inv_mask;
  walk_done_msg := false;
  for i: queue_index_t do clear_copy(queue[i]); end;
  queue_count := 0;
  clear_copy(between);
  for w: way_t do clear_copy(ways[w]); end;
  walking := false;
end;


-- DECODERS AND INSTRUCTION CACHE

rule "decode the resident line"
  !decode.valid & decodes < DECODE_LIMIT
==>
begin
  decode.valid := true;
  decode.line := resident;
  decode.entered := false;
  decode.pre_snoop := false;
  decode.pre_evict := false;
  decode.old_snoop := false;
  decode.old_evict := false;
  decode.stale := false;
  undefine decode.way;
  decodes := decodes + 1;
end;

rule "present a fill"
  decode.valid & !fill_port.valid & !line_busy(decode.line) & !evict_port.valid
  & !(EVICT_FIRST & evict_waiting & decode.line != evict_line)
==>
begin
  fill_port := decode;
  clear_copy(decode);
end;

rule "store to the resident line presents a snoop"
  !snoop_port.valid & snoops < SNOOP_LIMIT
  & !(EVICT_FIRST & (evict_waiting | evict_port.valid))
==>
begin
  snoop_port.valid := true;
  snoop_port.page := false;
  snoop_port.line := resident;
  snoops := snoops + 1;
  for_all_copies_pre(SNOOP_OP, resident, false);
  if DROP_DECODES & decode.valid & decode.line = resident then clear_copy(decode); end;
end;

rule "page remap presents a page invalidate"
  !snoop_port.valid & pages < PAGE_LIMIT
==>
begin
  snoop_port.valid := true;
  snoop_port.page := true;
  undefine snoop_port.line;
  pages := pages + 1;
  for_all_copies_pre(SNOOP_OP, 0, true);
  if DROP_DECODES then clear_copy(decode); end;
end;

rule "instruction cache replaces the line at index 0"
  !evict_waiting & !evict_port.valid & replaces < REPLACE_LIMIT
==>
begin
  evict_waiting := true;
  evict_line := resident;
  resident := 1 - resident;
  replaces := replaces + 1;
end;

rule "present the eviction"
  evict_waiting & !evict_port.valid
  & !(SNOOP_BEFORE_EVICT & snoop_port.valid & !snoop_port.page & snoop_port.line = evict_line)
==>
begin
  evict_port.valid := true;
  evict_port.page := false;
  evict_port.line := evict_line;
  evict_waiting := false;
  undefine evict_line;
  for_all_copies_pre(EVICT_OP, evict_port.line, false);
  if DROP_DECODES & decode.valid & decode.line = evict_port.line then clear_copy(decode); end;
end;


-- FILL PATH

rule "accept a fill"
  fill_port.valid & pipe_count < PIPE_DEPTH
==>
begin
  if port_killed then
    port_killed := false;
  else
    pipe[pipe_count] := fill_port;
    pipe_count := pipe_count + 1;
  end;
  clear_copy(fill_port);
end;

ruleset i: pipe_index_t do
  rule "fill reads and writes the inclusion entry"
    pipe[i].valid & !pipe[i].entered & (i = 0 | pipe[0].entered)
    & !(HOLD_FILL & index_held())
  ==>
  begin
    pipe[i].way := rr;
    rr := 1 - rr;
    entry[pipe[i].way] := true;
    pipe[i].entered := true;
  end;
end;

rule "fill enters the bank queue"
  pipe[0].valid & pipe[0].entered & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := pipe[0];
  queue_count := queue_count + 1;
  pipe_pop();
end;


-- BANK

rule "W1 writes the data row"
  queue_count > 0 & !between.valid
==>
begin
  between := queue[0];
  queue_pop();
  ways[between.way].valid := false;
  clear_copy(ways[between.way]);
end;

rule "W2 writes tag and crosscheck and sets the valid bit"
  between.valid
==>
begin
  for w: way_t do
    if w != between.way & ways[w].valid & ways[w].line = between.line then
      clear_copy(ways[w]);
    end;
  end;
  ways[between.way] := between;
  clear_copy(between);
end;

rule "bank applies an invalidate"
  inv_msg
==>
begin
  for w: way_t do
    if inv_mask[w] then clear_copy(ways[w]); end;
  end;
  inv_msg := false;
  undefine inv_mask;
end;

rule "bank walks its crosscheck rows"
  walking
==>
begin
  -- Both lines are in page 0.
  for w: way_t do clear_copy(ways[w]); end;
  walking := false;
  if walk_done_msg then error "walk_done sent twice"; end;
  walk_done_msg := true;
end;


-- SNOOP AND EVICTION ENGINE

rule "accept a snoop"
  snoop_port.valid & slot[SNOOP_OP].phase = IDLE_PHASE
==>
begin
  slot[SNOOP_OP].phase := KILLING;
  slot[SNOOP_OP].page := snoop_port.page;
  if snoop_port.page then
    undefine slot[SNOOP_OP].line;
  else
    slot[SNOOP_OP].line := snoop_port.line;
  end;
  for_all_copies_old(SNOOP_OP);
  undefine snoop_port;
  snoop_port.valid := false;
end;

rule "accept an eviction"
  evict_port.valid & slot[EVICT_OP].phase = IDLE_PHASE
  & !(snoop_port.valid & slot[SNOOP_OP].phase = IDLE_PHASE)
==>
begin
  slot[EVICT_OP].phase := KILLING;
  slot[EVICT_OP].page := false;
  slot[EVICT_OP].line := evict_port.line;
  for_all_copies_old(EVICT_OP);
  undefine evict_port;
  evict_port.valid := false;
end;

ruleset o: op_t do
  rule "kill"
    slot[o].phase = KILLING & (o = SNOOP_OP | slot[SNOOP_OP].phase != KILLING)
  ==>
  begin
    kill(slot[o].line, slot[o].page);
    if slot[o].page then
      if walking then error "page kill during a walk"; end;
      walking := true;
      slot[o].phase := WALKING;
    else
      slot[o].phase := READING;
    end;
  end;

  -- A kill goes out in the cycle after acceptance, so it always comes
  -- before the entry read of a request accepted later.
  rule "read the inclusion entry and send the invalidate"
    slot[o].phase = READING & !inv_msg
    & slot[SNOOP_OP].phase != KILLING & slot[EVICT_OP].phase != KILLING
    & !(o = EVICT_OP & slot[SNOOP_OP].phase = CLEARING)
    & !(o = SNOOP_OP & slot[EVICT_OP].phase = CLEARING)
  ==>
  begin
    inv_msg := true;
    inv_mask := entry;
    slot[o].phase := CLEARING;
  end;

  rule "clear the inclusion entry"
    slot[o].phase = CLEARING
  ==>
  begin
    for w: way_t do entry[w] := false; end;
    slot[o].phase := INV_WAIT;
  end;

  rule "request completes"
    slot[o].phase = INV_WAIT & !inv_msg
  ==>
  begin
    complete(o);
  end;
end;

rule "walk_done reaches the engine"
  walk_done_msg
==>
begin
  if slot[SNOOP_OP].phase != WALKING then
    error "walk_done without a page invalidate";
  end;
  walk_done_msg := false;
  complete(SNOOP_OP);
end;


-- PROPERTIES

invariant "ownership: one valid way per tag"
  !(ways[0].valid & ways[1].valid & ways[0].line = ways[1].line);

invariant "data: no valid way holds micro-ops of a completed snoop or eviction"
  forall w: way_t do !(ways[w].valid & ways[w].stale) end;

function named(c: copy_t): boolean;
begin
  return !c.valid | !c.entered | c.line != resident
       | c.old_snoop | c.old_evict | c.stale
       | entry[c.way];
end;

invariant "inclusion: every valid or queued way of the resident line is named"
  (forall w: way_t do named(ways[w]) end)
  & (forall i: queue_index_t do named(queue[i]) end)
  & named(between)
  & (forall i: pipe_index_t do named(pipe[i]) end);

liveness "every request drains"
  !fill_port.valid & pipe_count = 0 & queue_count = 0 & !between.valid
  & !snoop_port.valid & !evict_port.valid
  & slot[SNOOP_OP].phase = IDLE_PHASE & slot[EVICT_OP].phase = IDLE_PHASE;
