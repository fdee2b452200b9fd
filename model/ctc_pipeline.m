-- SIZES
const
  LINE_COUNT : 3;        -- metadata lines, all in one set
  NIBBLE_COUNT : 1;      -- data lines of one metadata word
  WAY_COUNT : 2;
  FORMAT_COUNT : 1;      -- compressed formats, states 1 to FORMAT_COUNT
  PENDING_DEPTH : 2;
  MISS_DEPTH : 2;
  QUEUE_DEPTH : 2;       -- command queue
  CMD_CREDITS : 1;
  BUFFER_DEPTH : 2;      -- data write buffer
  REQUEST_LIMIT : 3;     -- requests the top keeps outstanding
  FLUSH_OFFERED : true;
  FAST_CLEAR_REVISION : false;
  FREE_TIMING : true;    -- credits and write-back ready at any time, else at once
  PROGRESS_CHECKED : true;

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

  Kind : enum { OP_NEW, OP_REPLAY, OP_FILL, OP_VICTIM, OP_WALK };
  Operation : record
    valid : boolean;
    kind : Kind;
    request : Request;            -- new request or replay
    waiter : boolean;             -- replay of a fill waiter, cannot miss
    hit : boolean;                -- tag compare on the tags read in A
    way : Way;                    -- hit way, or the way a victim read or walk reads
    park_data : boolean;          -- same data line parked, seen in A or committed since
    park_line : boolean;          -- same metadata line missing, seen in A or committed since
    word : Word;                  -- data word read in T
  end;

  Events : record
    locked_over_older : boolean;  -- fill takes the lock with operations in T or L
    held_full : boolean;          -- request held in X by a full pending table
    forwarded : boolean;
    merged : boolean;
    decompressed : boolean;
    wb_wait : boolean;            -- fill request waits for the write-back of its line
    victim_written : boolean;
    flush_written : boolean;
    hazard_parked : boolean;      -- operation in T parks behind a miss committed after its A
    credit_wait : boolean;
    install_locked_over_older : boolean;
    install_wb_wait : boolean;    -- install waits for the write-back of its line
    install_victim_written : boolean;
    clear_parked_behind_request : boolean;  -- of another data line
    request_parked_behind_clear : boolean;  -- of another data line
    clear_hazard_parked : boolean;  -- parks behind a clear taken after its A
    partial_clear_replayed : boolean;  -- on a fetched line
    clear_forwarded : boolean;    -- partial clear takes its word from the write buffer
    clear_held : boolean;         -- full clear held in T for the write buffer
    install_after_fill : boolean; -- install and fill both waiting, install goes
    fill_after_install : boolean; -- install and fill both waiting, fill goes
    three_waiters : boolean;      -- read, clear and write waiting on one fill
  end;

  Choice : enum { GRANT_NONE, GRANT_VICTIM, GRANT_INSTALL, GRANT_FILL, GRANT_REPLAY, GRANT_WALK,
                  GRANT_FLUSH, GRANT_NEW };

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
  -- crossbar and X
  skid : record
    valid : boolean;
    flush : boolean;
    request : Request;
  end;

  -- testbench scoreboard and reference memory
  expected : array [Line] of array [Nibble] of Order;
  reference : array [Line] of Word;

  -- pipeline registers
  stage_t : Operation;
  stage_l : Operation;

  -- arrays
  tags : array [Way] of Line;     -- one tag SRAM word holds both ways
  valid : array [Way] of boolean;
  dirty : array [Way] of boolean;
  lru : Way;                      -- victim when both ways are valid
  data : array [Way] of Word;
  buffer : array [0..BUFFER_DEPTH-1] of record
    way : Way;
    word : Word;
  end;
  buffer_count : 0..BUFFER_DEPTH;

  -- tables
  pending : array [0..PENDING_DEPTH-1] of record
    request : Request;
    fill_wait : boolean;          -- waiter of the last fill
    in_flight : boolean;          -- replay granted, not yet through L
  end;
  pending_count : 0..PENDING_DEPTH;
  miss : array [0..MISS_DEPTH-1] of record
    line : Line;
    install : boolean;            -- full clear, installed without a fetch
    requested : boolean;
    stale : boolean;              -- memory was stale when the controller took the request
  end;
  miss_count : 0..MISS_DEPTH;
  queue_count : 0..QUEUE_DEPTH;
  credits : 0..CMD_CREDITS;
  writeback : record
    valid : boolean;
    line : Line;
    word : Word;
  end;

  -- fill engine, holds the set lock while not idle
  fill_phase : enum { FILL_IDLE, FILL_LOOKUP, FILL_VICTIM_READ, FILL_VICTIM };
  fill_install : boolean;           -- install for a clear, not a fill
  install_last : boolean;           -- the engine's last start was an install
  fill_line : Line;
  fill_word : Word;
  fill_tags : array [Way] of Line;   -- tag word as read in A
  fill_victim : Way;

  -- flush walk
  flush_active : boolean;
  walk_next : 0..WAY_COUNT;

  -- controller memory: whether it holds each line's current state
  memory_current : array [Line] of boolean;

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

