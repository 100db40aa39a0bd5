-- SIZES
const
  SETS: 1;
  LINES: 3;                  -- line L is in set L mod SETS
  NEXT_WRAPS: 1;             -- the next line of the last is line 0, else it has none
  BLOCKS: 2;

  -- Set each to 0 to check the refill rules as the specification states them.
  -- With 1, a prefetch request is dropped when the demand ID reads its line
  -- or has a request pending for it.
  PREFETCH_SKIPS_DEMAND_LINE: 1;
  -- With 1, a prefetch AR waits while a block waits for the held line,
  -- counting a miss registered at the same edge.
  WAITER_KEEPS_HELD_LINE: 1;
  -- With 1, a held prefetch line waits while a demand line is installed.
  ONE_INSTALL_PER_CYCLE: 1;
  -- With 1, a newer demand request replaces one not yet loaded into AR.
  NEWER_DEMAND_REPLACES: 1;
  -- With 1, a miss on the line of an AR loaded at the miss edge waits for
  -- that read.
  MISS_SEES_AR_LOAD: 1;
  -- The metal revisions: with 1, a prefetch beat with an error is dropped
  -- unless a block waits for it at the end of its cycle. With 2 it is
  -- dropped even then, which must leave that block waiting for good.
  DROP_ERROR_PREFETCH: 0;

type
  line_t: 0..LINES - 1;
  set_t: 0..SETS - 1;
  way_t: 0..1;
  block_t: 0..BLOCKS - 1;
  count_t: 0..BLOCKS;
  block_state_t: enum { FREE, PENDING, WAITING, FILLED };
  read_id_t: enum { DEMAND, PREFETCH };
  buffer_state_t: enum { EMPTY, OUTSTANDING, HELD };

  block_r: record
    state: block_state_t;
    line: line_t;
    source: read_id_t;       -- the read a waiting block waits for
    fault: boolean;
  end;

  read_r: record
    valid: boolean;
    line: line_t;
  end;

var
  -- CACHE
  tag: array[set_t] of array[way_t] of line_t;     -- undefined when invalid
  data: array[set_t] of array[way_t] of line_t;    -- which line the way's data came from
  lru: array[set_t] of way_t;

  -- FETCH
  fetch_buffer: array[block_t] of block_r;
  head: block_t;
  used: count_t;
  fetch_line: line_t;
  lookup: block_t;           -- block fetched last cycle, looked up in this one
  cancel_lookup: boolean;    -- a miss was registered at the last edge

  -- REFILL
  buffer_state: buffer_state_t;
  buffer_line: line_t;
  buffer_fault: boolean;
  demand_request: read_r;
  prefetch_request: read_r;
  ar_valid: boolean;
  ar_id: read_id_t;
  ar_line: line_t;
  outstanding: array[read_id_t] of read_r;
  beat_valid: boolean;       -- registered demand beat
  beat_line: line_t;
  beat_fault: boolean;

  -- CHECKING
  fetched: boolean;
  quiet: boolean;


-- PROCEDURES
function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function next_line(l: line_t): line_t;
begin
  return (l + 1) % LINES;
end;

function slot(i: count_t): block_t;
begin
  return (head + i) % BLOCKS;
end;

function cached(l: line_t): boolean;
begin
  for w: way_t do
    if !isundefined(tag[set_of(l)][w]) then
      if tag[set_of(l)][w] = l then return true; endif;
    endif;
  endfor;
  return false;
end;

function hit_way(l: line_t): way_t;
begin
  for w: way_t do
    if !isundefined(tag[set_of(l)][w]) then
      if tag[set_of(l)][w] = l then return w; endif;
    endif;
  endfor;
  error "no hit";
end;

function in_flight(l: line_t): boolean;
begin
  for id: read_id_t do
    if outstanding[id].valid & outstanding[id].line = l then return true; endif;
  endfor;
  return false;
end;

procedure free_block(b: block_t);
begin
  fetch_buffer[b].state := FREE;
  undefine fetch_buffer[b].line;
  undefine fetch_buffer[b].source;
  fetch_buffer[b].fault := false;
end;

procedure fill(b: block_t; l: line_t; fault: boolean);
begin
  assert fetch_buffer[b].state = WAITING | fetch_buffer[b].state = PENDING "fill of a block not expecting data";
  assert fault | l = fetch_buffer[b].line "block filled with another line";
  fetch_buffer[b].state := FILLED;
  fetch_buffer[b].fault := fault;
  undefine fetch_buffer[b].source;
end;

procedure install(l: line_t; from: line_t);
var s: set_t; w: way_t;
begin
  s := set_of(l);
  assert !cached(l) "line installed twice";
  w := lru[s];
  tag[s][w] := l;
  data[s][w] := from;
  lru[s] := 1 - w;
end;

function waiting_block(): count_t;
begin
  for i: block_t do
    if fetch_buffer[i].state = WAITING then return i; endif;
  endfor;
  return BLOCKS;
end;


