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

  Opcode : enum { READ, PARTIAL_WRITE, COMPRESSED_WRITE };
  Request : record
    opcode : Opcode;
    line : Line;
    nibble : Nibble;
    format : State;               -- 0 unless a compressed write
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
  end;

  Choice : enum { GRANT_NONE, GRANT_VICTIM, GRANT_FILL, GRANT_REPLAY, GRANT_WALK, GRANT_FLUSH, GRANT_NEW };

  Order : record
    count : 0..REQUEST_LIMIT;
    entry : array [0..REQUEST_LIMIT-1] of record
      opcode : Opcode;
      format : State;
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
  fill_line : Line;
  fill_word : Word;
  fill_tags : array [Way] of Line;   -- tag word as read in A
  fill_victim : Way;

  -- flush walk
  flush_active : boolean;
  walk_next : 0..WAY_COUNT;

  -- controller memory: whether it holds each line's current state
  memory_current : array [Line] of boolean;

-- SCOREBOARD
function outstanding() : 0..LINE_COUNT * NIBBLE_COUNT * REQUEST_LIMIT;
var
  total : 0..LINE_COUNT * NIBBLE_COUNT * REQUEST_LIMIT;
begin
  total := 0;
  for m : Line do
    for n : Nibble do
      total := total + expected[m][n].count;
    endfor;
  endfor;
  return total;
end;

procedure expect(r : Request);
var
  slot : 0..REQUEST_LIMIT-1;
begin
  slot := expected[r.line][r.nibble].count;
  expected[r.line][r.nibble].entry[slot].opcode := r.opcode;
  expected[r.line][r.nibble].entry[slot].format := r.format;
  expected[r.line][r.nibble].count := slot + 1;
end;

procedure complete(r : Request);
begin
  alias order : expected[r.line][r.nibble] do
    if order.count = 0 then
      error "command for a request that was never sent";
    endif;
    if order.entry[0].opcode != r.opcode | order.entry[0].format != r.format then
      error "request passed an earlier one to the same data line";
    endif;
    for i := 0 to REQUEST_LIMIT-2 do
      order.entry[i] := order.entry[i+1];
    endfor;
    undefine order.entry[REQUEST_LIMIT-1];
    order.count := order.count - 1;
  endalias;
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

function parked_before(m : Line; n : Nibble; limit : 0..PENDING_DEPTH) : boolean;
begin
  return exists i : 0..PENDING_DEPTH-1 do
    i < limit & pending[i].request.line = m & pending[i].request.nibble = n
  endexists;
end;

function in_flight_index(m : Line; n : Nibble) : 0..PENDING_DEPTH;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].in_flight
       & pending[i].request.line = m & pending[i].request.nibble = n then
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
    if i < miss_count & !miss[i].requested then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

-- ROOM IN THE TABLES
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
function replay_candidate() : 0..PENDING_DEPTH;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & !pending[i].in_flight
       & !miss_outstanding(pending[i].request.line)
       & !parked_before(pending[i].request.line, pending[i].request.nibble, i) then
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
  op.park_data := kind = OP_NEW & parked_before(r.line, r.nibble, pending_count);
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

function fill_ready() : boolean;
begin
  return fill_phase = FILL_IDLE & !waiters_left() & !writeback.valid & !flush_active
       & miss_count > 0 & miss[0].requested;
end;

function walk_in_flight() : boolean;
begin
  return (stage_t.valid & stage_t.kind = OP_WALK) | (stage_l.valid & stage_l.kind = OP_WALK);
end;

-- Priority: victim read, fill, replay, flush walk, new request.  A replay
-- that is short of room takes the slot anyway, so that new requests cannot
-- starve it.
function choose(fill_offer : boolean) : Choice;
var
  i : 0..PENDING_DEPTH;
begin
  if fill_phase = FILL_VICTIM_READ then
    return GRANT_VICTIM;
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

procedure execute(r : Request; w : Way; word : Word; var seen : Events);
var
  old : State;
  new : State;
  changed : Word;
begin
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

procedure allocate_miss(m : Line);
begin
  assert miss_count < MISS_DEPTH "miss table overflow";
  assert !miss_outstanding(m) "second miss entry for one metadata line";
  miss[miss_count].line := m;
  miss[miss_count].requested := false;
  undefine miss[miss_count].stale;
  miss_count := miss_count + 1;
end;