function full_clear(r : Request) : boolean;
begin
  return r.opcode = FAST_CLEAR & r.full;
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

-- LOOKUPS
function other(w : Way) : Way;
begin
  return WAY_COUNT - 1 - w;
end;

function way_of(m : Line) : WayIndex;
begin
  for w : Way do
    if valid[w] & tags[w] = m then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function buffer_index(w : Way) : 0..BUFFER_DEPTH;
begin
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_count & buffer[i].way = w then
      return i;
    endif;
  endfor;
  return BUFFER_DEPTH;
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

-- Only one replay of a data line is in flight, and a clear in flight is
-- alone on its metadata line.
function in_flight_index(r : Request) : 0..PENDING_DEPTH;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].in_flight & matches(pending[i].request, r) then
      return i;
    endif;
  endfor;
  return PENDING_DEPTH;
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

function waiters_left() : boolean;
begin
  return exists i : 0..PENDING_DEPTH-1 do i < pending_count & pending[i].fill_wait endexists;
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

-- the miss that the next fill answers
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

function miss_index(m : Line) : 0..MISS_DEPTH;
begin
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & miss[i].line = m then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

-- ROOM IN THE TABLES
-- A clear sends no command but is counted like a read.
function command_need(r : Request) : 1..2;
begin
  if r.opcode = PARTIAL_WRITE then
    return 2;
  endif;
  return 1;
end;

function pending_need(op : Operation) : 0..1;
begin
  if op.valid & op.kind = OP_NEW then
    return 1;
  endif;
  return 0;
end;

function miss_need(op : Operation) : 0..1;
begin
  if op.valid & (op.kind = OP_NEW | (op.kind = OP_REPLAY & !op.waiter)) then
    return 1;
  endif;
  return 0;
end;

function queue_need(op : Operation) : 0..2;
begin
  if op.valid & (op.kind = OP_NEW | op.kind = OP_REPLAY) then
    return command_need(op.request);
  endif;
  return 0;
end;

-- A grant must leave room for every operation already in T and L, since
-- the operation in L commits only at the end of this cycle.
function room_for(op : Operation) : boolean;
begin
  return pending_need(stage_t) + pending_need(stage_l) + pending_need(op)
           <= PENDING_DEPTH - pending_count
       & miss_need(stage_t) + miss_need(stage_l) + miss_need(op)
           <= MISS_DEPTH - miss_count
       & queue_need(stage_t) + queue_need(stage_l) + queue_need(op)
           <= QUEUE_DEPTH - queue_count;
end;

-- The controller may read the line as soon as it takes the fill request.  A
-- stale line comes back with every nibble wrong, so that a lost write-back
-- shows at the fill.
function fill_data(i : 0..MISS_DEPTH-1) : Word;
var
  word : Word;
begin
  for n : Nibble do
    if miss[i].stale then
      word[n] := FORMAT_COUNT - reference[miss[i].line][n];
    else
      word[n] := reference[miss[i].line][n];
    endif;
  endfor;
  return word;
end;

-- ARBITER
-- A replay waits while an older entry that matches it is still in the table,
-- because a replay that misses again parks again with its age.  The
-- fast-clear revision also grants the entries of one metadata line in
-- arrival order.
function replay_blocked(i : 0..PENDING_DEPTH-1) : boolean;
begin
  return exists j : 0..PENDING_DEPTH-1 do
    j < i & pending[j].request.line = pending[i].request.line
    & (matches(pending[j].request, pending[i].request)
       | (FAST_CLEAR_REVISION & !pending[j].in_flight))
  endexists;
end;

function replay_candidate() : 0..PENDING_DEPTH;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & !pending[i].in_flight
       & !miss_outstanding(pending[i].request.line)
       & !replay_blocked(i) then
      return i;
    endif;
  endfor;
  return PENDING_DEPTH;
end;

function lookup(r : Request; kind : Kind) : Operation;
var
  op : Operation;
  w : WayIndex;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.request := r;
  op.waiter := false;
  w := way_of(r.line);
  op.hit := w != WAY_COUNT;
  if op.hit then
    op.way := w;
  endif;
  op.park_data := kind = OP_NEW & parked_before(r, pending_count);
  op.park_line := kind = OP_NEW & miss_outstanding(r.line);
  return op;
