-- Fill, kill, write-queue and inclusion pipeline of uoc_fill and one bank, cycle by cycle.

-- Lines A (0) and B (1) share instruction-cache index 0 and page 0. Line C
-- (2) sits at another index of the same inclusion SRAM and in page 1, so it
-- collides with A and B only on the SRAM port. All three fall into one bank
-- set of two ways. One rule is one clock edge: the environment first
-- presents new requests within the rules of the fill interface, then every
-- register takes its next value.

const
  QUEUE_DEPTH: 2;
  FILL_LIMIT: 4;
  SNOOP_LIMIT: 1;
  PAGE_LIMIT: 1;
  REPLACE_LIMIT: 1;
  FLUSH_LIMIT: 1;
  BUSY_LIMIT: 2;       -- bank SRAM cycles lost to lookups in a row before a forced miss
  WALK_LIMIT: 2;
  AGE_LIMIT: 9;
  STALL_LIMIT: 6;      -- edges without progress while anything waits

  -- DECISIONS
  HOLD_FILL: true;     -- a fill of a busy index waits in F2 from acceptance to clear
  SRAM_BLOCK: true;    -- F2 waits while a line request needs its SRAM
  FORWARD: true;       -- F3's new entry is forwarded to F2 on an index match
  WRITE_STALL: true;   -- F2 waits for another index's F3 write to the same SRAM
  KILL_HELD_FILL: true;
  GATE_WRITE: true;
  PAGE_KILL: true;     -- a page invalidate kills queued writes of the page before the walk    -- no write is offered to a bank in a kill cycle
  FLUSH_HELD_FILL: true;

type
  line_t: 0..2;
  index_t: 0..1;
  way_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t: 0..AGE_LIMIT;
  busy_t: 0..BUSY_LIMIT;
  walk_age_t: 0..WALK_LIMIT;

  stage_t: enum { READ_STAGE, CLEAR_STAGE, WALK_START, WALK_STAGE };

  copy_t: record
    valid: boolean;
    line: line_t;
    way: way_t;          -- chosen in F2
    pre_snoop: boolean;  -- existed when the snoop port's request was presented
    pre_evict: boolean;
    old_snoop: boolean;  -- belongs to the request in the snoop slot
    old_evict: boolean;
    old_flush: boolean;
    stale: boolean;      -- its request has completed
  end;

  entry_t: array [way_t] of boolean;

  port_t: record
    valid: boolean;
    page: boolean;
    line: line_t;
  end;

  slot_t: record
    valid: boolean;
    page: boolean;
    line: line_t;
    stage: stage_t;
    inv_sent: boolean;
    kill_sent: boolean;
    age: age_t;
  end;

  kill_t: record
    valid: boolean;
    page: boolean;
    line: line_t;
  end;

  f3_t: record
    copy: copy_t;
    first: boolean;      -- first cycle in F3, in which the entry is written
    forward: boolean;
    forward_value: entry_t;
  end;

  state_t: record
    -- environment
    resident: line_t;    -- line at index 0
    evict_waiting: boolean;
    evict_line: line_t;
    fills: 0..FILL_LIMIT;
    snoops: 0..SNOOP_LIMIT;
    pages: 0..PAGE_LIMIT;
    replaces: 0..REPLACE_LIMIT;
    flushes: 0..FLUSH_LIMIT;
    flush_age: age_t;
    flush_pending: boolean;

    -- ports
    fill_port: copy_t;
    snoop_port: port_t;
    evict_port: port_t;

    -- fill partition
    fill_ready: boolean;
    port_held: boolean;
    port_killed: boolean;
    skid: copy_t;
    f1: copy_t;
    f2: copy_t;
    f3: f3_t;
    rr: way_t;
    entry: array [index_t] of entry_t;
    read_data: entry_t;
    snoop_slot: slot_t;
    evict_slot: slot_t;
    snoop_ready: boolean;
    evict_ready: boolean;
    kill: kill_t;
    inv_valid: boolean;
    inv_mask: entry_t;
    bank_flush: boolean;
    snoop_finish: boolean;       -- model only
    evict_finish: boolean;

    -- bank
    queue: array [queue_index_t] of copy_t;
    queue_count: queue_count_t;
    between: copy_t;
    ways: array [way_t] of copy_t;
    busy: busy_t;
    walking: boolean;
    walk_page: 0..1;
    walk_age: walk_age_t;
    walk_done: boolean;
    stall: 0..STALL_LIMIT;
  end;

