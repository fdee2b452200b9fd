-- SIZES
const
  LINE_COUNT : 3;        -- metadata lines, all in one set
  NIBBLE_COUNT : 1;      -- data lines of one metadata line
  WAY_COUNT : 2;
  FORMAT_COUNT : 1;      -- compressed formats, states 1 to FORMAT_COUNT
  PENDING_DEPTH : 2;
  MISS_DEPTH : 2;
  QUEUE_DEPTH : 2;       -- slice command queue
  CMD_CREDITS : 1;
  FILL_QUEUE_DEPTH : 2;  -- fill requests the controller holds
  REQUEST_LIMIT : 2;     -- requests the top keeps outstanding
  FAST_CLEAR_REVISION : false;

-- TYPES
type
  Line : scalarset(LINE_COUNT);
  Nibble : scalarset(NIBBLE_COUNT);
  Way : 0..WAY_COUNT-1;
  WayIndex : 0..WAY_COUNT;        -- WAY_COUNT when absent
  State : 0..FORMAT_COUNT;        -- 0 uncompressed
  Word : array [Nibble] of State;

  Opcode : enum { READ, PARTIAL_WRITE, COMPRESSED_WRITE, FAST_CLEAR };
  Request : record
    opcode : Opcode;
    line : Line;
    nibble : Nibble;              -- undefined for a full clear
    format : State;               -- compressed format or cleared code, else 0
    full : boolean;               -- clear of every nibble of the line
  end;

  CommandCode : enum { CMD_READ, CMD_WRITE, CMD_CWRITE, CMD_DECOMPRESS };

  Copy : record
    valid : boolean;
    line : Line;
    word : Word;
  end;

  Order : record
    count : 0..REQUEST_LIMIT;
    entry : array [0..REQUEST_LIMIT-1] of record
      opcode : Opcode;
      format : State;
      full : boolean;
    end;
  end;

-- STATE
var
  -- top
  crossbar : record
    valid : boolean;
    flush : boolean;
    request : Request;
  end;
  flush_busy : boolean;

  -- testbench scoreboard, per data line in crossbar order, and reference memory
  expected : array [Line] of array [Nibble] of Order;
  reference : array [Line] of Word;   -- state of each data line after every command sent

  -- slice
  cache : array [Way] of record
    valid : boolean;
    dirty : boolean;
    line : Line;
    word : Word;
  end;
  lru : Way;                      -- victim when both ways are valid
  pending : array [0..PENDING_DEPTH-1] of record
    request : Request;
    fill_wait : boolean;          -- waiter of the last fill
  end;
  pending_count : 0..PENDING_DEPTH;
  miss : array [0..MISS_DEPTH-1] of record
    line : Line;
    install : boolean;            -- full clear, installed without a fetch
    requested : boolean;
  end;
  miss_count : 0..MISS_DEPTH;
  queue_count : 0..QUEUE_DEPTH;
  credits : 0..CMD_CREDITS;
  writeback : Copy;
  flush_phase : enum { FLUSH_NONE, FLUSH_DRAIN, FLUSH_WALK };

  -- controller
  credit_due : 0..CMD_CREDITS;    -- commands taken, credit not yet returned
  fill_queue : array [0..FILL_QUEUE_DEPTH-1] of Line;
  fill_queue_count : 0..FILL_QUEUE_DEPTH;
  write_queue : Copy;
  superseded : boolean;           -- an install put the queued line back into the slice
  metadata : array [Line] of Word;

-- REQUEST SHAPES
function covers(r : Request; n : Nibble) : boolean;
begin
  return (r.opcode = FAST_CLEAR & r.full) | r.nibble = n;
end;

-- Same-line rule: a clear is ordered against every data line of its
-- metadata line.  The older request comes first.
function matches(a : Request; b : Request) : boolean;
begin
  return a.line = b.line & (a.opcode = FAST_CLEAR | b.opcode = FAST_CLEAR | a.nibble = b.nibble);
end;

-- SCOREBOARD
-- A full clear stands in the order of every data line of its metadata line.
function outstanding() : 0..LINE_COUNT * NIBBLE_COUNT * REQUEST_LIMIT;
var
  total : 0..LINE_COUNT * NIBBLE_COUNT * REQUEST_LIMIT;
  full : 0..LINE_COUNT * NIBBLE_COUNT * REQUEST_LIMIT;