end;

function replay_operation(i : 0..PENDING_DEPTH-1) : Operation;
var
  op : Operation;
begin
  op := lookup(pending[i].request, OP_REPLAY);
  op.waiter := pending[i].fill_wait;
  return op;
end;

-- An install waits for the write-back buffer as a fill does, so it never
-- meets an older copy of its line there.
function engine_free() : boolean;
begin
  return fill_phase = FILL_IDLE & !waiters_left() & !writeback.valid & !flush_active;
end;

function install_waiting() : boolean;
begin
  return engine_free() & next_install() != MISS_DEPTH;
end;

-- Installs and controller fills take turns: when both wait, the one that
-- started last goes second.
function fill_ready() : boolean;
begin
  return engine_free() & fill_head() != MISS_DEPTH & miss[fill_head()].requested
       & !(install_waiting() & !install_last);
end;

function walk_in_flight() : boolean;
begin
  return (stage_t.valid & stage_t.kind = OP_WALK) | (stage_l.valid & stage_l.kind = OP_WALK);
end;

-- Priority: victim read, install or fill, replay, flush walk, new request.
-- A replay that is short of room takes the slot anyway, so that new requests
-- cannot starve it.
function choose(fill_offer : boolean) : Choice;
var
  i : 0..PENDING_DEPTH;
begin
  if fill_phase = FILL_VICTIM_READ then
    return GRANT_VICTIM;
  endif;
  if install_waiting() & !(fill_offer & fill_ready()) then
    return GRANT_INSTALL;
  endif;
  if fill_offer & fill_ready() then
    return GRANT_FILL;
  endif;
  if fill_phase != FILL_IDLE then
    return GRANT_NONE;
  endif;
  i := replay_candidate();
  if i != PENDING_DEPTH then
    if room_for(replay_operation(i)) then
      return GRANT_REPLAY;
    endif;
    return GRANT_NONE;
  endif;
  if flush_active then
    if walk_next != WAY_COUNT & !walk_in_flight() & !writeback.valid then
      return GRANT_WALK;
    endif;
    return GRANT_NONE;
  endif;
  if skid.valid & skid.flush then
    if pending_count = 0 & miss_count = 0 & !stage_t.valid & !stage_l.valid then
      return GRANT_FLUSH;
    endif;
    return GRANT_NONE;
  endif;
  if skid.valid & room_for(lookup(skid.request, OP_NEW)) then
    return GRANT_NEW;
  endif;
  return GRANT_NONE;
end;

-- COMMANDS
-- The command queue is in order, so a command is checked against the reference as it enters.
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

-- L STAGE ACTIONS
procedure buffer_write(w : Way; word : Word; var seen : Events);
var
  i : 0..BUFFER_DEPTH;
begin
  i := buffer_index(w);
  if i = BUFFER_DEPTH then
    assert buffer_count < BUFFER_DEPTH "write buffer overflow";
    i := buffer_count;
    buffer_count := buffer_count + 1;
    buffer[i].way := w;
  else
    seen.merged := true;
  endif;
  buffer[i].word := word;
end;

procedure buffer_drop(w : Way);
var
  i : 0..BUFFER_DEPTH;
begin
  i := buffer_index(w);
  if i != BUFFER_DEPTH then
    for j := 0 to BUFFER_DEPTH-2 do
      if j >= i then
        buffer[j] := buffer[j+1];
      endif;
    endfor;
    undefine buffer[BUFFER_DEPTH-1];
    buffer_count := buffer_count - 1;
  endif;
end;

-- A full clear writes the line without reading it, into an empty write
-- buffer.  A clear sends no command, so it updates the reference where it
-- writes.
procedure execute_clear(r : Request; w : Way; word : Word; var seen : Events);
var
  changed : Word;
  merged : boolean;
begin
  complete(r);
  if r.full then
    assert buffer_count = 0 "whole-line clear in L with the write buffer in use";
    undefine changed;
  else
    changed := word;
  endif;
  for n : Nibble do
    if covers(r, n) then
      changed[n] := r.format;
      reference[r.line][n] := r.format;
    endif;
  endfor;
  merged := seen.merged;
  buffer_write(w, changed, seen);
  seen.merged := merged;
  dirty[w] := true;
  memory_current[r.line] := false;
  lru := other(w);
end;

procedure execute(r : Request; w : Way; word : Word; var seen : Events);
var
  old : State;
  new : State;
  changed : Word;
