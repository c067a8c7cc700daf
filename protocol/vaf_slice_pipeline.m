-- ============================================================================
-- vaf_slice_pipeline.m    Slice lookup, tag write, lock and replay pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

const
  LINES     : 3;    -- all in one set, so three lines contend for two ways
  REGISTERS : 2;    -- miss registers
  QUEUE     : 4;    -- replay queue entries
  RESERVE   : 2;    -- entries kept free while req_ready is high
  REQUESTS  : 3;    -- requests of the run, so no queue index is used twice
  DEFERRED  : true; -- requests of the deferred pass as well as binning ones

  -- A miss register keeps the newest copy of the other way's tag half: at
  -- allocation from the write of this cycle, then the write of the last
  -- cycle, then the row read in L1, and later by snooping every write.
  NEWEST_OTHER_HALF : true;

  -- Each pass keeps its own last line.
  KEPT_PER_PASS     : true;

  -- A waiting in-order request locks the line it waits for.
  LOCK_WAITED_LINE  : true;

  -- clk_shd resets during the run, each one toggling the one-bit epoch
  RESETS            : 0;

  -- An epoch change marks every deferred request inside the slice as
  -- dropped, besides the epoch compare at completion.
  DROP_ON_EPOCH_CHANGE : true;

  -- The retry port issues the entry that it chose in the last cycle only if
  -- the entry is still READY with the retry flag.
  RETRY_RECHECK     : true;

  -- While the head waits for a miss register, no other op allocates one.
  HEAD_FIRST        : true;

  -- Result places of the position merger, counted in the slice. A binning
  -- op completes only with a free place.
  PLACES            : 1;
  PLACE_CHECK       : true;

  NO_LINE        : LINES;
  INVAL_COMMAND  : 2 * (LINES + LINES - 1) + 1;
  ASSERT_COMMAND : INVAL_COMMAND + 1;
  LAST_COMMAND   : INVAL_COMMAND + 2;