begin
  total := 0;
  full := 0;
  for m : Line do
    for n : Nibble do
      total := total + expected[m][n].count;
      for i := 0 to REQUEST_LIMIT-1 do
        if i < expected[m][n].count & expected[m][n].entry[i].full then
          full := full + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return total - full + full / NIBBLE_COUNT;
end;

procedure expect(r : Request);
var
  slot : 0..REQUEST_LIMIT-1;
begin
  for n : Nibble do
    if covers(r, n) then
      slot := expected[r.line][n].count;
      expected[r.line][n].entry[slot].opcode := r.opcode;
      expected[r.line][n].entry[slot].format := r.format;
      expected[r.line][n].entry[slot].full := r.full;
      expected[r.line][n].count := slot + 1;
    endif;
  endfor;
end;

procedure complete(r : Request);
begin
  for n : Nibble do
    if covers(r, n) then
      alias order : expected[r.line][n] do
        if order.count = 0 then
          error "command for a request that was never sent";
        endif;
        if order.entry[0].opcode != r.opcode | order.entry[0].format != r.format
           | order.entry[0].full != r.full then
          error "request passed an earlier one to the same data line";
        endif;
        for i := 0 to REQUEST_LIMIT-2 do
          order.entry[i] := order.entry[i+1];
        endfor;
        undefine order.entry[REQUEST_LIMIT-1];
        order.count := order.count - 1;
      endalias;
    endif;
  endfor;
end;

-- SLICE LOOKUPS
function way_of(m : Line) : WayIndex;
begin
  for w : Way do
    if cache[w].valid & cache[w].line = m then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function miss_outstanding(m : Line) : boolean;
begin
  return exists i : 0..MISS_DEPTH-1 do i < miss_count & miss[i].line = m endexists;
end;

function parked_before(r : Request; limit : 0..PENDING_DEPTH) : boolean;
begin
  return exists i : 0..PENDING_DEPTH-1 do
    i < limit & matches(pending[i].request, r)
  endexists;
end;

-- Parked requests of one data line replay in arrival order, and in the
-- fast-clear revision those of one metadata line.
function replay_blocked(i : 0..PENDING_DEPTH-1) : boolean;
begin
  return exists j : 0..PENDING_DEPTH-1 do
    j < i & pending[j].request.line = pending[i].request.line
    & (FAST_CLEAR_REVISION | matches(pending[j].request, pending[i].request))
  endexists;
end;

-- A clear sends no command but is counted like a read.
function command_need(r : Request) : 1..2;
begin
  if r.opcode = PARTIAL_WRITE then
    return 2;
  endif;
  return 1;
end;

function fill_ready() : boolean;
begin
  return !writeback.valid
       & flush_phase != FLUSH_WALK
       & !(exists i : 0..PENDING_DEPTH-1 do i < pending_count & pending[i].fill_wait endexists);
end;

-- Fill requests go out in miss order.
function next_fill_request() : 0..MISS_DEPTH;
begin
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & !miss[i].install & !miss[i].requested then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

-- the miss that the next fill must answer
function fill_head() : 0..MISS_DEPTH;
begin
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & !miss[i].install then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

function next_install() : 0..MISS_DEPTH;
begin
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & miss[i].install then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

function oldest_parked(m : Line) : 0..PENDING_DEPTH;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].request.line = m then
      return i;
    endif;
  endfor;
  return PENDING_DEPTH;
end;

function victim() : Way;
begin
  for w : Way do
    if !cache[w].valid then
      return w;
    endif;
  endfor;
  return lru;
end;

function slice_idle() : boolean;
begin
  return pending_count = 0 & miss_count = 0 & queue_count = 0
       & !writeback.valid & flush_phase = FLUSH_NONE;
end;

-- SLICE ACTIONS
-- The queue is in order, so a command is checked against the reference as it enters.
procedure send(code : CommandCode; r : Request; s : State);
begin
  assert queue_count < QUEUE_DEPTH "command queue overflow";
  alias current : reference[r.line][r.nibble] do
    switch code
    case CMD_READ:
      if s != current then
        error "read carries a stale state";
      endif;
    case CMD_DECOMPRESS:
      if s != current | s = 0 then
        error "decompress carries a wrong state";
      endif;
      current := 0;
    case CMD_WRITE:
      current := 0;
    case CMD_CWRITE:
      current := s;
    endswitch;
  endalias;
  queue_count := queue_count + 1;
end;