begin
  if r.opcode = FAST_CLEAR then
    execute_clear(r, w, word, seen);
    return;
  endif;
  complete(r);
  old := word[r.nibble];
  switch r.opcode
  case READ:
    send(CMD_READ, r, old);
    new := old;
  case PARTIAL_WRITE:
    if old != 0 then
      send(CMD_DECOMPRESS, r, old);
      seen.decompressed := true;
    endif;
    send(CMD_WRITE, r, 0);
    new := 0;
  case COMPRESSED_WRITE:
    send(CMD_CWRITE, r, r.format);
    new := r.format;
  endswitch;
  if new != old then
    changed := word;
    changed[r.nibble] := new;
    buffer_write(w, changed, seen);
    dirty[w] := true;
    memory_current[r.line] := false;
  endif;
  lru := other(w);
end;

procedure park_new(r : Request);
begin
  assert pending_count < PENDING_DEPTH "pending table overflow";
  pending[pending_count].request := r;
  pending[pending_count].fill_wait := false;
  pending[pending_count].in_flight := false;
  pending_count := pending_count + 1;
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

procedure allocate_miss(r : Request);
begin
  assert miss_count < MISS_DEPTH "miss table overflow";
  assert !miss_outstanding(r.line) "second miss entry for one metadata line";
  miss[miss_count].line := r.line;
  miss[miss_count].install := full_clear(r);
  if full_clear(r) then
    undefine miss[miss_count].requested;
  else
    miss[miss_count].requested := false;
  endif;
  undefine miss[miss_count].stale;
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

-- Tag write of a fill: the tag SRAM word is rewritten as read in A, with the
-- victim's tag replaced.  Valid and dirty are flops and only the victim's change.
-- An install writes the line clean with the cleared code.  Its clear is the
-- oldest waiter and sets the line dirty when it replays as a hit, before the
-- set can be locked again.  The reference takes the code here, and memory is
-- stale from here on.
procedure install(v : Way; var seen : Events);
var
  k : 0..MISS_DEPTH;
  i : 0..PENDING_DEPTH;
  read_seen : boolean;
  clear_seen : boolean;
begin
  data[v] := fill_word;
  tags := fill_tags;
  tags[v] := fill_line;
  valid[v] := true;
  dirty[v] := false;
  lru := other(v);
  buffer_drop(v);

  k := miss_index(fill_line);
  assert k != MISS_DEPTH & miss[k].install = fill_install "fill without its miss entry";
  assert fill_install | k = fill_head() "fill does not match the oldest miss";
  release_miss(k);

  if fill_install then
    i := oldest_parked(fill_line);
    assert i != PENDING_DEPTH "install without its clear";
    assert full_clear(pending[i].request) "install behind an older request";
    for n : Nibble do
      reference[fill_line][n] := pending[i].request.format;
    endfor;
    memory_current[fill_line] := false;
  endif;

  read_seen := false;
  clear_seen := false;
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].request.line = fill_line then
      pending[i].fill_wait := true;
      switch pending[i].request.opcode
      case READ:
        read_seen := true;
      case FAST_CLEAR:
        clear_seen := read_seen;
      else
        if clear_seen then
          seen.three_waiters := true;
        endif;
      endswitch;
    endif;
  endfor;

  fill_phase := FILL_IDLE;
  undefine fill_install;
  undefine fill_line;
  undefine fill_word;
  undefine fill_tags;
  undefine fill_victim;
end;

-- whether the operation in L puts a word into the write buffer
function writes_word(op : Operation; word : Word) : boolean;
begin
  if !op.valid | (op.kind != OP_NEW & op.kind != OP_REPLAY) | !op.hit | op.park_data | op.park_line then
    return false;
  endif;
  switch op.request.opcode
  case FAST_CLEAR:
    return true;
  case PARTIAL_WRITE:
    return word[op.request.nibble] != 0;
  case COMPRESSED_WRITE:
    return word[op.request.nibble] != op.request.format;
  else
    return false;
  endswitch;
end;

-- THE CLOCK
-- Every stage works on the registered state, and all results are written at
-- the end of the cycle.
procedure cycle(fill_offer : boolean; wb_ready : boolean; credit : boolean);
var
  c : Choice;
  grant : Operation;
  i : 0..PENDING_DEPTH;
  f : 0..MISS_DEPTH;
  t_way : WayIndex;
  t_word : Word;
  l_word : Word;
  b : 0..BUFFER_DEPTH;
  drain : 0..BUFFER_DEPTH;
  missed : boolean;
  missed_line : Line;
  parked : boolean;
  parked_request : Request;
  v : Way;
  hold : boolean;
  seen : Events;