-- Tag write of a fill: the tag SRAM word is rewritten as read in A, with the
-- victim's tag replaced.  Valid and dirty are flops and only the victim's change.
procedure install(v : Way);
begin
  data[v] := fill_word;
  tags := fill_tags;
  tags[v] := fill_line;
  valid[v] := true;
  dirty[v] := false;
  lru := other(v);
  buffer_drop(v);

  assert miss_count > 0 & miss[0].line = fill_line "fill does not match the oldest miss";
  for i := 0 to MISS_DEPTH-2 do
    miss[i] := miss[i+1];
  endfor;
  undefine miss[MISS_DEPTH-1];
  miss_count := miss_count - 1;

  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count & pending[i].request.line = fill_line then
      pending[i].fill_wait := true;
    endif;
  endfor;

  fill_phase := FILL_IDLE;
  undefine fill_line;
  undefine fill_word;
  undefine fill_tags;
  undefine fill_victim;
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

  -- A: arbitration and lookup
  c := choose(fill_offer);
  undefine grant;
  grant.valid := false;
  switch c
  case GRANT_VICTIM:
    grant.valid := true;
    grant.kind := OP_VICTIM;
    grant.way := fill_victim;
    fill_phase := FILL_VICTIM;
  case GRANT_FILL:
    grant.valid := true;
    grant.kind := OP_FILL;
    fill_phase := FILL_LOOKUP;
    fill_line := miss[0].line;
    fill_word := fill_data(0);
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
    if skid.valid & !skid.flush & fill_phase = FILL_IDLE & !flush_active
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
      if stage_t.hit then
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

  -- L: forward from the write buffer as registered
  undefine l_word;
  if stage_l.valid & stage_l.kind != OP_FILL
     & ((stage_l.kind != OP_NEW & stage_l.kind != OP_REPLAY) | stage_l.hit) then
    b := buffer_index(stage_l.way);
    if b != BUFFER_DEPTH then
      l_word := buffer[b].word;
      seen.forwarded := true;
    else
      l_word := stage_l.word;
    endif;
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
        i := in_flight_index(q.request.line, q.request.nibble);
        if q.kind = OP_REPLAY then
          assert i != PENDING_DEPTH "replay lost its pending entry";
          pending[i].in_flight := false;
        endif;
        if q.park_data | q.park_line then
          if q.kind = OP_NEW then
            park_new(q.request);
            parked := true;
            parked_request := q.request;
          endif;
        elsif q.hit then
          assert valid[q.way] & tags[q.way] = q.request.line "tag read in A went stale";
          execute(q.request, q.way, l_word, seen);
          if q.kind = OP_REPLAY then
            release_pending(i);
          endif;
        else
          assert way_of(q.request.line) = WAY_COUNT "tag read in A went stale";
          assert q.kind = OP_NEW | !q.waiter "line evicted ahead of its waiters";
          allocate_miss(q.request.line);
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
        install(v);
      endif;
    case OP_VICTIM:
      assert !writeback.valid "write-back buffer busy at a victim read";
      writeback.valid := true;
      writeback.line := tags[stage_l.way];
      writeback.word := l_word;
      seen.victim_written := true;
      install(stage_l.way);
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
    if stage_t.valid & stage_t.kind = OP_NEW
       & stage_t.request.line = parked_request.line & stage_t.request.nibble = parked_request.nibble then
      stage_t.park_data := true;
    endif;
    if grant.valid & grant.kind = OP_NEW
       & grant.request.line = parked_request.line & grant.request.nibble = parked_request.nibble then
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
  stage_l := stage_t;
  if stage_l.valid & t_way != WAY_COUNT then
    stage_l.word := t_word;
  endif;
  stage_t := grant;

  -- COVERAGE
  -- Cases that a size cannot reach are taken as covered there.
  cover "fill takes the set lock with operations in T or L" seen.locked_over_older;
  cover "request held in X by a full pending table" REQUEST_LIMIT <= PENDING_DEPTH | seen.held_full;
  cover "L takes a word from the write buffer" seen.forwarded;
  cover "state change merged into a buffered word" NIBBLE_COUNT = 1 | seen.merged;
  cover "decompress before a partial write" seen.decompressed;
  cover "fill request waits for the write-back of its line" !FREE_TIMING | seen.wb_wait;
  cover "dirty victim written back" seen.victim_written;
  cover "flush writes back a dirty line" !FLUSH_OFFERED | seen.flush_written;
  cover "operation in T parks behind a miss committed after its A" seen.hazard_parked;
  cover "commands wait for a credit" seen.credit_wait;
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
    & ((opcode = COMPRESSED_WRITE) = (format != 0))
  ==>
  begin
    skid.valid := true;
    skid.flush := false;
    skid.request.opcode := opcode;
    skid.request.line := m;
    skid.request.nibble := n;
    skid.request.format := format;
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