-- A clear sends no command, so it updates the reference where it writes.
procedure clear_line(r : Request; var word : Word);
begin
  for n : Nibble do
    if covers(r, n) then
      word[n] := r.format;
      reference[r.line][n] := r.format;
    endif;
  endfor;
end;

procedure execute(r : Request; w : Way);
var
  old : State;
  new : State;
begin
  complete(r);
  cover "clear hits and rewrites its nibbles" !FAST_CLEAR_REVISION | r.opcode = FAST_CLEAR;
  if r.opcode = FAST_CLEAR then
    clear_line(r, cache[w].word);
    cache[w].dirty := true;
    lru := WAY_COUNT - 1 - w;
    return;
  endif;
  old := cache[w].word[r.nibble];
  switch r.opcode
  case READ:
    send(CMD_READ, r, old);
    new := old;
  case PARTIAL_WRITE:
    if old != 0 then
      send(CMD_DECOMPRESS, r, old);
    endif;
    send(CMD_WRITE, r, 0);
    new := 0;
  case COMPRESSED_WRITE:
    send(CMD_CWRITE, r, r.format);
    new := r.format;
  endswitch;
  if new != old then
    cache[w].word[r.nibble] := new;
    cache[w].dirty := true;
  endif;
  lru := WAY_COUNT - 1 - w;
end;

procedure park(r : Request);
begin
  assert pending_count < PENDING_DEPTH "pending table overflow";
  pending[pending_count].request := r;
  pending[pending_count].fill_wait := false;
  pending_count := pending_count + 1;
end;

procedure allocate_miss(r : Request);
begin
  assert miss_count < MISS_DEPTH "miss table overflow";
  assert !miss_outstanding(r.line) "second miss entry for one metadata line";
  miss[miss_count].line := r.line;
  miss[miss_count].install := r.opcode = FAST_CLEAR & r.full;
  if miss[miss_count].install then
    undefine miss[miss_count].requested;
  else
    miss[miss_count].requested := false;
  endif;
  miss_count := miss_count + 1;
end;

procedure release_miss(k : 0..MISS_DEPTH-1);
begin
  for i := 0 to MISS_DEPTH-2 do
    if i >= k then
      miss[i] := miss[i+1];
    endif;
  endfor;
  undefine miss[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

procedure release_pending(i : 0..PENDING_DEPTH-1);
begin
  for j := 0 to PENDING_DEPTH-2 do
    if j >= i then
      pending[j] := pending[j+1];
    endif;
  endfor;
  undefine pending[PENDING_DEPTH-1];
  pending_count := pending_count - 1;
end;

-- CONTROLLER RECEIVES
procedure controller_takes_command();
begin
  if credit_due = CMD_CREDITS then
    error "command sent without a credit";
  endif;
  credit_due := credit_due + 1;
end;

procedure controller_takes_fill_request(m : Line);
begin
  if exists i : 0..FILL_QUEUE_DEPTH-1 do i < fill_queue_count & fill_queue[i] = m endexists then
    error "second fill request for one line";
  endif;
  fill_queue[fill_queue_count] := m;
  fill_queue_count := fill_queue_count + 1;
end;

procedure controller_takes_writeback(c : Copy);
begin
  if exists i : 0..FILL_QUEUE_DEPTH-1 do i < fill_queue_count & fill_queue[i] = c.line endexists then
    error "write-back of a line that is being fetched";
  endif;
  write_queue := c;
  superseded := false;
end;

-- SLICE RECEIVES
procedure slice_takes_credit();
begin
  if credits = CMD_CREDITS then
    error "credit returned with no command outstanding";
  endif;
  credits := credits + 1;
end;

-- Victim, write-back and tag write, shared by a fill and an install.  The
-- line goes in clean either way.
procedure install(k : 0..MISS_DEPTH-1; c : Copy; cleared : boolean);
var
  v : Way;
begin
  -- victim
  v := victim();
  cover "dirty victim written back" LINE_COUNT <= WAY_COUNT | (cache[v].valid & cache[v].dirty);
  cover "install writes back a dirty victim"
    !FAST_CLEAR_REVISION | LINE_COUNT <= WAY_COUNT | (cleared & cache[v].valid & cache[v].dirty);
  if cache[v].valid & cache[v].dirty then
    writeback.valid := true;
    writeback.line := cache[v].line;
    writeback.word := cache[v].word;
  endif;
  cover "clear installs its line without a fetch" !FAST_CLEAR_REVISION | cleared;
  cover "install while the controller holds a write-back of its line"
    !FAST_CLEAR_REVISION | (cleared & write_queue.valid & write_queue.line = c.line);

  -- install
  cache[v].valid := true;
  cache[v].dirty := false;
  cache[v].line := c.line;
  cache[v].word := c.word;
  lru := WAY_COUNT - 1 - v;

  -- release the miss and mark its waiters
  release_miss(k);
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].request.line = c.line then
      pending[i].fill_wait := true;
    endif;
  endfor;