begin
  seen.locked_over_older := false;
  seen.held_full := false;
  seen.forwarded := false;
  seen.merged := false;
  seen.decompressed := false;
  seen.wb_wait := false;
  seen.victim_written := false;
  seen.flush_written := false;
  seen.hazard_parked := false;
  seen.credit_wait := false;
  seen.install_locked_over_older := false;
  seen.install_wb_wait := false;
  seen.install_victim_written := false;
  seen.clear_parked_behind_request := false;
  seen.request_parked_behind_clear := false;
  seen.clear_hazard_parked := false;
  seen.partial_clear_replayed := false;
  seen.clear_forwarded := false;
  seen.clear_held := false;
  seen.install_after_fill := false;
  seen.fill_after_install := false;
  seen.three_waiters := false;

  -- L: forward from the write buffer as registered
  undefine l_word;
  if stage_l.valid & stage_l.kind != OP_FILL
     & ((stage_l.kind != OP_NEW & stage_l.kind != OP_REPLAY)
        | (stage_l.hit & !full_clear(stage_l.request))) then
    b := buffer_index(stage_l.way);
    if b != BUFFER_DEPTH then
      l_word := buffer[b].word;
      if (stage_l.kind = OP_NEW | stage_l.kind = OP_REPLAY) & stage_l.request.opcode = FAST_CLEAR then
        seen.clear_forwarded := true;
      else
        seen.forwarded := true;
      endif;
    else
      l_word := stage_l.word;
    endif;
  endif;

  -- T holds a whole-line clear that hits until the write buffer is empty
  -- and L writes no word, and A stalls behind it.
  hold := stage_t.valid & (stage_t.kind = OP_NEW | stage_t.kind = OP_REPLAY)
          & full_clear(stage_t.request) & stage_t.hit & !stage_t.park_data & !stage_t.park_line
          & (buffer_count > 0 | writes_word(stage_l, l_word));
  seen.clear_held := hold;

  -- A: arbitration and lookup
  if fill_phase = FILL_IDLE & !waiters_left() & next_install() != MISS_DEPTH
     & writeback.valid & writeback.line = miss[next_install()].line then
    seen.install_wb_wait := true;
  endif;
  if engine_free() & next_install() != MISS_DEPTH
     & fill_head() != MISS_DEPTH & miss[fill_head()].requested & !hold then
    if install_last then
      seen.fill_after_install := fill_offer;
    else
      seen.install_after_fill := true;
    endif;
  endif;
  if hold then
    c := GRANT_NONE;
  else
    c := choose(fill_offer);
  endif;
  undefine grant;
  grant.valid := false;
  switch c
  case GRANT_VICTIM:
    grant.valid := true;
    grant.kind := OP_VICTIM;
    grant.way := fill_victim;
    fill_phase := FILL_VICTIM;
  case GRANT_INSTALL:
    grant.valid := true;
    grant.kind := OP_FILL;
    fill_phase := FILL_LOOKUP;
    fill_install := true;
    install_last := true;
    fill_line := miss[next_install()].line;
    i := oldest_parked(fill_line);
    assert i != PENDING_DEPTH "clear allocation without its clear";
    for n : Nibble do
      fill_word[n] := pending[i].request.format;
    endfor;
    fill_tags := tags;
    if stage_t.valid | stage_l.valid then
      seen.install_locked_over_older := true;
    endif;
  case GRANT_FILL:
    grant.valid := true;
    grant.kind := OP_FILL;
    fill_phase := FILL_LOOKUP;
    fill_install := false;
    install_last := false;
    fill_line := miss[fill_head()].line;
    fill_word := fill_data(fill_head());
    fill_tags := tags;
    if stage_t.valid | stage_l.valid then
      seen.locked_over_older := true;
    endif;
  case GRANT_REPLAY:
    i := replay_candidate();
    grant := replay_operation(i);
    pending[i].in_flight := true;
  case GRANT_WALK:
    grant.valid := true;
    grant.kind := OP_WALK;
    grant.way := walk_next;
    walk_next := walk_next + 1;
  case GRANT_FLUSH:
    flush_active := true;
    walk_next := 0;
    undefine skid;
    skid.valid := false;
  case GRANT_NEW:
    grant := lookup(skid.request, OP_NEW);
    undefine skid;
    skid.valid := false;
  case GRANT_NONE:
    if !hold & skid.valid & !skid.flush & fill_phase = FILL_IDLE & !flush_active
       & pending_count + pending_need(stage_t) + pending_need(stage_l) = PENDING_DEPTH then
      seen.held_full := true;
    endif;
  endswitch;

  -- T: read the data word of the hit way, the victim or the walked way
  t_way := WAY_COUNT;
  undefine t_word;
  if stage_t.valid then
    switch stage_t.kind
    case OP_NEW, OP_REPLAY:
      if stage_t.hit & !full_clear(stage_t.request) then
        t_way := stage_t.way;
      endif;
    case OP_VICTIM:
      t_way := stage_t.way;
    case OP_WALK:
      if valid[stage_t.way] then
        t_way := stage_t.way;
      endif;
    else
    endswitch;
  endif;
  if t_way != WAY_COUNT then
    t_word := data[t_way];
  endif;

  -- write buffer: the oldest word whose SRAM T is not reading
  drain := BUFFER_DEPTH;
  for j := BUFFER_DEPTH-1 to 0 by -1 do
    if j < buffer_count & buffer[j].way != t_way then
      drain := j;
    endif;
  endfor;
  if drain != BUFFER_DEPTH then
    data[buffer[drain].way] := buffer[drain].word;
    buffer_drop(buffer[drain].way);
  endif;

  -- controller side: next fill request, write-back accepted
  -- A fill request goes out only from the cycle after the write-back of its
  -- line was accepted, so the two never transfer at one edge.
  f := next_fill_request();
  if f != MISS_DEPTH then
    if !(writeback.valid & writeback.line = miss[f].line) then
      miss[f].requested := true;
      miss[f].stale := !memory_current[miss[f].line];
    else
      seen.wb_wait := true;
    endif;
  endif;
  if wb_ready then
    memory_current[writeback.line] := true;
    undefine writeback;
    writeback.valid := false;
  endif;

  -- L: commit
  missed := false;
  parked := false;
  undefine missed_line;
  undefine parked_request;
  if stage_l.valid then
    switch stage_l.kind
    case OP_NEW, OP_REPLAY:
      alias q : stage_l do
        i := in_flight_index(q.request);
        if q.kind = OP_REPLAY then
          assert i != PENDING_DEPTH "replay lost its pending entry";
          pending[i].in_flight := false;
        endif;
        if q.park_data | q.park_line then
          if q.kind = OP_NEW then
            for j := 0 to PENDING_DEPTH-1 do
              if j < pending_count & pending[j].request.line = q.request.line then
                if q.request.opcode = FAST_CLEAR & pending[j].request.opcode != FAST_CLEAR
                   & !covers(q.request, pending[j].request.nibble) then
                  seen.clear_parked_behind_request := true;
                endif;
                if q.request.opcode != FAST_CLEAR & pending[j].request.opcode = FAST_CLEAR
                   & !covers(pending[j].request, q.request.nibble) then
                  seen.request_parked_behind_clear := true;
                endif;
              endif;
            endfor;
            park_new(q.request);
            parked := true;
            parked_request := q.request;
          endif;
        elsif q.hit then
          assert valid[q.way] & tags[q.way] = q.request.line "tag read in A went stale";
          if q.kind = OP_REPLAY & q.waiter & q.request.opcode = FAST_CLEAR & !q.request.full then
            seen.partial_clear_replayed := true;
          endif;
          execute(q.request, q.way, l_word, seen);
          if q.kind = OP_REPLAY then
            release_pending(i);
          endif;
        else
          assert way_of(q.request.line) = WAY_COUNT "tag read in A went stale";
          assert q.kind = OP_NEW | !q.waiter "line evicted ahead of its waiters";
          allocate_miss(q.request);
          missed := true;
          missed_line := q.request.line;
          if q.kind = OP_NEW then
            park_new(q.request);
            parked := true;
            parked_request := q.request;
          endif;
        endif;
      endalias;
    case OP_FILL:
      v := lru;
      for w := WAY_COUNT-1 to 0 by -1 do
        if !valid[w] then
          v := w;
        endif;
      endfor;
      if valid[v] & dirty[v] then
        fill_phase := FILL_VICTIM_READ;
        fill_victim := v;
      else
        install(v, seen);
      endif;
    case OP_VICTIM:
      assert !writeback.valid "write-back buffer busy at a victim read";
      writeback.valid := true;
      writeback.line := tags[stage_l.way];
      writeback.word := l_word;
      if fill_install then
        seen.install_victim_written := true;
      else
        seen.victim_written := true;
      endif;
      install(stage_l.way, seen);
    case OP_WALK:
      if valid[stage_l.way] then
        if dirty[stage_l.way] then
          assert !writeback.valid "write-back buffer busy in the flush walk";
          writeback.valid := true;
          writeback.line := tags[stage_l.way];
          writeback.word := l_word;
          seen.flush_written := true;
        endif;
        valid[stage_l.way] := false;
        dirty[stage_l.way] := false;
        buffer_drop(stage_l.way);
        undefine tags[stage_l.way];
        undefine data[stage_l.way];
      endif;
      if stage_l.way = WAY_COUNT - 1 then
        assert pending_count = 0 & miss_count = 0 "request taken during the flush walk";
        assert forall w : Way do !valid[w] endforall "line left valid by the flush";
        flush_active := false;
        walk_next := 0;
      endif;
    endswitch;
  endif;

  -- hazards: results committed after the younger operations read the tables
  if missed then
    if stage_t.valid & (stage_t.kind = OP_NEW | stage_t.kind = OP_REPLAY)
       & stage_t.request.line = missed_line then
      stage_t.park_line := true;
      seen.hazard_parked := true;
    endif;
    if grant.valid & (grant.kind = OP_NEW | grant.kind = OP_REPLAY)
       & grant.request.line = missed_line then
      grant.park_line := true;
    endif;
  endif;
  if parked then
    if stage_t.valid & stage_t.kind = OP_NEW & matches(parked_request, stage_t.request) then
      stage_t.park_data := true;
      if stage_t.request.opcode = FAST_CLEAR | parked_request.opcode = FAST_CLEAR then
        seen.clear_hazard_parked := true;
      endif;
    endif;
    if grant.valid & grant.kind = OP_NEW & matches(parked_request, grant.request) then
      grant.park_data := true;
    endif;
  endif;

  -- command output register and credits
  if queue_count > 0 & credits > 0 then
    queue_count := queue_count - 1;
    credits := credits - 1;
  elsif queue_count > 0 then
    seen.credit_wait := true;
  endif;
  if credit then
    credits := credits + 1;
  endif;

  -- pipeline advance
  if hold then
    undefine stage_l;
    stage_l.valid := false;
  else
    stage_l := stage_t;
    if stage_l.valid & t_way != WAY_COUNT then
      stage_l.word := t_word;
    endif;
    stage_t := grant;
  endif;

  -- COVERAGE
  -- Cases that a size cannot reach are taken as covered there.
  cover "fill takes the set lock with operations in T or L" seen.locked_over_older;
  cover "request held in X by a full pending table" REQUEST_LIMIT <= PENDING_DEPTH | seen.held_full;
  cover "L takes a word from the write buffer" seen.forwarded;
  cover "state change merged into a buffered word" NIBBLE_COUNT = 1 | seen.merged;
  cover "decompress before a partial write" seen.decompressed;
  cover "fill request waits for the write-back of its line" !FREE_TIMING | seen.wb_wait;
  cover "dirty victim written back" LINE_COUNT <= WAY_COUNT | seen.victim_written;
  cover "flush writes back a dirty line" !FLUSH_OFFERED | seen.flush_written;
  cover "operation in T parks behind a miss committed after its A" seen.hazard_parked;
  cover "commands wait for a credit" seen.credit_wait;
  cover "install takes the set lock with operations in T or L"
    !FAST_CLEAR_REVISION | seen.install_locked_over_older;
  cover "install waits for the write-back of its line"
    !FAST_CLEAR_REVISION | !FREE_TIMING | seen.install_wb_wait;
  cover "install writes back a dirty victim"
    !FAST_CLEAR_REVISION | LINE_COUNT <= WAY_COUNT | seen.install_victim_written;
  cover "whole-line clear held in T for the write buffer" !FAST_CLEAR_REVISION | seen.clear_held;
  cover "install goes ahead of a fill that the controller holds"
    !FAST_CLEAR_REVISION | LINE_COUNT = 1 | seen.install_after_fill;
  cover "fill goes ahead of a waiting install"
    !FAST_CLEAR_REVISION | LINE_COUNT <= WAY_COUNT | seen.fill_after_install;
  cover "operation in T parks behind a clear taken after its A" !FAST_CLEAR_REVISION | seen.clear_hazard_parked;
  cover "clear parks behind a request of another data line"
    !FAST_CLEAR_REVISION | NIBBLE_COUNT = 1 | seen.clear_parked_behind_request;
  cover "request parks behind a clear of another data line"
    !FAST_CLEAR_REVISION | NIBBLE_COUNT = 1 | seen.request_parked_behind_clear;
  cover "partial clear replays on a fetched line"
    !FAST_CLEAR_REVISION | NIBBLE_COUNT = 1 | seen.partial_clear_replayed;
  cover "partial clear takes its word from the write buffer"
    !FAST_CLEAR_REVISION | NIBBLE_COUNT = 1 | seen.clear_forwarded;
  cover "read, clear and write wait on one fill"
    !FAST_CLEAR_REVISION | NIBBLE_COUNT = 1 | PENDING_DEPTH < 3 | seen.three_waiters;