type
  line_t     : 0..LINES-1;
  tag_t      : 0..LINES;           -- a line, or NO_LINE for a row never written
  way_t      : 0..1;
  register_t : 0..REGISTERS-1;
  entry_t    : 0..QUEUE-1;
  pointer_t  : 0..QUEUE;
  pass_t     : 0..1;
  sequence_t : 0..REQUESTS;
  command_t  : 0..LAST_COMMAND;
  fill_choice_t : 0..2*REGISTERS-1; -- bit r: a fill for miss register r
  places_t   : -1..PLACES + 1;     -- one beyond each end, for the invariant

  row_t : array [way_t] of tag_t;

  request_t : record
    pass       : pass_t;
    line       : line_t;
    cross      : boolean;
    sequence   : sequence_t;
    epoch      : boolean;
    generation : 0..RESETS;          -- clk_shd resets before the request was sent
  end;

  entry_state_t : enum { ISSUED, READY, WAIT_MISS, WAIT_FREE };

  entry_rec_t : record
    valid   : boolean;
    request : request_t;
    drop    : boolean;
    state   : entry_state_t;
    wait    : register_t;
    retry   : boolean;
  end;

  input_t : record
    valid   : boolean;
    inval   : boolean;
    request : request_t;
  end;

  -- lookup register (edge 5)
  lookup_t : record
    valid      : boolean;
    squash     : boolean;
    entry      : entry_t;
    first      : boolean;
    reads_ram  : boolean;
    read_line  : line_t;
    uses_kept  : boolean;
    predicted  : boolean;            -- kept line predicted from the L1 op
    sampled    : array [way_t] of boolean;
    head_match : array [0..1] of boolean;
  end;

  -- resolve register (edge 6)
  resolve_t : record
    valid     : boolean;
    entry     : entry_t;
    in_order  : boolean;
    reads_ram : boolean;
    hit       : boolean;
    line      : line_t;
    row       : row_t;
    touch     : boolean;
    touch_way : way_t;
  end;

  miss_register_t : record
    busy   : boolean;
    filled : boolean;
    line   : line_t;
    way    : way_t;
    other  : tag_t;
  end;

  forward_t : record
    valid : boolean;
    way   : way_t;
    line  : line_t;
    row   : row_t;
  end;

  lock_t : record
    valid : boolean;
    way   : way_t;
    owner : entry_t;
  end;

  kept_t : record
    valid : boolean;
    line  : line_t;
    data  : tag_t;                   -- the line whose bytes the register holds
  end;

  fill_t : record
    valid : boolean;
    miss  : array [register_t] of boolean;
  end;

  retry_pick_t : record
    valid : boolean;
    entry : entry_t;
  end;

  slice_t : record
    input        : input_t;
    queue        : array [entry_t] of entry_rec_t;
    head         : pointer_t;
    tail         : pointer_t;
    replay       : pointer_t;
    retry_pick   : retry_pick_t;     -- retry port register
    head_waits   : boolean;          -- the head waits for a miss register
    lookup       : lookup_t;
    resolve      : resolve_t;
    miss         : array [register_t] of miss_register_t;
    tag_row      : row_t;
    data_ram     : row_t;            -- the line whose bytes each way holds
    valid        : array [way_t] of boolean;
    pending      : array [way_t] of boolean;
    replace      : way_t;
    lock         : lock_t;
    forward      : forward_t;
    kept         : array [pass_t] of kept_t;
    last_done    : boolean;
    last_retired : boolean;
    fill         : fill_t;
    places       : places_t;         -- free result places
    ready        : array [pass_t] of boolean;
    idle         : boolean;
    epoch        : boolean;          -- deferred_epoch
    in_reset     : boolean;          -- deferred_reset
  end;

  top_t : record
    sent        : sequence_t;
    finished    : sequence_t;
    next        : array [pass_t] of sequence_t;
    expected    : array [pass_t] of sequence_t;
    invalidated : boolean;
    resets      : 0..RESETS;
    hold        : boolean;           -- deferred grants held after a clk_shd reset
    merged      : 0..REQUESTS;       -- binning results whose place is not back
    head_lacked : boolean;           -- the head's last resolve lacked a miss register
  end;

var
  slice : slice_t;
  top   : top_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_lookup(var lookup: lookup_t);
begin
  lookup.valid := false;
  lookup.squash := false;
  undefine lookup.entry;
  undefine lookup.first;
  undefine lookup.reads_ram;
  undefine lookup.read_line;
  undefine lookup.uses_kept;
  undefine lookup.predicted;
  undefine lookup.sampled;
  undefine lookup.head_match;
end;

procedure clear_resolve(var resolve: resolve_t);
begin
  resolve.valid := false;
  resolve.touch := false;
  undefine resolve.entry;
  undefine resolve.in_order;
  undefine resolve.reads_ram;
  undefine resolve.hit;
  undefine resolve.line;
  undefine resolve.row;
  undefine resolve.touch_way;
end;

procedure clear_input(var input: input_t);
begin
  input.valid := false;
  input.inval := false;
  undefine input.request;
end;

procedure clear_miss_register(var miss: miss_register_t);
begin
  miss.busy := false;
  miss.filled := false;
  undefine miss.line;
  undefine miss.way;
  undefine miss.other;
end;

procedure clear_kept(var kept: kept_t);
begin
  kept.valid := false;
  undefine kept.line;
  undefine kept.data;
end;

procedure clear_lock(var lock: lock_t);
begin
  lock.valid := false;
  undefine lock.way;
  undefine lock.owner;
end;

procedure clear_forward(var forward: forward_t);
begin
  forward.valid := false;
  undefine forward.way;
  undefine forward.line;
  undefine forward.row;
end;

procedure clear_fill(var fill: fill_t);
begin
  fill.valid := false;
  undefine fill.miss;
end;

procedure clear_retry_pick(var pick: retry_pick_t);
begin
  pick.valid := false;
  undefine pick.entry;
