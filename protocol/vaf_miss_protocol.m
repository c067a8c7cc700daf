-- ============================================================================
-- vaf_miss_protocol.m    Miss, fetch queue and return router messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

const
  SLICES    : 2;
  REGISTERS : 2;    -- miss registers of slice 0, slice 1 has one
  ENTRIES   : 2;    -- fetch queue entries, fewer than the miss registers
  BLOCKS    : 2;
  LINES     : 3;    -- lines 0 and 1 are the halves of block 0, line 2 is in block 1
  REWRITTEN : 0;    -- the block that the memory rewrite changes

  -- The write stage forwards the entry it really wrote, including the new
  -- entry of a refused merge, into the compare of the next miss.
  FORWARD_WRITTEN_ENTRY : true;

  -- A merge is refused when the entry's R beat is accepted in the write cycle.
  REFUSE_IN_WRITE_CYCLE : true;

  -- A miss is picked only while the count of available entries (neither
  -- valid nor promised to a picked miss) is above zero, and a pick takes one.
  -- A join in the write stage gives it back, and so does a freed entry from
  -- the next cycle.
  AVAILABLE_COUNT : true;

  -- req_idle counts the slice's own stages only, as the memory side's idle
  -- flag counts its miss inputs. The top issues an invalidate once everything
  -- has looked idle for this many cycles in a row.
  SLICE_IDLE_COUNTS_PORT : false;
  QUIET_CYCLES           : 1;

  -- The bench rewrites block 0 of the memory once, and only after every
  -- earlier lookup has completed. The L2 may answer with an error. The second
  -- run of the model turns both on and leaves out the liveness property,
  -- which would then take too long.
  REWRITE_ENABLED       : false;
  REWRITE_AFTER_RESULTS : true;
  ERROR_RESPONSES       : false;

  LOOKUP_COMMANDS : SLICES * LINES;
  INVAL_COMMAND   : LOOKUP_COMMANDS + 1;
  REWRITE_COMMAND : LOOKUP_COMMANDS + 2;
  LAST_COMMAND    : LOOKUP_COMMANDS + 2;

type
  slice_t    : 0..SLICES-1;
  register_t : 0..REGISTERS-1;
  entry_t    : 0..ENTRIES-1;
  block_t    : 0..BLOCKS-1;
  line_t     : 0..LINES-1;
  version_t  : 0..1;
  command_t  : 0..LAST_COMMAND;

  waiters_t : array [register_t] of boolean;

  data_t : record
    block   : block_t;
    version : version_t;
    poison  : boolean;
  end;

  -- top dispatch register and slice input register
  request_t : record
    valid   : boolean;
    inval   : boolean;
    line    : line_t;
    version : version_t;
  end;

  line_state_t : enum { INVALID, PENDING, VALID };

  cache_line_t : record
    state    : line_state_t;
    register : register_t;
    version  : version_t;
  end;

  miss_t : record
    valid    : boolean;
    slice    : slice_t;
    block    : block_t;
    register : register_t;
  end;

  fill_t : record
    valid   : boolean;
    waiters : waiters_t;
    data    : data_t;
  end;

  slice_state_t : record
    port     : request_t;                       -- top dispatch register
    input    : request_t;                       -- slice input register
    line     : array [line_t] of cache_line_t;
    busy     : array [register_t] of boolean;
    target   : array [register_t] of line_t;
    expect   : array [register_t] of version_t;
    miss     : miss_t;                          -- miss_valid register
    fill     : fill_t;                          -- top fill register
    received : fill_t;                          -- slice fill input register
    idle     : boolean;                         -- req_idle register
  end;

  collected_t : array [register_t] of miss_t;

  entry_state_t : enum { FREE, WAITING, ISSUED };

  entry_rec_t : record
    state   : entry_state_t;
    block   : block_t;
    waiters : array [slice_t] of waiters_t;
  end;

  stage_t : record
    valid : boolean;
    miss  : miss_t;
    hit   : boolean;
    match : entry_t;
  end;

  read_t : record
    valid : boolean;
    block : block_t;
  end;

  system_t : record
    slice       : array [slice_t] of slice_state_t;
    collected   : array [slice_t] of collected_t;
    turn        : slice_t;
    compare     : stage_t;
    write       : stage_t;
    entry       : array [entry_t] of entry_rec_t;
    outstanding : array [entry_t] of read_t;
    memory      : array [block_t] of version_t;
    rewritten   : boolean;
    stale       : boolean;
    available   : 0..ENTRIES;
    side_idle   : boolean;
    quiet       : 0..QUIET_CYCLES;
  end;