end;

-- OWNER
function owner_state(m : Line; n : Nibble) : State;
var
  w : WayIndex;
  b : 0..BUFFER_DEPTH;
begin
  w := way_of(m);
  if w != WAY_COUNT then
    b := buffer_index(w);
    if b != BUFFER_DEPTH then
      return buffer[b].word[n];
    endif;
    return data[w][n];
  endif;
  if writeback.valid & writeback.line = m then
    return writeback.word[n];
  endif;
  assert memory_current[m] "memory is the only copy and is stale";
  return reference[m][n];
end;

-- START
startstate "reset"
begin
  undefine skid;
  skid.valid := false;
  for m : Line do
    for n : Nibble do
      undefine expected[m][n];
      expected[m][n].count := 0;
      reference[m][n] := 0;
    endfor;
    memory_current[m] := true;
  endfor;

  undefine stage_t;
  stage_t.valid := false;
  undefine stage_l;
  stage_l.valid := false;

  undefine tags;
  undefine data;
  for w : Way do
    valid[w] := false;
    dirty[w] := false;
  endfor;
  lru := 0;
  undefine buffer;
  buffer_count := 0;

  undefine pending;
  pending_count := 0;
  undefine miss;
  miss_count := 0;
  queue_count := 0;
  credits := CMD_CREDITS;
  undefine writeback;
  writeback.valid := false;

  fill_phase := FILL_IDLE;
  undefine fill_install;
  install_last := false;
  undefine fill_line;
  undefine fill_word;
  undefine fill_tags;
  undefine fill_victim;

  flush_active := false;
  walk_next := 0;