end;

function kept_of(pass: pass_t): pass_t;
begin
  return KEPT_PER_PASS ? pass : 0;
end;

function request_of(command: command_t): request_t;
var request: request_t; kind: 0..LINES + LINES - 2;
begin
  request.pass := (command - 1) / (LINES + LINES - 1);
  kind := (command - 1) % (LINES + LINES - 1);
  if kind < LINES then
    request.line := kind;
    request.cross := false;
  else
    request.line := kind - LINES;
    request.cross := true;
  end;
  request.sequence := top.next[request.pass];
  request.epoch := slice.epoch;
  request.generation := top.resets;
  return request;
end;

function queue_empty(): boolean;
begin
  return slice.head = slice.tail;
end;

function slice_empty(): boolean;
begin
  return queue_empty() & !slice.input.valid & !slice.lookup.valid & !slice.resolve.valid
       & !slice.fill.valid
       & (forall r: register_t do !slice.miss[r].busy endforall);
end;

function allowed(command: command_t; fill: fill_choice_t; returned: boolean): boolean;
var request: request_t;
begin
  if returned & top.merged = 0 then
    return false;
  end;
  for r: register_t do
    if (fill / (r = 0 ? 1 : 2)) % 2 = 1 then
      if !slice.miss[r].busy | slice.miss[r].filled then
        return false;
      end;
      if slice.fill.valid then
        if slice.fill.miss[r] then
          return false;
        end;
      end;
    end;
  end;
  if command = 0 then
    return true;
  elsif command = INVAL_COMMAND then
    return !top.invalidated & slice.idle & !slice.input.valid;
  elsif command = ASSERT_COMMAND then
    return top.resets < RESETS & !slice.in_reset;
  elsif command = LAST_COMMAND then
    return slice.in_reset;
  else
    request := request_of(command);
    return top.sent < REQUESTS & slice.ready[request.pass]
         & !(request.pass = 1 & top.hold) & (request.pass = 1 -> DEFERRED);
  end;
end;

-- ----------------------------------------------------------------------------
-- Initial state (after rst_mem_n)
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_input(slice.input);
  for e: entry_t do
    slice.queue[e].valid := false;
    slice.queue[e].drop := false;
    undefine slice.queue[e].request;
    undefine slice.queue[e].state;
    undefine slice.queue[e].wait;
    slice.queue[e].retry := false;
  end;
  slice.head := 0;
  slice.tail := 0;
  slice.replay := 0;
  clear_retry_pick(slice.retry_pick);
  slice.head_waits := false;
  slice.places := PLACES;
  top.merged := 0;
  top.head_lacked := false;
  clear_lookup(slice.lookup);
  clear_resolve(slice.resolve);
  for r: register_t do
    clear_miss_register(slice.miss[r]);
  end;
  for w: way_t do
    slice.tag_row[w] := NO_LINE;
    slice.data_ram[w] := NO_LINE;
    slice.valid[w] := false;
    slice.pending[w] := false;
  end;
  slice.replace := 0;
  clear_lock(slice.lock);
  clear_forward(slice.forward);
  for p: pass_t do
    clear_kept(slice.kept[p]);
    slice.ready[p] := true;
    top.next[p] := 0;
    top.expected[p] := 0;
  end;
  slice.last_done := false;
  slice.last_retired := false;
  clear_fill(slice.fill);
  slice.idle := true;
  top.sent := 0;
  top.finished := 0;
  top.resets := 0;
  top.hold := false;
  slice.epoch := false;
  slice.in_reset := false;
  top.invalidated := false;
end;

-- ----------------------------------------------------------------------------
-- One clk_mem cycle
-- ----------------------------------------------------------------------------

-- Each cycle the top sends nothing, a request (pass, line, crossing) or an
-- invalidate, or the clk_shd reset as seen in clk_mem asserts or releases.
-- Fills arrive for busy miss registers, in any order and after any delay.
-- The merger and binner give back the place of one binning result, one or
-- more cycles after it completed.