end;

procedure slice_takes_fill(c : Copy);
var
  k : 0..MISS_DEPTH;
begin
  k := fill_head();
  if k = MISS_DEPTH then
    error "fill with no miss outstanding";
  endif;
  if !miss[k].requested then
    error "fill before its fill request";
  endif;
  if miss[k].line != c.line then
    error "fill out of order";
  endif;
  cover "fill taken with a second fill outstanding" LINE_COUNT = 1
    | exists i : 0..MISS_DEPTH-1 do i != k & i < miss_count & !miss[i].install & miss[i].requested endexists;
  install(k, c, false);
end;

-- OWNER
function owner_state(m : Line; n : Nibble) : State;
var
  w : WayIndex;
begin
  w := way_of(m);
  if w != WAY_COUNT then
    return cache[w].word[n];
  endif;
  if writeback.valid & writeback.line = m then
    return writeback.word[n];
  endif;
  if write_queue.valid & write_queue.line = m & !superseded then
    return write_queue.word[n];
  endif;
  return metadata[m][n];
end;

-- START
startstate "reset"
begin
  undefine crossbar;
  crossbar.valid := false;
  flush_busy := false;
  for m : Line do
    for n : Nibble do
      undefine expected[m][n];
      expected[m][n].count := 0;
      metadata[m][n] := 0;
      reference[m][n] := 0;
    endfor;
  endfor;

  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].dirty := false;
  endfor;
  lru := 0;
  undefine pending;
  pending_count := 0;
  undefine miss;
  miss_count := 0;
  queue_count := 0;
  credits := CMD_CREDITS;
  undefine writeback;
  writeback.valid := false;
  flush_phase := FLUSH_NONE;

  credit_due := 0;
  undefine fill_queue;
  fill_queue_count := 0;
  undefine write_queue;
  write_queue.valid := false;
  superseded := false;
end;

-- TOP
ruleset opcode : Opcode; m : Line; n : Nibble; format : State do
  rule "top sends a request"
    !crossbar.valid
    & outstanding() < REQUEST_LIMIT
    & opcode != FAST_CLEAR
    & ((opcode = COMPRESSED_WRITE) = (format != 0))
  ==>
  begin
    crossbar.valid := true;
    crossbar.flush := false;
    crossbar.request.opcode := opcode;
    crossbar.request.line := m;
    crossbar.request.nibble := n;
    crossbar.request.format := format;
    crossbar.request.full := false;
    expect(crossbar.request);
  endrule;
endruleset;

-- A clear of one data line stands for a partial one, which exists only with
-- two data lines or more.  The top starts no clear during a flush.
ruleset m : Line; full : boolean; n : Nibble; code : 1..FORMAT_COUNT do
  rule "top sends a clear"
    FAST_CLEAR_REVISION & !crossbar.valid & !flush_busy
    & outstanding() < REQUEST_LIMIT
    & (full | NIBBLE_COUNT > 1)
  ==>
  begin
    crossbar.valid := true;
    crossbar.flush := false;
    crossbar.request.opcode := FAST_CLEAR;
    crossbar.request.line := m;
    if full then
      undefine crossbar.request.nibble;
    else
      crossbar.request.nibble := n;
    endif;
    crossbar.request.format := code;
    crossbar.request.full := full;
    expect(crossbar.request);
  endrule;
endruleset;

rule "top sends a flush"
  !crossbar.valid & !flush_busy
==>
begin
  crossbar.valid := true;
  crossbar.flush := true;
  flush_busy := true;
endrule;

rule "top sees the flush finished"
  flush_busy & flush_phase = FLUSH_NONE & !(crossbar.valid & crossbar.flush) & slice_idle()
==>
begin
  flush_busy := false;
endrule;