end;

-- CLOCK
ruleset fill_offer : boolean; wb_ready : boolean; credit : boolean do
  rule "cycle"
    (fill_offer -> fill_ready())
    & (wb_ready -> writeback.valid)
    & (credit -> credits < CMD_CREDITS)
    & (FREE_TIMING | (wb_ready = writeback.valid & credit = (credits < CMD_CREDITS)))
  ==>
  begin
    cycle(fill_offer, wb_ready, credit);
  endrule;
endruleset;

-- TOP
-- X is loaded between two clock edges, which is the same as loading it at
-- the end of the cycle in which it was granted or found empty.
ruleset opcode : Opcode; m : Line; n : Nibble; format : State do
  rule "top offers a request"
    !skid.valid
    & outstanding() < REQUEST_LIMIT
    & opcode != FAST_CLEAR
    & ((opcode = COMPRESSED_WRITE) = (format != 0))
  ==>
  begin
    skid.valid := true;
    skid.flush := false;
    skid.request.opcode := opcode;
    skid.request.line := m;
    skid.request.nibble := n;
    skid.request.format := format;
    skid.request.full := false;
    expect(skid.request);
  endrule;
endruleset;

-- A clear of one data line stands for a partial one, which exists only with
-- two data lines or more.  The top starts no clear during a flush walk.
ruleset m : Line; full : boolean; n : Nibble; code : 1..FORMAT_COUNT do
  rule "top offers a clear"
    FAST_CLEAR_REVISION & !skid.valid & !flush_active
    & outstanding() < REQUEST_LIMIT
    & (full | NIBBLE_COUNT > 1)
  ==>
  begin
    skid.valid := true;
    skid.flush := false;
    skid.request.opcode := FAST_CLEAR;
    skid.request.line := m;
    if full then
      undefine skid.request.nibble;
    else
      skid.request.nibble := n;
    endif;
    skid.request.format := code;
    skid.request.full := full;
    expect(skid.request);
  endrule;