ruleset command : command_t; fill : fill_choice_t; returned : boolean do
rule "cycle"
  allowed(command, fill, returned)
==>
var
  next        : slice_t;
  -- write op
  writing     : boolean;
  writer      : register_t;
  write_row   : row_t;
  -- L1
  in_order    : boolean;
  hit         : array [way_t] of boolean;
  hit_any     : boolean;
  hit_way     : way_t;
  line_data   : tag_t;
  complete    : boolean;
  first_done  : boolean;
  failed      : boolean;
  owner       : entry_t;
  request     : request_t;
  window      : tag_t;
  dropped     : boolean;
  -- L0
  replaying   : boolean;
  retrying    : boolean;
  issuing     : boolean;
  op_entry    : entry_t;
  op          : request_t;
  predicted   : boolean;
  kept_pred   : boolean;
  first       : boolean;
  -- L2
  line        : line_t;
  forward_hit : boolean;
  present     : boolean;
  merge       : boolean;
  match       : register_t;
  free        : boolean;
  free_index  : register_t;
  locked      : array [way_t] of boolean;
  way_free    : array [way_t] of boolean;
  victim      : way_t;
  allocate    : boolean;
  lacks       : boolean;
  blocked     : boolean;
  take_lock   : boolean;
  state       : entry_state_t;