var
  now : system_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function block_of(line: line_t): block_t;
begin
  return line / 2;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  request.inval := false;
  undefine request.line;
  undefine request.version;
end;

procedure clear_miss(var miss: miss_t);
begin
  miss.valid := false;
  undefine miss.slice;
  undefine miss.block;
  undefine miss.register;
end;

procedure clear_fill(var fill: fill_t);
begin
  fill.valid := false;
  undefine fill.waiters;
  undefine fill.data;
end;

procedure clear_line(var line: cache_line_t);
begin
  line.state := INVALID;
  undefine line.register;
  undefine line.version;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  stage.hit := false;
  undefine stage.miss;
  undefine stage.match;
end;

procedure clear_entry(var entry: entry_rec_t);
begin
  entry.state := FREE;
  undefine entry.block;
  undefine entry.waiters;
end;

procedure clear_read(var read: read_t);
begin
  read.valid := false;
  undefine read.block;
end;

-- slice 1 has a single miss register, so three miss registers share two entries
function present(s: slice_t; r: register_t): boolean;
begin
  return s = 0 | r = 0;
end;

function lookups_held(var slice: slice_state_t): boolean;
begin
  return (slice.port.valid & !slice.port.inval)
       | (slice.input.valid & !slice.input.inval)
       | (exists r: register_t do slice.busy[r] endexists);
end;