var
  s: state_t;


-- HELPERS

function index_of(l: line_t): index_t;
begin
  if l = 2 then return 1; else return 0; end;
end;

function page_of(l: line_t): 0..1;
begin
  if l = 2 then return 1; else return 0; end;
end;

procedure clear_copy(var c: copy_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_slot(var x: slot_t);
begin
  undefine x;
  x.valid := false;
end;

function killed_by(c: copy_t; k: kill_t): boolean;
begin
  return c.valid & k.valid
       & ((PAGE_KILL & k.page & page_of(c.line) = page_of(k.line)) | (!k.page & c.line = k.line));
end;

procedure mark_pre(var c: copy_t; snoop: boolean; l: line_t; page: boolean);
begin
  if c.valid & ((page & page_of(c.line) = page_of(l)) | (!page & c.line = l)) then
    if snoop then c.pre_snoop := true; else c.pre_evict := true; end;
  end;
end;

procedure mark_old(var c: copy_t; snoop: boolean);
begin
  if c.valid then
    if snoop then
      c.old_snoop := c.pre_snoop;
      c.pre_snoop := false;
    else
      c.old_evict := c.pre_evict;
      c.pre_evict := false;
    end;
  end;
end;

procedure mark_stale(var c: copy_t; snoop: boolean);
begin
  if c.valid then
    if snoop & c.old_snoop then c.stale := true; c.old_snoop := false; end;
    if !snoop & c.old_evict then c.stale := true; c.old_evict := false; end;
  end;
end;

procedure mark_flush(var c: copy_t);
begin
  if c.valid then c.old_flush := true; end;
end;

procedure every_copy_pre(var t: state_t; snoop: boolean; l: line_t; page: boolean);
begin
  mark_pre(t.fill_port, snoop, l, page);
  mark_pre(t.skid, snoop, l, page);
  mark_pre(t.f1, snoop, l, page);
  mark_pre(t.f2, snoop, l, page);
  mark_pre(t.f3.copy, snoop, l, page);
  for i: queue_index_t do mark_pre(t.queue[i], snoop, l, page); end;
  mark_pre(t.between, snoop, l, page);
  for w: way_t do mark_pre(t.ways[w], snoop, l, page); end;
end;

procedure every_copy_old(var t: state_t; snoop: boolean);
begin
  mark_old(t.fill_port, snoop);
  mark_old(t.skid, snoop);
  mark_old(t.f1, snoop);
  mark_old(t.f2, snoop);
  mark_old(t.f3.copy, snoop);
  for i: queue_index_t do mark_old(t.queue[i], snoop); end;
  mark_old(t.between, snoop);
  for w: way_t do mark_old(t.ways[w], snoop); end;
end;

procedure every_copy_stale(var t: state_t; snoop: boolean);
begin
  mark_stale(t.fill_port, snoop);
  mark_stale(t.skid, snoop);
  mark_stale(t.f1, snoop);
  mark_stale(t.f2, snoop);
  mark_stale(t.f3.copy, snoop);
  for i: queue_index_t do mark_stale(t.queue[i], snoop); end;
  mark_stale(t.between, snoop);
  for w: way_t do mark_stale(t.ways[w], snoop); end;
end;

procedure every_copy_flush(var t: state_t);
begin
  mark_flush(t.fill_port);
  mark_flush(t.skid);
  mark_flush(t.f1);
  mark_flush(t.f2);
  mark_flush(t.f3.copy);
  for i: queue_index_t do mark_flush(t.queue[i]); end;
  mark_flush(t.between);
  for w: way_t do mark_flush(t.ways[w]); end;
end;

function line_op(x: slot_t): boolean;
begin
  return x.valid & !x.page;
end;

function engine_on_sram(x: slot_t): boolean;
begin
  -- Both indices share one SRAM in this model.
  return line_op(x) & (x.stage = READ_STAGE | x.stage = CLEAR_STAGE);
end;

function holds(x: slot_t; c: copy_t): boolean;
begin
  return HOLD_FILL & line_op(x) & index_of(x.line) = index_of(c.line);
end;

function new_copy(l: line_t): copy_t;
var c: copy_t;
begin
  undefine c;
  c.valid := true;
  c.line := l;
  c.pre_snoop := false;
  c.pre_evict := false;
  c.old_snoop := false;
  c.old_evict := false;
  c.old_flush := false;
  c.stale := false;
  return c;
end;

function older(a: age_t): age_t;
begin
  if a < AGE_LIMIT then return a + 1; else return a; end;
end;


function waiting(t: state_t): boolean;
begin
  return t.fill_port.valid | t.skid.valid | t.f1.valid | t.f2.valid | t.f3.copy.valid
       | t.queue_count > 0 | t.between.valid
       | t.snoop_port.valid | t.evict_port.valid
       | t.snoop_slot.valid | t.evict_slot.valid;
end;


-- ONE CLOCK EDGE

procedure edge(flush_req: boolean; bank_free: boolean; walk_step: boolean);
var
  n: state_t;
  snoop_accept: boolean;
  evict_accept: boolean;
  fill_transfer: boolean;
  f3_write: boolean;
  f3_value: entry_t;
  f3_leave: boolean;
  f3_drop: boolean;
  f3_free: boolean;
  f2_drop: boolean;
  f2_advance: boolean;
  f2_forward: boolean;
  f2_free: boolean;
  f1_drop: boolean;
  f1_advance: boolean;
  f1_free: boolean;
  skid_drop: boolean;
  incoming: copy_t;
  reader_snoop: boolean;
  reader_evict: boolean;
  read_go: boolean;
  clear_go: boolean;
  clearer_snoop: boolean;
  accesses: 0..3;
  wr_offer: boolean;
  wr_taken: boolean;
  set_way: boolean;
  new_way: copy_t;
  q: array [queue_index_t] of copy_t;
  qn: 0..QUEUE_DEPTH;
  snoop_finish: boolean;
  evict_finish: boolean;
  progress: boolean;
begin
  n := s;

  -- handshakes
  snoop_accept := s.snoop_port.valid & s.snoop_ready;
  evict_accept := s.evict_port.valid & s.evict_ready;
  fill_transfer := s.fill_port.valid & s.fill_ready;

  -- F3 writes its entry in its first cycle
  f3_write := s.f3.copy.valid & s.f3.first;
  if f3_write then
    for w: way_t do
      if s.f3.forward then
        f3_value[w] := s.f3.forward_value[w] | w = s.f3.copy.way;
      else
        f3_value[w] := s.read_data[w] | w = s.f3.copy.way;
      end;
    end;
  else
    undefine f3_value;
  end;

  -- engine access to the inclusion SRAM, behind the F3 write
  reader_snoop := line_op(s.snoop_slot) & s.snoop_slot.stage = READ_STAGE;
  reader_evict := !reader_snoop & line_op(s.evict_slot) & s.evict_slot.stage = READ_STAGE;
  clearer_snoop := line_op(s.snoop_slot) & s.snoop_slot.stage = CLEAR_STAGE;
  clear_go := (clearer_snoop | (line_op(s.evict_slot) & s.evict_slot.stage = CLEAR_STAGE))
              & !f3_write;
  read_go := (reader_snoop | reader_evict) & !f3_write
             & !(s.snoop_slot.valid & s.snoop_slot.stage = CLEAR_STAGE)
             & !(s.evict_slot.valid & s.evict_slot.stage = CLEAR_STAGE);

  -- bank write handshake
  wr_offer := s.f3.copy.valid & !(GATE_WRITE & s.kill.valid);
  wr_taken := wr_offer & s.queue_count < QUEUE_DEPTH;

  -- drops by kill and flush
  f3_drop := killed_by(s.f3.copy, s.kill) | (flush_req & !wr_taken);
  f2_drop := killed_by(s.f2, s.kill) | flush_req;
  f1_drop := killed_by(s.f1, s.kill) | flush_req;
  skid_drop := killed_by(s.skid, s.kill) | flush_req;

  -- fill path
  f3_leave := wr_taken;
  f3_free := !s.f3.copy.valid | f3_leave | f3_drop;
  f2_forward := FORWARD & f3_write & s.f2.valid & index_of(s.f3.copy.line) = index_of(s.f2.line);
  f2_advance := s.f2.valid & !f2_drop & f3_free
                & !holds(s.snoop_slot, s.f2) & !holds(s.evict_slot, s.f2)
                & !(SRAM_BLOCK & (engine_on_sram(s.snoop_slot) | engine_on_sram(s.evict_slot)))
                & !(!SRAM_BLOCK & (read_go | clear_go))
                & !(WRITE_STALL & f3_write & !f2_forward);
  f2_free := !s.f2.valid | f2_advance | f2_drop;
  f1_advance := s.f1.valid & !f1_drop & f2_free;
  f1_free := !s.f1.valid | f1_advance | f1_drop;

  -- one access per SRAM and edge
  accesses := 0;
  if f3_write then accesses := accesses + 1; end;
  if read_go | clear_go then accesses := accesses + 1; end;
  if f2_advance & !f2_forward & (WRITE_STALL | !f3_write) then accesses := accesses + 1; end;
  if accesses > 1 then error "two accesses to one inclusion SRAM on one edge"; end;

  -- SRAM; the read data is used only in the cycle after the read
  undefine n.read_data;
  if f3_write then n.entry[index_of(s.f3.copy.line)] := f3_value; end;
  if clear_go then
    if clearer_snoop then
      for w: way_t do n.entry[index_of(s.snoop_slot.line)][w] := false; end;
    else
      for w: way_t do n.entry[index_of(s.evict_slot.line)][w] := false; end;
    end;
  end;
  if read_go then
    if reader_snoop then
      n.read_data := s.entry[index_of(s.snoop_slot.line)];
    else
      n.read_data := s.entry[index_of(s.evict_slot.line)];
    end;
  end;
  if f2_advance & !f2_forward then
    n.read_data := s.entry[index_of(s.f2.line)];
  end;

  -- F3
  if f2_advance then
    n.f3.copy := s.f2;
    n.f3.copy.way := s.rr;
    n.rr := 1 - s.rr;
    n.f3.first := true;
    n.f3.forward := f2_forward;
    if f2_forward then n.f3.forward_value := f3_value; else undefine n.f3.forward_value; end;
  elsif f3_free then
    undefine n.f3;
    n.f3.copy.valid := false;
  else
    n.f3.first := false;
    n.f3.forward := false;
    undefine n.f3.forward_value;
  end;

  -- F2 and F1
  if f1_advance then
    n.f2 := s.f1;
  elsif f2_free then
    clear_copy(n.f2);
  end;

  incoming := s.fill_port;
  if !fill_transfer
     | s.port_killed
     | flush_req
     | (KILL_HELD_FILL & s.port_held & killed_by(s.fill_port, s.kill)) then
    clear_copy(incoming);
  end;

  if s.skid.valid then
    if f1_free then
      if skid_drop then clear_copy(n.f1); else n.f1 := s.skid; end;
      clear_copy(n.skid);
    elsif skid_drop then
      clear_copy(n.skid);
    end;
  else
    if f1_free then
      n.f1 := incoming;
    elsif incoming.valid then
      n.skid := incoming;
    end;
  end;
  if f1_drop & !f1_free then error "F1 dropped but not free"; end;

  -- port
  if fill_transfer then
    clear_copy(n.fill_port);
    n.port_killed := false;
  elsif s.fill_port.valid
        & ((KILL_HELD_FILL & s.port_held & killed_by(s.fill_port, s.kill))
           | (FLUSH_HELD_FILL & flush_req)) then
    n.port_killed := true;
  end;
  n.port_held := s.fill_port.valid & !fill_transfer;
  n.fill_ready := !n.skid.valid;

  -- kill register: a snoop kills in the next cycle, an eviction in the first free one
  undefine n.kill;
  n.kill.valid := false;
  if snoop_accept then
    n.kill.valid := true;
    n.kill.page := s.snoop_port.page;
    n.kill.line := s.snoop_port.line;
  elsif evict_accept then
    n.kill.valid := true;
    n.kill.page := false;
    n.kill.line := s.evict_port.line;
  elsif s.evict_slot.valid & !s.evict_slot.kill_sent then
    n.kill.valid := true;
    n.kill.page := false;
    n.kill.line := s.evict_slot.line;
    n.evict_slot.kill_sent := true;
  end;

  -- invalidate register
  undefine n.inv_mask;
  n.inv_valid := false;
  if clearer_snoop & !s.snoop_slot.inv_sent then
    n.inv_valid := true;
    n.inv_mask := s.read_data;
    n.snoop_slot.inv_sent := true;
  end;
  if line_op(s.evict_slot) & s.evict_slot.stage = CLEAR_STAGE & !s.evict_slot.inv_sent then
    n.inv_valid := true;
    n.inv_mask := s.read_data;
    n.evict_slot.inv_sent := true;
  end;
  n.bank_flush := flush_req;

  -- snoop slot
  snoop_finish := false;
  evict_finish := false;
  if s.snoop_slot.valid & !s.snoop_slot.page then
    n.snoop_slot.age := older(s.snoop_slot.age);
  end;
  if s.snoop_slot.valid then
    switch s.snoop_slot.stage
    case READ_STAGE:
      if read_go & reader_snoop then n.snoop_slot.stage := CLEAR_STAGE; end;
    case CLEAR_STAGE:
      if clear_go then
        snoop_finish := true;
        clear_slot(n.snoop_slot);
      end;
    case WALK_START:
      n.snoop_slot.stage := WALK_STAGE;
    case WALK_STAGE:
      if s.walk_done then
        snoop_finish := true;
        clear_slot(n.snoop_slot);
      end;
    end;
  end;
  if snoop_accept then
    n.snoop_slot.valid := true;
    n.snoop_slot.page := s.snoop_port.page;
    n.snoop_slot.line := s.snoop_port.line;
    n.snoop_slot.stage := s.snoop_port.page ? WALK_START : READ_STAGE;
    n.snoop_slot.inv_sent := false;
    n.snoop_slot.kill_sent := true;
    if s.snoop_port.page then undefine n.snoop_slot.age; else n.snoop_slot.age := 0; end;
    undefine n.snoop_port;
    n.snoop_port.valid := false;
  end;

  -- evict slot
  if s.evict_slot.valid then
    n.evict_slot.age := older(s.evict_slot.age);
    if s.evict_slot.stage = READ_STAGE & read_go & reader_evict then
      n.evict_slot.stage := CLEAR_STAGE;
    end;
    if s.evict_slot.stage = CLEAR_STAGE & clear_go & !clearer_snoop then
      if !s.evict_slot.kill_sent then error "eviction cleared before its kill"; end;
      evict_finish := true;
      clear_slot(n.evict_slot);
    end;
  end;
  if evict_accept then
    n.evict_slot.valid := true;
    n.evict_slot.page := false;
    n.evict_slot.line := s.evict_port.line;
    n.evict_slot.stage := READ_STAGE;
    n.evict_slot.inv_sent := false;
    n.evict_slot.kill_sent := !snoop_accept;
    n.evict_slot.age := 0;
    undefine n.evict_port;
    n.evict_port.valid := false;
  end;
  n.snoop_ready := !n.snoop_slot.valid;
  n.evict_ready := !n.evict_slot.valid;

  -- BANK

  -- kill and flush of queued writes, the one between W1 and W2 included
  qn := 0;
  for i: queue_index_t do clear_copy(q[i]); end;
  for i: queue_index_t do
    if s.queue[i].valid & !killed_by(s.queue[i], s.kill) & !s.bank_flush then
      q[qn] := s.queue[i];
      qn := qn + 1;
    end;
  end;
  if killed_by(s.between, s.kill) | s.bank_flush then clear_copy(n.between); end;

  -- W2 before W1, one SRAM cycle each
  set_way := false;
  clear_copy(new_way);
  if bank_free & n.between.valid then
    set_way := true;
    new_way := n.between;
    clear_copy(n.between);
  elsif bank_free & qn > 0 then
    n.between := q[0];
    for i: queue_index_t do
      if i < QUEUE_DEPTH - 1 then q[i] := q[i + 1]; end;
    end;
    clear_copy(q[QUEUE_DEPTH - 1]);
    qn := qn - 1;
    clear_copy(n.ways[n.between.way]);
  end;
  if (n.between.valid | qn > 0) & !bank_free then
    n.busy := s.busy + 1;
  else
    n.busy := 0;
  end;

  -- W2 sets the way and clears another way of the same tag; a clear wins
  if set_way then
    for w: way_t do
      if w != new_way.way & n.ways[w].valid & n.ways[w].line = new_way.line then
        clear_copy(n.ways[w]);
      end;
    end;
    n.ways[new_way.way] := new_way;
  end;
  if s.inv_valid then
    for w: way_t do
      if s.inv_mask[w] then clear_copy(n.ways[w]); end;
    end;
  end;
  if s.bank_flush then
    for w: way_t do clear_copy(n.ways[w]); end;
  end;

  -- page walk
  if s.kill.valid & s.kill.page then
    if s.walking then error "page kill during a walk"; end;
    n.walking := true;
    n.walk_page := page_of(s.kill.line);
    n.walk_done := false;
    n.walk_age := 0;
  elsif s.walking then
    if walk_step | s.walk_age = WALK_LIMIT then
      for w: way_t do
        if n.ways[w].valid & page_of(n.ways[w].line) = s.walk_page then
          clear_copy(n.ways[w]);
        end;
      end;
      n.walking := false;
      n.walk_done := true;
      undefine n.walk_age;
      undefine n.walk_page;
    else
      n.walk_age := s.walk_age + 1;
    end;
  end;

  -- write port
  if wr_taken then
    q[qn] := s.f3.copy;
    qn := qn + 1;
  end;
  n.queue := q;
  n.queue_count := qn;

  -- Requests that finished at the previous edge make their copies stale
  -- now, because a lookup sampled after ready rises reads the valid bits
  -- one edge later still.
  if s.snoop_finish then every_copy_stale(n, true); end;
  if s.evict_finish then every_copy_stale(n, false); end;
  n.snoop_finish := snoop_finish;
  n.evict_finish := evict_finish;
  if snoop_accept then every_copy_old(n, true); end;
  if evict_accept then every_copy_old(n, false); end;

  -- flush check: one edge after the bank flush nothing from before it is left
  if s.flush_pending then
    if s.flush_age >= 1 then
      n.flush_pending := false;
      undefine n.flush_age;
    else
      n.flush_age := older(s.flush_age);
    end;
  end;
  if flush_req then
    every_copy_flush(n);
    n.flush_pending := true;
    n.flush_age := 0;
  end;

  -- progress, bank cycles lost to lookups and walk steps aside
  progress := fill_transfer | f1_advance | f2_advance | f3_leave
              | f3_drop | f2_drop | f1_drop | skid_drop
              | read_go | clear_go | snoop_accept | evict_accept | n.kill.valid
              | set_way | n.between != s.between | qn != s.queue_count
              | (s.snoop_slot.valid & s.snoop_slot.stage = WALK_START)
              | snoop_finish | evict_finish;
  if progress | !waiting(s) then
    n.stall := 0;
  elsif s.stall < STALL_LIMIT then
    n.stall := s.stall + 1;
  end;

  s := n;
end;


-- START

startstate
begin
  undefine s;
  s.resident := 0;
  s.evict_waiting := false;
  s.fills := 0;
  s.snoops := 0;
  s.pages := 0;
  s.replaces := 0;
  s.flushes := 0;
  s.flush_pending := false;
  clear_copy(s.fill_port);
  s.snoop_port.valid := false;
  s.evict_port.valid := false;
  s.fill_ready := true;
  s.port_held := false;
  s.port_killed := false;
  clear_copy(s.skid);
  clear_copy(s.f1);
  clear_copy(s.f2);
  s.f3.copy.valid := false;
  s.rr := 0;
  for i: index_t do for w: way_t do s.entry[i][w] := false; end; end;
  clear_slot(s.snoop_slot);
  clear_slot(s.evict_slot);
  s.snoop_ready := true;
  s.evict_ready := true;
  s.kill.valid := false;
  s.inv_valid := false;
  s.bank_flush := false;
  s.snoop_finish := false;
  s.evict_finish := false;
  for i: queue_index_t do clear_copy(s.queue[i]); end;
  s.queue_count := 0;
  clear_copy(s.between);
  for w: way_t do clear_copy(s.ways[w]); end;
  s.busy := 0;
  s.walking := false;
  s.walk_done := true;
  s.stall := 0;
end;


-- ENVIRONMENT AND CLOCK

function line_presented(l: line_t): boolean;
begin
  return (s.snoop_port.valid & !s.snoop_port.page & s.snoop_port.line = l)
       | (s.snoop_port.valid & s.snoop_port.page & page_of(s.snoop_port.line) = page_of(l))
       | (s.evict_port.valid & s.evict_port.line = l);
end;

function may_fill(l: line_t): boolean;
begin
  return !s.fill_port.valid & s.fills < FILL_LIMIT
       & !line_presented(l)
       & !(index_of(l) = 0 & (s.evict_waiting | s.evict_port.valid));
end;

-- A fill presented together with a request must already obey it.
function fill_allowed(fill: 0..2; snoop: 0..2; cache: 0..2): boolean;
var l: line_t;
begin
  if fill = 0 then return true; end;
  if fill = 1 then l := s.resident; else l := 2; end;
  return may_fill(l)
       & !(snoop = 1 & l = s.resident)
       & !(snoop = 2 & page_of(l) = 0)
       & !(cache != 0 & index_of(l) = 0);
end;

function bank_has_work(): boolean;
begin
  return s.between.valid | s.queue_count > 0;
end;

-- fill: 0 none, 1 the line at index 0, 2 line C
-- snoop: 0 none, 1 line snoop of the line at index 0, 2 page invalidate of page 0
-- cache: 0 none, 1 replace the line at index 0, 2 present the eviction
ruleset fill: 0..2; snoop: 0..2; cache: 0..2; flush_req: boolean; bank_free: boolean; walk_step: boolean do
  rule "clock"
    fill_allowed(fill, snoop, cache)
    & (snoop = 0
       | (snoop = 1 & !s.snoop_port.valid & s.snoops < SNOOP_LIMIT
          & !s.evict_waiting & !s.evict_port.valid)
       | (snoop = 2 & !s.snoop_port.valid & s.pages < PAGE_LIMIT))
    & (cache = 0
       | (cache = 1 & !s.evict_waiting & !s.evict_port.valid & s.replaces < REPLACE_LIMIT)
       | (cache = 2 & s.evict_waiting & !s.evict_port.valid
          & !(s.snoop_port.valid & !s.snoop_port.page & s.snoop_port.line = s.evict_line)))
    & (!flush_req | s.flushes < FLUSH_LIMIT)
    & (bank_free | (bank_has_work() & s.busy < BUSY_LIMIT))
    & (!walk_step | s.walking)
  ==>
  begin
    -- requests are presented before the fill, which then obeys them
    if snoop = 1 then
      s.snoop_port.valid := true;
      s.snoop_port.page := false;
      s.snoop_port.line := s.resident;
      s.snoops := s.snoops + 1;
      every_copy_pre(s, true, s.resident, false);
    elsif snoop = 2 then
      s.snoop_port.valid := true;
      s.snoop_port.page := true;
      s.snoop_port.line := 0;
      s.pages := s.pages + 1;
      every_copy_pre(s, true, 0, true);
    end;
    if cache = 1 then
      s.evict_waiting := true;
      s.evict_line := s.resident;
      s.resident := 1 - s.resident;
      s.replaces := s.replaces + 1;
    elsif cache = 2 then
      s.evict_port.valid := true;
      s.evict_port.page := false;
      s.evict_port.line := s.evict_line;
      s.evict_waiting := false;
      undefine s.evict_line;
      every_copy_pre(s, false, s.evict_port.line, false);
    end;
    if fill = 1 then
      s.fill_port := new_copy(s.resident);
      s.fills := s.fills + 1;
    elsif fill = 2 then
      s.fill_port := new_copy(2);
      s.fills := s.fills + 1;
    end;
    if flush_req then s.flushes := s.flushes + 1; end;

    edge(flush_req, bank_free, walk_step);
  end;
end;


-- PROPERTIES

invariant "ownership: one valid way per tag"
  !(s.ways[0].valid & s.ways[1].valid & s.ways[0].line = s.ways[1].line);

invariant "data: no valid way holds micro-ops of a completed snoop, eviction or page invalidate"
  forall w: way_t do !(s.ways[w].valid & s.ways[w].stale) end;

invariant "data: a lookup sampled at t+6 misses every way of the line"
  forall w: way_t do
    !(s.ways[w].valid
      & ((s.snoop_slot.valid & !s.snoop_slot.page & s.snoop_slot.age >= 7 & s.ways[w].old_snoop)
         | (s.evict_slot.valid & s.evict_slot.age >= 7 & s.ways[w].old_evict)))
  end;

function flushed(c: copy_t): boolean;
begin
  return c.valid & c.old_flush;
end;

invariant "data: nothing from before a flush is left one edge after the bank flush"
  !(s.flush_pending & s.flush_age >= 1
    & (flushed(s.skid) | flushed(s.f1) | flushed(s.f2) | flushed(s.f3.copy)
       | flushed(s.between) | (exists i: queue_index_t do flushed(s.queue[i]) end)
       | (exists w: way_t do flushed(s.ways[w]) end)
       | (flushed(s.fill_port) & !s.port_killed)));

function named(c: copy_t): boolean;
begin
  return !c.valid
       | (index_of(c.line) = 0 & c.line != s.resident)
       | c.old_snoop | c.old_evict | c.stale
       | s.entry[index_of(c.line)][c.way];
end;

invariant "inclusion: every valid or queued way of a live line is named by its entry"
  (forall w: way_t do named(s.ways[w]) end)
  & (forall i: queue_index_t do named(s.queue[i]) end)
  & named(s.between);

invariant "order: ready is back within 8 edges of a line snoop or eviction"
  !(s.snoop_slot.valid & !s.snoop_slot.page & s.snoop_slot.age >= 8)
  & !(s.evict_slot.valid & s.evict_slot.age >= 8);

invariant "order: a snoop kill goes out in the cycle after acceptance"
  !(s.snoop_slot.valid
    & ((!s.snoop_slot.page & s.snoop_slot.age = 0) | s.snoop_slot.stage = WALK_START)
    & !(s.kill.valid & s.kill.line = s.snoop_slot.line & s.kill.page = s.snoop_slot.page));

invariant "order: an eviction kill goes out within two cycles"
  !(s.evict_slot.valid & s.evict_slot.age >= 1 & !s.evict_slot.kill_sent);

invariant "deadlock: something moves within six edges while anything waits"
  s.stall < STALL_LIMIT;