-- START
startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      undefine tag[s][w];
      undefine data[s][w];
    endfor;
    lru[s] := 0;
  endfor;
  for b: block_t do free_block(b); endfor;
  head := 0;
  used := 0;
  fetch_line := 0;
  undefine lookup;
  cancel_lookup := false;

  buffer_state := EMPTY;
  undefine buffer_line;
  buffer_fault := false;
  demand_request.valid := false;
  undefine demand_request.line;
  prefetch_request.valid := false;
  undefine prefetch_request.line;
  ar_valid := false;
  undefine ar_id;
  undefine ar_line;
  for id: read_id_t do
    outstanding[id].valid := false;
    undefine outstanding[id].line;
  endfor;
  beat_valid := false;
  undefine beat_line;
  beat_fault := false;

  fetched := false;
  quiet := false;
end;


-- ONE CYCLE
-- beat: 0 none, 1 demand, 2 prefetch
ruleset arready: boolean; beat: 0..2; beat_error: boolean; release: boolean;
        redirect: boolean; target: line_t do
rule "cycle"
  (beat != 0 | !beat_error)
  & (redirect | target = 0)
  & !(redirect & quiet)
  & (beat != 1 | outstanding[DEMAND].valid & !(ar_valid & ar_id = DEMAND))
  & (beat != 2 | outstanding[PREFETCH].valid & !(ar_valid & ar_id = PREFETCH))
  & (!release | used > 0 & fetch_buffer[head].state = FILLED & !redirect)
==>
var
  was_state: buffer_state_t;
  was_line: line_t;
  was_demand: read_r;
  waiter: count_t;
  demand_install: boolean;
  held_install: boolean;
  port_busy: boolean;
  installed_line: line_t;
  stall: boolean;
  miss: boolean;
  miss_line: line_t;
  held_taken: boolean;
  ar_free: boolean;
  b: block_t;
  keeper: count_t;