function collected_count(var queue: collected_t): 0..REGISTERS;
var count: 0..REGISTERS;
begin
  count := 0;
  for r: register_t do
    if queue[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entries(var state: system_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if state.entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function any_waiter(var waiters: waiters_t): boolean;
begin
  return exists r: register_t do waiters[r] endexists;
end;

-- memory side holds no miss, entry, read or fill
function side_empty(var state: system_t): boolean;
begin
  for s: slice_t do
    if state.collected[s][0].valid | state.slice[s].fill.valid then
      return false;
    end;
  end;
  for e: entry_t do
    if state.entry[e].state != FREE | state.outstanding[e].valid then
      return false;
    end;
  end;
  return !state.compare.valid & !state.write.valid;
end;

-- slice holds no lookup, miss or fill
function slice_empty(var slice: slice_state_t): boolean;
begin
  return !(slice.input.valid & !slice.input.inval)
       & !slice.miss.valid
       & !slice.received.valid
       & (forall r: register_t do !slice.busy[r] endforall)
       & (forall l: line_t do slice.line[l].state != PENDING endforall);
end;

-- places that hold miss register r of slice s
function places(var state: system_t; s: slice_t; r: register_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if state.slice[s].miss.valid then
    if state.slice[s].miss.register = r then
      count := count + 1;
    end;
  end;
  for q: register_t do
    if state.collected[s][q].valid then
      if state.collected[s][q].register = r then
        count := count + 1;
      end;
    end;
  end;
  if state.compare.valid then
    if state.compare.miss.slice = s & state.compare.miss.register = r then
      count := count + 1;
    end;
  end;
  if state.write.valid then
    if state.write.miss.slice = s & state.write.miss.register = r then
      count := count + 1;
    end;
  end;
  for e: entry_t do
    if state.entry[e].state != FREE then
      if state.entry[e].waiters[s][r] then
        count := count + 1;
      end;
    end;
  end;
  if state.slice[s].fill.valid then
    if state.slice[s].fill.waiters[r] then
      count := count + 1;
    end;
  end;
  if state.slice[s].received.valid then
    if state.slice[s].received.waiters[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_idle(): boolean;
begin
  return now.side_idle
       & (forall s: slice_t do now.slice[s].idle & !now.slice[s].port.valid endforall);
end;

-- the top may give this command in the current cycle
function allowed(command: command_t): boolean;
var slice: slice_t; line: line_t;
begin
  if command = 0 then
    return true;
  elsif command <= LOOKUP_COMMANDS then
    slice := (command - 1) / LINES;
    line := (command - 1) % LINES;
    return !(now.stale & block_of(line) = REWRITTEN)
         & now.slice[slice].line[line].state = INVALID;
  elsif command = INVAL_COMMAND then
    return all_idle() & now.quiet = QUIET_CYCLES;
  elsif command = REWRITE_COMMAND then
    if REWRITE_AFTER_RESULTS then
      if exists s: slice_t do lookups_held(now.slice[s]) endexists then
        return false;
      end;
    end;
    return REWRITE_ENABLED & !now.rewritten;
  end;
end;

-- ----------------------------------------------------------------------------
-- Initial state (both resets released)
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: slice_t do
    clear_request(now.slice[s].port);
    clear_request(now.slice[s].input);
    for l: line_t do
      clear_line(now.slice[s].line[l]);
    end;
    for r: register_t do
      now.slice[s].busy[r] := false;
      undefine now.slice[s].target[r];
      undefine now.slice[s].expect[r];
      clear_miss(now.collected[s][r]);
    end;
    clear_miss(now.slice[s].miss);
    clear_fill(now.slice[s].fill);
    clear_fill(now.slice[s].received);
    now.slice[s].idle := true;
  end;
  now.turn := 0;
  clear_stage(now.compare);
  clear_stage(now.write);
  for e: entry_t do
    clear_entry(now.entry[e]);
    clear_read(now.outstanding[e]);
  end;
  for b: block_t do
    now.memory[b] := 0;
  end;
  now.rewritten := false;
  now.stale := false;
  now.available := ENTRIES;
  now.side_idle := true;
  now.quiet := 0;
end;

-- ----------------------------------------------------------------------------
-- One clk_mem cycle
-- ----------------------------------------------------------------------------

-- The top gives one command: none, a lookup of a line by a slice, a cache
-- invalidate or the memory rewrite. The L2
-- answers one outstanding read (ENTRIES for none), with or without an error.

ruleset command : command_t; answer : 0..ENTRIES; failed : boolean do
rule "cycle"
  (answer = ENTRIES -> !failed)
  & (failed -> ERROR_RESPONSES)
  & (answer < ENTRIES -> now.outstanding[answer].valid)
  & allowed(command)
==>
var
  next      : system_t;
  beat      : boolean;
  data      : data_t;
  written   : boolean;
  allocated : entry_t;
  refused   : boolean;
  found     : boolean;
  slot      : entry_t;
  chosen    : boolean;
  pick      : slice_t;
  position  : 0..REGISTERS;
  line      : line_t;
  slice     : slice_t;
  joined    : boolean;
begin
  next := now;
  beat := false;
  written := false;
  refused := false;
  joined := false;

  -- R beat and return router
  if answer < ENTRIES then
    beat := true;
    alias entry: now.entry[answer]; read: now.outstanding[answer] do
      if entry.state != ISSUED then
        error "R beat for an entry that has no read outstanding";
      end;
      if entry.block != read.block then
        error "R beat for an entry that was allocated again";
      end;
      data.block := read.block;
      data.version := now.memory[read.block];
      data.poison := failed;
      if !(exists s: slice_t do any_waiter(entry.waiters[s]) endexists) then
        error "entry returned with no waiting miss register";
      end;
      for s: slice_t do
        if any_waiter(entry.waiters[s]) then
          next.slice[s].fill.valid := true;
          next.slice[s].fill.waiters := entry.waiters[s];
          next.slice[s].fill.data := data;
        else
          clear_fill(next.slice[s].fill);
        end;
      end;
    end;
    clear_entry(next.entry[answer]);
    clear_read(next.outstanding[answer]);
  else
    for s: slice_t do
      clear_fill(next.slice[s].fill);
    end;
  end;

  -- write stage: merge or allocate
  if now.write.valid then
    alias miss: now.write.miss do
      if now.write.hit then
        if REFUSE_IN_WRITE_CYCLE & beat & answer = now.write.match then
          refused := true;
        else
          alias entry: now.entry[now.write.match] do
            if entry.state = FREE then
              error "merge into a free entry";
            end;
            if entry.block != miss.block then
              error "merge into an entry allocated to another block";
            end;
            if entry.waiters[miss.slice][miss.register] then
              error "miss register merged twice";
            end;
          end;
          next.entry[now.write.match].waiters[miss.slice][miss.register] := true;
          joined := true;
        end;
      end;
      if !now.write.hit | refused then
        found := false;
        for e: entry_t do
          if !found & now.entry[e].state = FREE then
            found := true;
            slot := e;
          end;
        end;
        if !found then
          error "no free fetch queue entry for a miss";
        end;
        written := true;
        allocated := slot;
        next.entry[slot].state := WAITING;
        next.entry[slot].block := miss.block;
        for s: slice_t do
          for r: register_t do
            next.entry[slot].waiters[s][r] := (s = miss.slice & r = miss.register);
          end;
        end;
      end;
    end;
  end;

  -- compare stage, with the beat and the write of this cycle forwarded
  if now.compare.valid then
    next.write.valid := true;
    next.write.miss := now.compare.miss;
    next.write.hit := false;
    undefine next.write.match;
    for e: entry_t do
      if now.entry[e].state != FREE then
        if now.entry[e].block = now.compare.miss.block & !(beat & answer = e) then
          next.write.hit := true;
          next.write.match := e;
        end;
      end;
    end;
    if written & (FORWARD_WRITTEN_ENTRY | !now.write.hit) then
      if now.write.miss.block = now.compare.miss.block then
        next.write.hit := true;
        next.write.match := allocated;
      end;
    end;
  else
    clear_stage(next.write);
  end;

  -- per-slice miss queues, one miss per cycle round robin, while an entry
  -- is available
  chosen := false;
  if !AVAILABLE_COUNT | now.available > 0 then
    for k: slice_t do
      if !chosen then
        pick := (now.turn + k) % SLICES;
        if now.collected[pick][0].valid then
          chosen := true;
        end;
      end;
    end;
  end;
  if AVAILABLE_COUNT then
    next.available := now.available - (chosen ? 1 : 0) + (joined ? 1 : 0) + (beat ? 1 : 0);
  end;
  if chosen then
    next.compare.valid := true;
    next.compare.miss := now.collected[pick][0];
    next.compare.hit := false;
    undefine next.compare.match;
    for r: register_t do
      if r < REGISTERS - 1 then
        next.collected[pick][r] := now.collected[pick][r + 1];
      end;
    end;
    clear_miss(next.collected[pick][REGISTERS - 1]);
    next.turn := (pick + 1) % SLICES;
  else
    clear_stage(next.compare);
  end;
  for s: slice_t do
    if now.slice[s].miss.valid then
      position := collected_count(next.collected[s]);
      if position = REGISTERS then
        error "per-slice miss queue overflow";
      end;
      next.collected[s][position] := now.slice[s].miss;
    end;
  end;

  -- AR issue, lowest waiting entry
  found := false;
  for e: entry_t do
    if !found & now.entry[e].state = WAITING then
      found := true;
      slot := e;
    end;
  end;
  if found then
    if now.outstanding[slot].valid then
      error "read ID reused before its R beat";
    end;
    next.entry[slot].state := ISSUED;
    next.outstanding[slot].valid := true;
    next.outstanding[slot].block := now.entry[slot].block;
  end;

  -- memory side idle register
  next.side_idle := side_empty(now);
  for s: slice_t do
    if now.slice[s].miss.valid then
      next.side_idle := false;
    end;
  end;

  -- quiet cycles before an invalidate
  if !all_idle() then
    next.quiet := 0;
  elsif now.quiet < QUIET_CYCLES then
    next.quiet := now.quiet + 1;
  end;

  -- slices
  for s: slice_t do
    alias old: now.slice[s]; new: next.slice[s] do

      -- fill write, each miss register takes its own half
      if old.received.valid then
        for r: register_t do
          if old.received.waiters[r] then
            if !old.busy[r] then
              error "fill for a miss register that is not waiting";
            end;
            if block_of(old.target[r]) != old.received.data.block then
              error "fill carries another block than the miss register waits for";
            end;
            if old.line[old.target[r]].state != PENDING then
              error "fill for a line that is not pending";
            end;
            if old.line[old.target[r]].register != r then
              error "fill for a line that another miss register serves";
            end;
            new.line[old.target[r]].state := VALID;
            new.line[old.target[r]].version := old.received.data.version;
            if old.expect[r] != old.received.data.version then
              error "fill carries data of another read";
            end;
            new.busy[r] := false;
            undefine new.target[r];
            undefine new.expect[r];
          end;
        end;
      end;
      new.received := old.fill;

      -- lookup: a hit or a wait on a pending line needs no message
      clear_miss(new.miss);
      if old.input.valid then
        if old.input.inval then
          if !slice_empty(old) | old.fill.valid then
            error "invalidate with a miss in flight in the slice";
          end;
          if !side_empty(now) then
            error "invalidate with a miss or read in flight in the memory side";
          end;
          for l: line_t do
            clear_line(new.line[l]);
          end;
        else
          line := old.input.line;
          if old.line[line].state = VALID then
            if old.line[line].version != old.input.version then
              error "lookup hit a line of an older read";
            end;
          elsif old.line[line].state = INVALID then
            found := false;
            for r: register_t do
              if !found & !old.busy[r] & present(s, r) then
                found := true;
                new.busy[r] := true;
                new.target[r] := line;
                new.expect[r] := old.input.version;
                new.line[line].state := PENDING;
                new.line[line].register := r;
                new.miss.valid := true;
                new.miss.slice := s;
                new.miss.block := block_of(line);
                new.miss.register := r;
              end;
            end;
          end;
        end;
      end;
      new.input := old.port;

      -- req_idle register
      new.idle := slice_empty(old) & !old.input.valid;
      if SLICE_IDLE_COUNTS_PORT then
        new.idle := new.idle & !old.port.valid & !old.fill.valid;
      end;

      clear_request(new.port);
    end;
  end;

  -- top command
  if command >= 1 & command <= LOOKUP_COMMANDS then
    slice := (command - 1) / LINES;
    line := (command - 1) % LINES;
    next.slice[slice].port.valid := true;
    next.slice[slice].port.line := line;
    next.slice[slice].port.version := now.memory[block_of(line)];
  elsif command = INVAL_COMMAND then
    for s: slice_t do
      next.slice[s].port.valid := true;
      next.slice[s].port.inval := true;
    end;
    next.stale := false;
  elsif command = REWRITE_COMMAND then
    next.memory[REWRITTEN] := 1;
    next.rewritten := true;
    next.stale := true;
  end;

  now := next;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one live entry per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & now.entry[e].state != FREE & now.entry[f].state != FREE)
      -> now.entry[e].block != now.entry[f].block
  endforall endforall;

invariant "the available count is the free entries not promised to a picked miss"
  AVAILABLE_COUNT
    -> now.available = free_entries(now) - (now.compare.valid ? 1 : 0) - (now.write.valid ? 1 : 0);

invariant "a busy miss register is in exactly one place, a free one in none"
  forall s: slice_t do forall r: register_t do
    places(now, s, r) = (now.slice[s].busy[r] ? 1 : 0)
  endforall endforall;

invariant "an entry holds only miss registers that wait for its block"
  forall e: entry_t do forall s: slice_t do forall r: register_t do
    now.entry[e].state != FREE
      -> (now.entry[e].waiters[s][r]
          -> (now.slice[s].busy[r] & block_of(now.slice[s].target[r]) = now.entry[e].block))
  endforall endforall endforall;

liveness "every miss register can be filled"
  (forall s: slice_t do !lookups_held(now.slice[s]) & slice_empty(now.slice[s]) endforall)
  & side_empty(now);