-- SLICE
rule "slice takes a request"
  crossbar.valid & !crossbar.flush & flush_phase = FLUSH_NONE
  & queue_count + command_need(crossbar.request) <= QUEUE_DEPTH
  & pending_count < PENDING_DEPTH
  & miss_count < MISS_DEPTH
==>
var
  r : Request;
  w : WayIndex;
begin
  r := crossbar.request;
  undefine crossbar;
  crossbar.valid := false;

  w := way_of(r.line);
  cover "request taken with no credit left" credits = 0;
  if parked_before(r, pending_count) | miss_outstanding(r.line) then
    cover "request parks behind an earlier one" parked_before(r, pending_count);
    cover "request parks behind a clear of another data line" NIBBLE_COUNT = 1 | !FAST_CLEAR_REVISION
      | (r.opcode != FAST_CLEAR & exists i : 0..PENDING_DEPTH-1 do
           i < pending_count & pending[i].request.line = r.line
           & pending[i].request.opcode = FAST_CLEAR & !covers(pending[i].request, r.nibble) endexists);
    cover "clear parks behind a request of another data line" NIBBLE_COUNT = 1 | !FAST_CLEAR_REVISION
      | (r.opcode = FAST_CLEAR & exists i : 0..PENDING_DEPTH-1 do
           i < pending_count & pending[i].request.line = r.line
           & pending[i].request.opcode != FAST_CLEAR & !covers(r, pending[i].request.nibble) endexists);
    park(r);
  elsif w != WAY_COUNT then
    execute(r, w);
  else
    allocate_miss(r);
    park(r);
  endif;
endrule;

rule "slice takes a flush"
  crossbar.valid & crossbar.flush & flush_phase = FLUSH_NONE
==>
begin
  undefine crossbar;
  crossbar.valid := false;
  flush_phase := FLUSH_DRAIN;
endrule;

rule "slice starts the flush walk"
  flush_phase = FLUSH_DRAIN & pending_count = 0 & miss_count = 0
==>
begin
  flush_phase := FLUSH_WALK;
endrule;

ruleset w : Way do
  rule "slice flushes a way"
    flush_phase = FLUSH_WALK & cache[w].valid & !(cache[w].dirty & writeback.valid)
  ==>
  begin
    if cache[w].dirty then
      writeback.valid := true;
      writeback.line := cache[w].line;
      writeback.word := cache[w].word;
      cover "flush writes back a dirty line" true;
    endif;
    undefine cache[w];
    cache[w].valid := false;
    cache[w].dirty := false;
  endrule;
endruleset;

rule "slice ends the flush walk"
  flush_phase = FLUSH_WALK & forall w : Way do !cache[w].valid endforall
==>
begin
  assert pending_count = 0 & miss_count = 0 "request taken during the flush walk";
  flush_phase := FLUSH_NONE;
endrule;

ruleset i : 0..PENDING_DEPTH-1 do
  rule "slice replays a parked request"
    i < pending_count
    & flush_phase != FLUSH_WALK
    & !miss_outstanding(pending[i].request.line)
    & !replay_blocked(i)
    & queue_count + command_need(pending[i].request) <= QUEUE_DEPTH
    & (way_of(pending[i].request.line) != WAY_COUNT | miss_count < MISS_DEPTH)
  ==>
  var
    r : Request;
    w : WayIndex;
  begin
    r := pending[i].request;
    w := way_of(r.line);
    if w != WAY_COUNT then
      cover "partial clear replays on a fetched line" NIBBLE_COUNT = 1 | !FAST_CLEAR_REVISION
        | (r.opcode = FAST_CLEAR & !r.full & pending[i].fill_wait);
      execute(r, w);
      release_pending(i);
    else
      assert !pending[i].fill_wait "line evicted ahead of its waiters";
      allocate_miss(r);
    endif;
  endrule;
endruleset;

-- A full clear that missed takes the place of a fill: its line is installed
-- clean with the cleared code, and the clear, the oldest waiter, replays
-- first and sets it dirty.  The reference takes the code at the install.
rule "slice installs a line for a clear"
  next_install() < MISS_DEPTH & fill_ready()
==>
var
  k : 0..MISS_DEPTH-1;
  i : 0..PENDING_DEPTH;
  r : Request;
  c : Copy;