endruleset;

rule "top offers a flush"
  FLUSH_OFFERED & !skid.valid & !flush_active
==>
begin
  skid.valid := true;
  skid.flush := true;
endrule;

-- OWNERSHIP
invariant "a line is cached in one way"
  forall w : Way do forall u : Way do
    (w != u & valid[w] & valid[u]) -> tags[w] != tags[u]
  endforall endforall;

invariant "a metadata line has one owner"
  forall m : Line do
    (way_of(m) != WAY_COUNT ? 1 : 0) + (writeback.valid & writeback.line = m ? 1 : 0) <= 1
  endforall;

invariant "a missing line is not cached"
  forall i : 0..MISS_DEPTH-1 do
    i < miss_count -> way_of(miss[i].line) = WAY_COUNT
  endforall;

invariant "the write buffer holds only dirty ways"
  forall i : 0..BUFFER_DEPTH-1 do
    i < buffer_count -> (valid[buffer[i].way] & dirty[buffer[i].way])
  endforall;

-- DATA
invariant "the owner of a metadata line holds the reference state"
  forall m : Line do forall n : Nibble do
    owner_state(m, n) = reference[m][n]
  endforall endforall;

invariant "a dirty way is valid"
  forall w : Way do dirty[w] -> valid[w] endforall;

-- PROGRESS
liveness "every request completes"
  !PROGRESS_CHECKED | (outstanding() = 0 & !skid.valid & !flush_active);