begin
  fetched := false;
  was_state := buffer_state;
  undefine was_line;
  if buffer_state != EMPTY then
    was_line := buffer_line;
  endif;
  was_demand.valid := outstanding[DEMAND].valid;
  undefine was_demand.line;
  if was_demand.valid then
    was_demand.line := outstanding[DEMAND].line;
  endif;

  -- REDIRECT
  -- Every block is discarded, the waiting one included, and reads go on.
  if redirect then
    for i: block_t do free_block(i); endfor;
    used := 0;
    head := 0;
    undefine lookup;
    cancel_lookup := false;
    fetch_line := target;
  endif;
  waiter := waiting_block();
  stall := waiter != BLOCKS;

  -- SRAM PORT
  demand_install := beat_valid & !beat_fault;
  held_install := buffer_state = HELD & waiter != BLOCKS;
  if held_install then
    held_install := fetch_buffer[waiter].source = PREFETCH
                    & fetch_buffer[waiter].line = buffer_line;
  endif;
  if held_install & demand_install & ONE_INSTALL_PER_CYCLE = 1 then
    held_install := false;
  endif;
  if held_install & !buffer_fault & demand_install then
    error "two installs in one cycle";
  endif;
  port_busy := demand_install | held_install & !buffer_fault;
  undefine installed_line;
  if demand_install then
    installed_line := beat_line;
  elsif held_install & !buffer_fault then
    installed_line := buffer_line;
  endif;

  -- LOOKUP
  -- Tags and data were read at the last edge, before this cycle's install.
  miss := false;
  undefine miss_line;
  if !isundefined(lookup) then
    b := lookup;
    undefine lookup;
    if cancel_lookup then
      assert used > 0 & slot(used - 1) = b "cancelled block is not the last";
      fetch_line := fetch_buffer[b].line;
      free_block(b);
      used := used - 1;
    elsif port_busy & installed_line = fetch_buffer[b].line then
      fill(b, installed_line, false);
    elsif cached(fetch_buffer[b].line) then
      fill(b, data[set_of(fetch_buffer[b].line)][hit_way(fetch_buffer[b].line)], false);
      lru[set_of(fetch_buffer[b].line)] := 1 - hit_way(fetch_buffer[b].line);
    else
      miss := true;
      miss_line := fetch_buffer[b].line;
      assert !stall "two blocks waiting";
      fetch_buffer[b].state := WAITING;
    endif;
  endif;
  cancel_lookup := miss;

  -- INSTALLS
  -- An install that meets a hit in its set sets the LRU bit last.
  if beat_valid then
    if demand_install then
      install(beat_line, beat_line);
    endif;
    if waiter != BLOCKS then
      if fetch_buffer[waiter].source = DEMAND & fetch_buffer[waiter].line = beat_line then
        fill(waiter, beat_line, beat_fault);
      endif;
    endif;
    beat_valid := false;
    undefine beat_line;
    beat_fault := false;
  endif;

  if held_install then
    if !buffer_fault then
      install(buffer_line, buffer_line);
    endif;
    fill(waiter, buffer_line, buffer_fault);
    buffer_state := EMPTY;
    undefine buffer_line;
    buffer_fault := false;
  endif;

  -- STAGE A
  if !port_busy & !stall & used < BLOCKS then
    b := slot(used);
    fetch_buffer[b].state := PENDING;
    fetch_buffer[b].line := fetch_line;
    used := used + 1;
    lookup := b;
    fetch_line := next_line(fetch_line);
    fetched := true;
  endif;

  -- ALIGNER
  if release then
    free_block(head);
    head := slot(1);
    used := used - 1;
  endif;

  -- AR CHANNEL
  -- Requests that the miss makes below are pending from this edge, so the
  -- register is loaded from the requests as they stood during the cycle.
  ar_free := !ar_valid | arready;
  if ar_valid & arready then
    ar_valid := false;
    undefine ar_id;
    undefine ar_line;
  endif;
  held_taken := false;
  if miss & was_state = HELD then
    held_taken := was_line = miss_line;
  endif;
  if buffer_state = HELD & waiter != BLOCKS then
    if fetch_buffer[waiter].state = WAITING & fetch_buffer[waiter].source = PREFETCH then
      held_taken := true;
    endif;
  endif;
  if prefetch_request.valid & PREFETCH_SKIPS_DEMAND_LINE = 1 then
    if outstanding[DEMAND].valid & outstanding[DEMAND].line = prefetch_request.line
       | demand_request.valid & demand_request.line = prefetch_request.line then
      prefetch_request.valid := false;
      undefine prefetch_request.line;
    endif;
  endif;
  if ar_free then
    if demand_request.valid & !outstanding[DEMAND].valid then
      assert !in_flight(demand_request.line) "line requested twice";
      ar_valid := true;
      ar_id := DEMAND;
      ar_line := demand_request.line;
      outstanding[DEMAND] := demand_request;
      demand_request.valid := false;
      undefine demand_request.line;
    elsif prefetch_request.valid & !demand_request.valid & !outstanding[PREFETCH].valid
          & !(held_taken & WAITER_KEEPS_HELD_LINE = 1) then
      assert !in_flight(prefetch_request.line) "line requested twice";
      ar_valid := true;
      ar_id := PREFETCH;
      ar_line := prefetch_request.line;
      outstanding[PREFETCH] := prefetch_request;
      buffer_state := OUTSTANDING;
      buffer_line := prefetch_request.line;
      buffer_fault := false;
      prefetch_request.valid := false;
      undefine prefetch_request.line;
    endif;
  endif;

  -- READ BEATS
  if beat = 1 then
    beat_valid := true;
    beat_line := outstanding[DEMAND].line;
    beat_fault := beat_error;
    outstanding[DEMAND].valid := false;
    undefine outstanding[DEMAND].line;
  endif;
  if beat = 2 then
    assert buffer_state = OUTSTANDING & buffer_line = outstanding[PREFETCH].line "prefetch beat without its buffer";
    buffer_state := HELD;
    buffer_fault := beat_error;
    outstanding[PREFETCH].valid := false;
    undefine outstanding[PREFETCH].line;
  endif;

  -- MISS
  -- The case is chosen from the state during the miss cycle, and a read is
  -- outstanding up to and including the cycle of its beat.
  if miss then
    b := waiting_block();
    if was_state != EMPTY & was_line = miss_line then
      fetch_buffer[b].source := PREFETCH;
    elsif MISS_SEES_AR_LOAD = 1 & ar_valid & ar_line = miss_line then
      fetch_buffer[b].source := ar_id;
    elsif was_demand.valid & was_demand.line = miss_line then
      fetch_buffer[b].source := DEMAND;
    else
      fetch_buffer[b].source := DEMAND;
      if demand_request.valid & NEWER_DEMAND_REPLACES = 0 then
        error "second demand request pending";
      endif;
      demand_request.valid := true;
      demand_request.line := miss_line;
    endif;

    if (NEXT_WRAPS = 1 | miss_line + 1 < LINES)
       & (was_state = EMPTY | was_line != next_line(miss_line)) then
      prefetch_request.valid := true;
      prefetch_request.line := next_line(miss_line);
    endif;
  endif;

  -- ERROR PREFETCH
  if beat = 2 & beat_error & DROP_ERROR_PREFETCH != 0 & buffer_state = HELD then
    keeper := waiting_block();
    if keeper != BLOCKS then
      if fetch_buffer[keeper].source != PREFETCH | fetch_buffer[keeper].line != buffer_line then
        keeper := BLOCKS;
      endif;
    endif;
    if keeper = BLOCKS | DROP_ERROR_PREFETCH = 2 then
      buffer_state := EMPTY;
      undefine buffer_line;
      buffer_fault := false;
    endif;
  endif;
end;
end;

-- Progress is judged after the last redirect, so that a redirect cannot
-- hide a fetch that would otherwise hang.
rule "no more redirects"
  !quiet
==>
begin
  quiet := true;
end;


-- PROPERTIES
invariant "line in both ways"
  forall s: set_t do
    isundefined(tag[s][0]) | isundefined(tag[s][1]) | tag[s][0] != tag[s][1]
  end;

invariant "way data is its line"
  forall s: set_t do forall w: way_t do
    isundefined(tag[s][w]) | data[s][w] = tag[s][w]
  end end;

invariant "at most one read per ID"
  !(ar_valid & !outstanding[ar_id].valid);

liveness "fetch resumes"
  quiet & fetched;