begin
  k := next_install();
  i := oldest_parked(miss[k].line);
  assert i != PENDING_DEPTH "install without its clear";
  r := pending[i].request;
  assert r.opcode = FAST_CLEAR & r.full "install behind an older request";

  c.valid := true;
  c.line := r.line;
  undefine c.word;
  clear_line(r, c.word);
  if write_queue.valid & write_queue.line = r.line then
    superseded := true;
  endif;
  install(k, c, true);
end;

rule "slice sends a fill request"
  next_fill_request() < MISS_DEPTH
  & fill_queue_count < FILL_QUEUE_DEPTH
  & !(writeback.valid & writeback.line = miss[next_fill_request()].line)
==>
var
  i : 0..MISS_DEPTH-1;
begin
  i := next_fill_request();
  cover "fill request for a line the controller has yet to write"
    write_queue.valid & write_queue.line = miss[i].line;
  miss[i].requested := true;
  controller_takes_fill_request(miss[i].line);
endrule;

rule "slice sends a command"
  queue_count > 0 & credits > 0
==>
begin
  queue_count := queue_count - 1;
  credits := credits - 1;
  controller_takes_command();
endrule;

rule "slice sends a write-back"
  writeback.valid & !write_queue.valid
==>
var
  c : Copy;
begin
  cover "install waits for the write-back of its line" !FAST_CLEAR_REVISION | LINE_COUNT <= WAY_COUNT
    | (next_install() < MISS_DEPTH & miss[next_install()].line = writeback.line);
  c := writeback;
  undefine writeback;
  writeback.valid := false;
  controller_takes_writeback(c);
endrule;

-- CONTROLLER
rule "controller returns a credit"
  credit_due > 0
==>
begin
  credit_due := credit_due - 1;
  slice_takes_credit();
endrule;

-- The controller reads the line when it returns it, and the fill carries its line for checking only.
rule "controller returns a fill"
  fill_queue_count > 0
  & !(write_queue.valid & write_queue.line = fill_queue[0])
  & fill_ready()
==>
var
  c : Copy;
begin
  c.valid := true;
  c.line := fill_queue[0];
  c.word := metadata[fill_queue[0]];
  for i := 0 to FILL_QUEUE_DEPTH-2 do
    if i + 1 < fill_queue_count then
      fill_queue[i] := fill_queue[i+1];
    endif;
  endfor;
  undefine fill_queue[fill_queue_count - 1];
  fill_queue_count := fill_queue_count - 1;
  slice_takes_fill(c);
endrule;

rule "controller writes a write-back"
  write_queue.valid
==>
begin
  metadata[write_queue.line] := write_queue.word;
  undefine write_queue;
  write_queue.valid := false;
  superseded := false;
endrule;

-- OWNERSHIP
invariant "a metadata line has one owner"
  forall m : Line do
    (way_of(m) != WAY_COUNT ? 1 : 0)
    + (writeback.valid & writeback.line = m ? 1 : 0)
    + (write_queue.valid & write_queue.line = m & !superseded ? 1 : 0) <= 1
  endforall;

-- The newer copy goes out after the queued one, so the controller must
-- write back one address in the order it accepts the write-backs.
invariant "a superseded write-back has a newer copy in the slice"
  superseded -> (write_queue.valid
                 & ((way_of(write_queue.line) != WAY_COUNT
                     & (cache[way_of(write_queue.line)].dirty
                        | exists i : 0..PENDING_DEPTH-1 do
                            i < pending_count & pending[i].request.line = write_queue.line
                            & pending[i].request.opcode = FAST_CLEAR & pending[i].fill_wait endexists))
                    | (writeback.valid & writeback.line = write_queue.line)));

invariant "a line is cached in one way"
  forall w : Way do forall u : Way do
    (w != u & cache[w].valid & cache[u].valid) -> cache[w].line != cache[u].line
  endforall endforall;

invariant "a missing line is not cached"
  forall i : 0..MISS_DEPTH-1 do
    i < miss_count -> way_of(miss[i].line) = WAY_COUNT
  endforall;

-- DATA
invariant "the owner of a metadata line holds the reference state"
  forall m : Line do forall n : Nibble do
    owner_state(m, n) = reference[m][n]
  endforall endforall;

-- STATUS
invariant "an idle slice holds no request"
  slice_idle() -> outstanding() = (crossbar.valid & !crossbar.flush ? 1 : 0);

invariant "credits are conserved"
  credits + credit_due = CMD_CREDITS;

-- PROGRESS
liveness "every request completes"
  outstanding() = 0 & !flush_busy;