begin
  next := slice;

  -- --------------------------------------------------------------------------
  -- L0 write op: lowest busy and filled miss register
  -- --------------------------------------------------------------------------

  writing := false;
  for r: register_t do
    if !writing & slice.miss[r].busy & slice.miss[r].filled then
      writing := true;
      writer := r;
    end;
  end;
  if writing then
    alias miss: slice.miss[writer] do
      write_row[miss.way] := miss.line;
      write_row[1 - miss.way] := miss.other;
      next.tag_row := write_row;
      next.data_ram[miss.way] := miss.line;
      next.valid[miss.way] := true;
      next.pending[miss.way] := false;
      next.forward.valid := true;
      next.forward.way := miss.way;
      next.forward.line := miss.line;
      next.forward.row := write_row;
      clear_miss_register(next.miss[writer]);
      for r: register_t do
        if r != writer & slice.miss[r].busy & NEWEST_OTHER_HALF then
          next.miss[r].other := miss.line;
        end;
      end;
    end;
    for e: entry_t do
      if slice.queue[e].valid then
        if (slice.queue[e].state = WAIT_MISS & slice.queue[e].wait = writer)
           | slice.queue[e].state = WAIT_FREE then
          next.queue[e].state := READY;
          undefine next.queue[e].wait;
        end;
      end;
    end;
  else
    clear_forward(next.forward);
  end;

  -- --------------------------------------------------------------------------
  -- L1: tag compare, completion in order, retire
  -- --------------------------------------------------------------------------

  complete := false;
  first_done := false;
  failed := false;
  in_order := false;
  hit_any := false;
  next.last_done := false;
  next.last_retired := false;
  if slice.lookup.valid then
    alias lookup: slice.lookup do
      in_order := slice.last_retired ? lookup.head_match[1] : lookup.head_match[0];
      if lookup.reads_ram then
        for w: way_t do
          hit[w] := lookup.sampled[w] & slice.tag_row[w] = lookup.read_line;
          if hit[w] then
            if hit_any then
              error "both ways hit one line";
            end;
            hit_any := true;
            hit_way := w;
          end;
        end;
      end;
      if !lookup.squash then
        owner := lookup.entry;
        request := slice.queue[owner].request;
        if !slice.queue[owner].valid then
          error "lookup of a retired queue entry";
        end;
        if hit_any then
          line_data := slice.data_ram[hit_way];
        end;
        if !lookup.first then
          complete := in_order
                    & (lookup.reads_ram -> hit_any)
                    & (lookup.uses_kept -> (!lookup.predicted | slice.last_done))
                    & ((PLACE_CHECK & request.pass = 0) -> slice.places > 0);
        else
          first_done := in_order & hit_any;
        end;
        failed := !complete & !first_done;
      end;
    end;
  end;

  -- a binning result takes a result place
  if complete & request.pass = 0 then
    if slice.places <= 0 then
      error "binning result completed without a place";
    end;
    top.merged := top.merged + 1;
  end;

  dropped := false;
  if complete then
    top.finished := top.finished + 1;
    if request.pass = 1 then
      dropped := slice.queue[owner].drop | request.epoch != slice.epoch
               | command = ASSERT_COMMAND;
    end;
  end;

  if complete then
    alias lookup: slice.lookup do
      if owner != slice.head then
        error "request completed out of its arrival order";
      end;
    end;
  end;

  if complete & !dropped then
    if request.pass = 1 & request.generation != top.resets then
      error "deferred result from before a clk_shd reset delivered";
    end;
    if request.sequence != top.expected[request.pass] then
      error "results of a pass left out of order";
    end;
    top.expected[request.pass] := top.expected[request.pass] + 1;
  end;

  if complete then
    alias lookup: slice.lookup do

      -- window: first line from the kept line or the RAM, second from the RAM
      if lookup.uses_kept then
        window := slice.kept[kept_of(request.pass)].data;
      else
        window := line_data;
      end;
      if window != request.line then
        error "window holds another line than the request's first line";
      end;
      if request.cross then
        if line_data != request.line + 1 then
          error "window holds another line than the request's second line";
        end;
      end;

      if lookup.reads_ram then
        next.kept[kept_of(request.pass)].valid := true;
        next.kept[kept_of(request.pass)].line := lookup.read_line;
        next.kept[kept_of(request.pass)].data := line_data;
      end;
      next.queue[owner].valid := false;
      next.queue[owner].drop := false;
      next.queue[owner].retry := false;
      undefine next.queue[owner].request;
      undefine next.queue[owner].state;
      undefine next.queue[owner].wait;
      next.head := slice.head + 1;
      next.head_waits := false;
      top.head_lacked := false;
      next.last_done := true;
      next.last_retired := true;
    end;
  elsif first_done then
    next.kept[kept_of(request.pass)].valid := true;
    next.kept[kept_of(request.pass)].line := request.line;
    next.kept[kept_of(request.pass)].data := line_data;
    next.last_done := true;
  elsif failed then
    next.queue[owner].state := ISSUED;
    undefine next.queue[owner].wait;
  end;

  -- resolve register
  if failed then
    next.resolve.valid := true;
    next.resolve.entry := owner;
    next.resolve.in_order := in_order;
    next.resolve.reads_ram := slice.lookup.reads_ram;
    next.resolve.hit := hit_any;
    next.resolve.line := slice.lookup.read_line;
    next.resolve.row := slice.tag_row;
  else
    clear_resolve(next.resolve);
  end;
  next.resolve.touch := slice.lookup.valid & !slice.lookup.squash & hit_any;
  if next.resolve.touch then
    next.resolve.touch_way := hit_way;
  else
    undefine next.resolve.touch_way;
  end;

  -- --------------------------------------------------------------------------
  -- L0: RAM slot, kept-line prediction, queue push
  -- --------------------------------------------------------------------------

  -- write op, then replay, then retry, then the input register
  replaying := false;
  retrying := false;
  issuing := false;
  if !writing then
    if slice.replay < slice.tail then
      if slice.queue[slice.replay].valid & slice.queue[slice.replay].state = READY then
        -- a binning head is held while no result place is free
        replaying := !(slice.replay = slice.head & slice.places <= 0
                       & slice.queue[slice.replay].request.pass = 0);
        op_entry := slice.replay;
        op := slice.queue[slice.replay].request;
      end;
    end;
    if !replaying & slice.retry_pick.valid then
      alias entry: slice.queue[slice.retry_pick.entry] do
        if RETRY_RECHECK then
          retrying := entry.valid & entry.retry;
          if retrying then
            retrying := entry.state = READY;
          end;
        else
          retrying := true;
        end;
        if retrying then
          if !entry.valid then
            error "retry issued an entry that is not READY";
          elsif entry.state != READY then
            error "retry issued an entry that is not READY";
          end;
          op_entry := slice.retry_pick.entry;
          op := entry.request;
        end;
      end;
    end;
    if !replaying & !retrying & slice.input.valid & !slice.input.inval then
      issuing := true;
      op_entry := slice.tail;
      op := slice.input.request;
    end;
  end;

  clear_lookup(next.lookup);
  if replaying | retrying | issuing then
    if retrying then
      -- the retry reads its first line from the RAM
      predicted := false;
      kept_pred := false;
    else
      predicted := slice.lookup.valid & !slice.lookup.squash & in_order
                 & kept_of(slice.queue[slice.lookup.entry].request.pass) = kept_of(op.pass);
      if predicted then
        kept_pred := slice.lookup.read_line = op.line;
      else
        kept_pred := slice.kept[kept_of(op.pass)].valid;
        if kept_pred then
          kept_pred := slice.kept[kept_of(op.pass)].line = op.line;
        end;
      end;
    end;
    first := op.cross & !kept_pred;
    next.lookup.valid := true;
    -- a replay or retry of the entry that fails in L1 now is squashed
    if failed & (replaying | retrying) then
      next.lookup.squash := owner = op_entry;
    end;
    next.lookup.entry := op_entry;
    next.lookup.first := first;
    next.lookup.reads_ram := op.cross | !kept_pred;
    next.lookup.read_line := (op.cross & kept_pred) ? op.line + 1 : op.line;
    next.lookup.uses_kept := !first & kept_pred;
    next.lookup.predicted := predicted;
    next.lookup.sampled := slice.valid;
    next.lookup.head_match[0] := op_entry = slice.head;
    next.lookup.head_match[1] := op_entry = slice.head + 1;
    if (replaying | retrying) & !first then
      next.queue[op_entry].state := ISSUED;
    end;
    if replaying & !first then
      next.replay := slice.replay + 1;
    end;
  end;

  -- retry port: the oldest READY entry with the retry flag, other than the
  -- replay pointer's, for the next cycle
  clear_retry_pick(next.retry_pick);
  for e: entry_t do
    if !next.retry_pick.valid & slice.queue[e].valid & e != slice.replay then
      if slice.queue[e].retry & slice.queue[e].state = READY then
        next.retry_pick.valid := true;
        next.retry_pick.entry := e;
      end;
    end;
  end;

  -- push of the input request
  if slice.input.valid & !slice.input.inval then
    if slice.tail = QUEUE then
      error "replay queue overflow";
    end;
    next.queue[slice.tail].valid := true;
    next.queue[slice.tail].request := slice.input.request;
    next.queue[slice.tail].retry := false;
    undefine next.queue[slice.tail].wait;
    if issuing & !first then
      next.queue[slice.tail].state := ISSUED;
      if slice.replay = slice.tail then
        next.replay := slice.replay + 1;
      end;
    else
      next.queue[slice.tail].state := READY;
    end;
    next.tail := slice.tail + 1;
  end;

  -- a failed in-order op rewinds the replay pointer
  if failed & in_order then
    next.replay := owner;
  end;

  -- --------------------------------------------------------------------------
  -- L2: resolve a failed op
  -- --------------------------------------------------------------------------

  allocate := false;
  if slice.resolve.valid then
    alias resolve: slice.resolve do
      line := resolve.line;
      forward_hit := slice.forward.valid;
      if forward_hit then
        forward_hit := slice.forward.line = line;
      end;
      present := !resolve.reads_ram | resolve.hit | forward_hit;

      merge := false;
      free := false;
      for r: register_t do
        if slice.miss[r].busy then
          if slice.miss[r].line = line & !merge then
            merge := true;
            match := r;
          end;
        elsif !free then
          free := true;
          free_index := r;
        end;
      end;
      merge := merge & !present;

      for w: way_t do
        locked[w] := slice.lock.valid;
        if locked[w] then
          locked[w] := slice.lock.way = w & slice.lock.owner != resolve.entry;
        end;
        way_free[w] := !slice.pending[w] & !locked[w];
      end;
      if way_free[0] & way_free[1] then
        if !slice.valid[0] then
          victim := 0;
        elsif !slice.valid[1] then
          victim := 1;
        else
          victim := slice.replace;
        end;
      else
        victim := way_free[1] ? 1 : 0;
      end;
      allocate := !present & !merge & (way_free[0] | way_free[1]) & free;
      lacks := !present & !merge & (way_free[0] | way_free[1]) & !free;
      blocked := allocate & HEAD_FIRST & slice.head_waits & !resolve.in_order;
      allocate := allocate & !blocked;

      if present then
        state := READY;
      elsif merge then
        state := (writing & writer = match) ? READY : WAIT_MISS;
      elsif allocate then
        state := WAIT_MISS;
      elsif lacks | blocked then
        -- retry flag, whether or not the op is the head's
        state := writing ? READY : WAIT_FREE;
      elsif resolve.in_order & !writing then
        state := WAIT_FREE;
      else
        state := READY;
      end;
      if !slice.queue[resolve.entry].valid | slice.queue[resolve.entry].state != ISSUED then
        error "resolve for an entry that is not waiting for it";
      end;
      next.queue[resolve.entry].state := state;
      next.queue[resolve.entry].retry := lacks | blocked;

      -- the head waits for a miss register; the oldest gets the next one
      if resolve.in_order then
        if lacks & top.head_lacked then
          error "head passed over for a freed miss register";
        end;
        top.head_lacked := lacks;
        next.head_waits := HEAD_FIRST & lacks;
      end;
      if state = WAIT_MISS then
        next.queue[resolve.entry].wait := merge ? match : free_index;
      end;

      if allocate then
        if writing & writer = free_index then
          error "allocation of the miss register being written";
        end;
        if writing & slice.miss[writer].way = victim then
          error "allocation of the way being written";
        end;
        next.miss[free_index].busy := true;
        next.miss[free_index].filled := false;
        next.miss[free_index].line := line;
        next.miss[free_index].way := victim;
        if writing & NEWEST_OTHER_HALF then
          next.miss[free_index].other := write_row[1 - victim];
        elsif slice.forward.valid & NEWEST_OTHER_HALF then
          next.miss[free_index].other := slice.forward.row[1 - victim];
        else
          next.miss[free_index].other := resolve.row[1 - victim];
        end;
        next.pending[victim] := true;
        next.valid[victim] := false;
      end;

      -- lock of the in-order waiting request
      if resolve.in_order then
        take_lock := LOCK_WAITED_LINE & ((present & forward_hit) | merge | allocate);
        if take_lock then
          next.lock.valid := true;
          next.lock.way := present ? slice.forward.way : (merge ? slice.miss[match].way : victim);
          next.lock.owner := resolve.entry;
        else
          clear_lock(next.lock);
        end;
      end;
    end;
  end;
  if !(slice.resolve.valid & slice.resolve.in_order) & slice.lock.valid & (complete | first_done) then
    if slice.lock.owner = owner then
      clear_lock(next.lock);
    end;
  end;

  -- replacement bit
  if allocate then
    next.replace := 1 - victim;
  elsif slice.resolve.touch then
    next.replace := 1 - slice.resolve.touch_way;
  end;

  -- --------------------------------------------------------------------------
  -- Fills, invalidate, input register, ready and idle
  -- --------------------------------------------------------------------------

  if slice.fill.valid then
    for r: register_t do
      if slice.fill.miss[r] & slice.miss[r].busy & !slice.miss[r].filled then
        next.miss[r].filled := true;
      end;
    end;
  end;
  -- result places: one taken by a binning completion, one given back
  next.places := slice.places - ((complete & request.pass = 0) ? 1 : 0) + (returned ? 1 : 0);
  if returned then
    top.merged := top.merged - 1;
  end;

  if fill = 0 then
    clear_fill(next.fill);
  else
    next.fill.valid := true;
    for r: register_t do
      next.fill.miss[r] := (fill / (r = 0 ? 1 : 2)) % 2 = 1;
    end;
  end;

  if slice.input.valid & slice.input.inval then
    if !queue_empty() | slice.lookup.valid | slice.resolve.valid | slice.fill.valid
       | (exists r: register_t do slice.miss[r].busy endexists) then
      error "invalidate with a lookup, miss or fill in flight";
    end;
    for w: way_t do
      next.valid[w] := false;
    end;
    next.replace := 0;
    for p: pass_t do
      clear_kept(next.kept[p]);
    end;
  end;

  for p: pass_t do
    next.ready[p] := (slice.tail - slice.head) + (slice.input.valid ? 1 : 0) <= QUEUE - RESERVE;
  end;
  if slice.in_reset then
    next.ready[1] := false;
  end;
  if slice.input.valid & !slice.input.inval then
    if slice.input.request.pass = 1 & slice.input.request.epoch != slice.epoch then
      next.ready[1] := false;
    end;
  end;
  for e: entry_t do
    if slice.queue[e].valid then
      if slice.queue[e].request.pass = 1 & slice.queue[e].request.epoch != slice.epoch then
        next.ready[1] := false;
      end;
    end;
  end;

  -- clk_shd reset seen in clk_mem: epoch change, grants held until ready
  if top.hold & !slice.in_reset & slice.ready[1] then
    top.hold := false;
  end;
  if command = ASSERT_COMMAND then
    next.epoch := !slice.epoch;
    next.in_reset := true;
    top.resets := top.resets + 1;
    top.hold := true;
    top.expected[1] := top.next[1];
    if DROP_ON_EPOCH_CHANGE then
      for e: entry_t do
        if next.queue[e].valid then
          if next.queue[e].request.pass = 1 then
            next.queue[e].drop := true;
          end;
        end;
      end;
    end;
  elsif command = LAST_COMMAND then
    next.in_reset := false;
  end;
  next.idle := !slice.input.valid & queue_empty() & !slice.fill.valid
             & (forall r: register_t do !slice.miss[r].busy endforall);

  clear_input(next.input);
  if command = INVAL_COMMAND then
    next.input.valid := true;
    next.input.inval := true;
    top.invalidated := true;
  elsif command != 0 & command < INVAL_COMMAND then
    next.input.valid := true;
    next.input.request := request_of(command);
    top.next[next.input.request.pass] := top.next[next.input.request.pass] + 1;
    top.sent := top.sent + 1;
  end;

  slice := next;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a valid way's tag names the line whose bytes it holds"
  forall w: way_t do
    slice.valid[w] -> slice.tag_row[w] = slice.data_ram[w]
  endforall;

invariant "a pending way belongs to exactly one busy miss register"
  forall w: way_t do
    slice.pending[w] = (exists r: register_t do slice.miss[r].busy & slice.miss[r].way = w endexists)
  endforall;

invariant "no two miss registers wait for one line"
  forall r: register_t do forall q: register_t do
    (r != q & slice.miss[r].busy & slice.miss[q].busy) -> slice.miss[r].line != slice.miss[q].line
  endforall endforall;

invariant "a line is never both valid and pending"
  forall w: way_t do !(slice.valid[w] & slice.pending[w]) endforall;

invariant "the replay pointer lies between the head and the tail"
  slice.head <= slice.replay & slice.replay <= slice.tail;

invariant "free result places stay between zero and their maximum"
  slice.places >= 0 & slice.places <= PLACES;

invariant "every result place is free or held by a completed binning result"
  slice.places + top.merged = PLACES;

liveness "every request completes"
  top.finished = REQUESTS;
