-- SIZES
const
  QUEUE_DEPTH: 6;
  ID_COUNT: 32;              -- 5-bit packet id
  WINDOW: 16;                -- a redirect names one of the last 16 packets received
  SEGMENTS: 6;
  AGE_LIMIT: 31;

  -- Set to 0 to check the redirect rules as the specification states them.
  -- With 1, a redirect without rdr_flush taken while the unit is stopped
  -- keeps the queued delay slots of its branch as for d of 4 or more.
  STOPPED_KEEPS_DELAY_SLOTS: 1;

  -- PAIRING
  -- ECO_UNIT 1 is the ECO revision (3 credits), NEXT_DISPATCHER 1 the next
  -- stepping (three-entry skid buffer). model.mk builds each pairing.
  ECO_UNIT: 0;
  NEXT_DISPATCHER: 0;

  -- ECO revision: a returned credit is spent from the second cycle after it,
  -- and a loop-end packet issues only with two credits in hand
  LATE_RETURN: 1;
  LOOP_END_RULE: 1;
  LOOP_END_CREDITS: 2;

  -- credits the dispatcher may keep for good while no packet arrives
  DISPATCHER_KEEPS: 0;

type
  segment_t: scalarset(SEGMENTS);   -- a run of straight-line packets
  age_t: 0..AGE_LIMIT;               -- packets aligned after this one
  id_t: 0..ID_COUNT - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..4;
  slot_t: 0..4;
  pending_t: enum { NO_REDIRECT, BRANCH_REDIRECT, FLUSH_REDIRECT };
  outcome_t: enum { NOT_A_BRANCH, PREDICTED_RIGHT, MISPREDICTED };

  packet_t: record
    age: age_t;
    segment: segment_t;
    pred_taken: boolean;
    pred_target: segment_t;
    loop_end: boolean;
    fault: boolean;
    after_gap: boolean;              -- ids were discarded just before this one
    outcome: outcome_t;              -- the core's resolution, known to the model only
  end;

var
  -- UNIT
  credits: credit_t;
  returning: boolean;                -- return register of the ECO revision
  queue: array[queue_index_t] of packet_t;
  queued: queue_count_t;
  position: segment_t;
  delay: slot_t;
  target: segment_t;
  stopped: boolean;
  idle: boolean;
  discarded: boolean;
  loop_end_waits: boolean;           -- the next packet is a loop end held by the credit rule

  -- PROGRAM PATH AS THE ALIGNER WALKS IT
  path_slots: slot_t;                -- delay slots of a taken branch still to align
  path_mispredicted: boolean;        -- the core redirects after those delay slots
  path_lost: boolean;                -- past a misprediction or an error packet

  -- DISPATCHER
  held: credit_t;                    -- received, credit not yet returned
  returned_last: boolean;            -- a credit returned in the cycle before
  last_age: age_t;
  sent: boolean;

  -- CORE
  started: boolean;
  expected: segment_t;
  slots_left: slot_t;
  after_slots: segment_t;
  pending: pending_t;
  branch_age: age_t;
  received_after: 0..WINDOW;
  redirect_target: segment_t;
  reserved: segment_t;               -- a flush target picked in this cycle
  quiet: boolean;                    -- no more unrequested flushes


-- PROCEDURES
function credit_start(): credit_t;
begin
  if ECO_UNIT = 1 then
    return 3;
  else
    return 4;
  endif;
end;

function skid_depth(): credit_t;
begin
  if NEXT_DISPATCHER = 1 then
    return 3;
  else
    return 4;
  endif;
end;

function id_of(age: age_t): id_t;
begin
  return (ID_COUNT * 2 - 1 - age) % ID_COUNT;
end;

function after_branch(age: age_t; branch: age_t): id_t;
begin
  return (id_of(age) - id_of(branch) - 1 + ID_COUNT * 2) % ID_COUNT;
end;

function in_use(s: segment_t): boolean;
begin
  if !isundefined(position) & position = s then return true; endif;
  if !isundefined(target) & target = s then return true; endif;
  for i: queue_index_t do
    if i < queued then
      if queue[i].segment = s then return true; endif;
      if queue[i].pred_taken & queue[i].pred_target = s then return true; endif;
    endif;
  endfor;
  if !isundefined(expected) & expected = s then return true; endif;
  if !isundefined(after_slots) & after_slots = s then return true; endif;
  if !isundefined(redirect_target) & redirect_target = s then return true; endif;
  if !isundefined(reserved) & reserved = s then return true; endif;
  return false;
end;

function fresh_segment(): segment_t;
begin
  for s: segment_t do
    if !in_use(s) then return s; endif;
  endfor;
  error "no free segment: raise SEGMENTS";
end;

procedure older(var age: age_t);
begin
  if !isundefined(age) then
    if age < AGE_LIMIT then
      age := age + 1;
    endif;
  endif;
end;

procedure clear_entry(i: queue_index_t);
begin
  undefine queue[i];
end;

procedure pop_head();
begin
  for i: queue_index_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  clear_entry(queued);
end;

procedure keep_delay_slots(branch: age_t);
var kept: queue_count_t;
begin
  kept := 0;
  for i: queue_index_t do
    if i < queued then
      if after_branch(queue[i].age, branch) < 4 then
        queue[kept] := queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: queue_index_t do
    if i >= kept then clear_entry(i); endif;
  endfor;
  queued := kept;
end;

procedure restart_at(s: segment_t);
begin
  position := s;
  delay := 0;
  undefine target;
end;


-- START
startstate "reset"
begin
  credits := credit_start();
  if ECO_UNIT = 1 & LATE_RETURN = 1 then
    returning := false;
  else
    undefine returning;
  endif;
  for i: queue_index_t do clear_entry(i); endfor;
  queued := 0;
  undefine position;
  delay := 0;
  undefine target;
  stopped := false;
  idle := true;

  discarded := false;
  loop_end_waits := false;

  path_slots := 0;
  path_mispredicted := false;
  path_lost := false;

  held := 0;
  if NEXT_DISPATCHER = 1 then
    returned_last := false;
  else
    undefine returned_last;
  endif;
  undefine last_age;
  sent := false;

  started := false;
  undefine expected;
  slots_left := 0;
  undefine after_slots;
  pending := NO_REDIRECT;
  undefine branch_age;
  received_after := 0;
  undefine redirect_target;
  undefine reserved;
  quiet := false;
end;


-- ONE CYCLE
-- available: the next packet lies in filled blocks
-- redirect: 0 none, 1 the pending redirect, 2 an unrequested flush
-- taken: the aligned packet is a taken branch that the core will redirect
ruleset available: boolean; error_block: boolean; predicted: boolean;
        loop_end: boolean; credit: boolean; redirect: 0..2; taken: boolean do
rule "cycle"
  (available | !error_block & !predicted & !loop_end)
  & !(error_block & (predicted | loop_end))
  & !(predicted & delay != 0)
  & (!credit | held > DISPATCHER_KEEPS)
  & (redirect != 1 | pending != NO_REDIRECT)
  & (!taken | available & !error_block & !path_lost & path_slots = 0)
  & !(!path_lost & path_slots != 0 & (predicted | loop_end))
  & (!loop_end_waits | available & loop_end & !error_block)
  & (redirect != 2 | pending = NO_REDIRECT & !quiet | !started)
  & (started | redirect != 1)
  & !(pending = BRANCH_REDIRECT & received_after = WINDOW - 1
      & queued > 0 & credits > 0 & redirect = 0)
==>
var
  credits_in_hand: -QUEUE_DEPTH..4;
  occupancy: 0..6;
  send: boolean;
  issue: boolean;
  packet: packet_t;
  fresh: segment_t;
  squashed: boolean;
  in_slots: boolean;
  before: queue_count_t;
  d: age_t;
  rdr_target: segment_t;
  rdr_flush: boolean;
  rdr_branch: age_t;
begin
  -- start-of-cycle decisions
  credits_in_hand := credits - queued;
  send := queued > 0 & credits > 0;
  issue := available & !idle & !stopped & queued < QUEUE_DEPTH;
  if ECO_UNIT = 1 & LOOP_END_RULE = 1 & loop_end & credits_in_hand < LOOP_END_CREDITS then
    loop_end_waits := issue;
    issue := false;
  elsif issue then
    loop_end_waits := false;
  endif;

  -- this cycle's redirect, chosen by the core before it sees the packet sent now
  rdr_flush := false;
  undefine rdr_target;
  undefine rdr_branch;
  if redirect = 1 then
    rdr_target := redirect_target;
    rdr_flush := pending = FLUSH_REDIRECT;
    if !rdr_flush then
      rdr_branch := branch_age;
    endif;
  elsif redirect = 2 then
    rdr_target := fresh_segment();
    reserved := rdr_target;
    rdr_flush := true;
  endif;

  -- queue pop
  undefine packet;
  if send then
    packet := queue[0];
    pop_head();
    credits := credits - 1;
  endif;

  -- aligner issue
  if issue then
    for i: queue_index_t do
      if i < queued then
        assert queue[i].age < AGE_LIMIT "queued id too old";
        queue[i].age := queue[i].age + 1;
      endif;
    endfor;
    if send then
      packet.age := packet.age + 1;
    endif;
    older(last_age);
    if !isundefined(rdr_branch) then
      rdr_branch := rdr_branch + 1;
    endif;
    if pending = BRANCH_REDIRECT then
      assert branch_age < AGE_LIMIT "branch id too old";
      branch_age := branch_age + 1;
    endif;

    queue[queued].age := 0;
    queue[queued].segment := position;
    queue[queued].fault := error_block;
    queue[queued].after_gap := discarded;
    queue[queued].outcome := NOT_A_BRANCH;
    discarded := false;

    if path_lost then
    elsif error_block then
      path_lost := true;
      path_slots := 0;
      path_mispredicted := false;
    elsif path_slots != 0 then
      path_slots := path_slots - 1;
      if path_slots = 0 & path_mispredicted then
        path_lost := true;
      endif;
    elsif predicted & !taken then
      queue[queued].outcome := PREDICTED_RIGHT;
      path_slots := 4;
      path_mispredicted := false;
    elsif taken then
      queue[queued].outcome := MISPREDICTED;
      path_slots := 4;
      path_mispredicted := true;
    endif;
    queue[queued].loop_end := loop_end;
    queue[queued].pred_taken := predicted;
    if predicted then
      fresh := fresh_segment();
      queue[queued].pred_target := fresh;
    endif;
    queued := queued + 1;

    if error_block then
      stopped := true;
    elsif predicted then
      delay := 4;
      target := fresh;
    elsif delay != 0 then
      delay := delay - 1;
      if delay = 0 then
        position := target;
        undefine target;
      endif;
    endif;
  endif;

  -- dispatcher receives
  -- The next stepping reuses an entry only from the second cycle after its
  -- credit went back, so a credit returned in the cycle before still counts.
  sent := send;
  if send then
    occupancy := held + 1;
    if NEXT_DISPATCHER = 1 then
      if returned_last then occupancy := occupancy + 1; endif;
      if packet.loop_end then
        assert occupancy < skid_depth() "loop-end packet with no free entry behind it";
      endif;
    endif;
    assert occupancy <= skid_depth() "skid buffer overflow";
    held := held + 1;
    if isundefined(last_age) then
    elsif !packet.after_gap then
      assert packet.age + 1 = last_age "packet lost or duplicated";
    elsif last_age < AGE_LIMIT then
      assert packet.age < last_age "packet id reused";
    endif;
    last_age := packet.age;
    if pending = BRANCH_REDIRECT & received_after < WINDOW then
      received_after := received_after + 1;
    endif;
  endif;

  -- core sends the redirect, then resolves the packet sent in this cycle
  if redirect = 1 then
    pending := NO_REDIRECT;
    undefine branch_age;
    received_after := 0;
    undefine redirect_target;
    if rdr_flush then
      expected := rdr_target;
      slots_left := 0;
      undefine after_slots;
    endif;
  elsif redirect = 2 then
    started := true;
    pending := NO_REDIRECT;
    undefine branch_age;
    received_after := 0;
    undefine redirect_target;
    expected := rdr_target;
    slots_left := 0;
    undefine after_slots;
  endif;

  -- core checks and resolves the packet
  if send then
    squashed := rdr_flush | pending = FLUSH_REDIRECT;
    if !started then
      error "packet before the first redirect";
    endif;
    if pending = BRANCH_REDIRECT then
      if after_branch(packet.age, branch_age) >= 4 then
        squashed := true;
      endif;
    endif;
    if !isundefined(rdr_branch) then
      if after_branch(packet.age, rdr_branch) >= 4 then
        squashed := true;
      endif;
    endif;

    if !squashed then
      assert packet.segment = expected "packet out of order";
      in_slots := slots_left != 0;
      if in_slots then
        if pending = BRANCH_REDIRECT then
          assert after_branch(packet.age, branch_age) = 4 - slots_left "delay slot id";
        endif;
        assert !packet.pred_taken & !packet.loop_end "branch in a delay slot";
        slots_left := slots_left - 1;
        if slots_left = 0 then
          expected := after_slots;
          undefine after_slots;
        endif;
      endif;

      if packet.fault then
        pending := FLUSH_REDIRECT;
        slots_left := 0;
        undefine after_slots;
        undefine branch_age;
        received_after := 0;
        undefine redirect_target;
        redirect_target := fresh_segment();
      elsif !in_slots & pending = NO_REDIRECT then
        if packet.outcome = PREDICTED_RIGHT then
          slots_left := 4;
          after_slots := packet.pred_target;
        elsif packet.outcome = MISPREDICTED then
          pending := BRANCH_REDIRECT;
          branch_age := packet.age;
          received_after := 0;
          slots_left := 4;
          after_slots := fresh_segment();
          redirect_target := after_slots;
        endif;
      endif;
    endif;
  endif;

  -- unit applies the redirect after the issue
  if redirect != 0 then
    before := queued;
    if rdr_flush | idle | stopped & STOPPED_KEEPS_DELAY_SLOTS = 0 then
      for i: queue_index_t do clear_entry(i); endfor;
      queued := 0;
      restart_at(rdr_target);
    else
      d := rdr_branch;
      if d >= 4 | stopped then
        keep_delay_slots(rdr_branch);
        restart_at(rdr_target);
      else
        target := rdr_target;
        delay := 4 - d;
      endif;
    endif;
    if queued < before then
      discarded := true;
    endif;

    if rdr_flush then
      path_slots := 0;
      path_mispredicted := false;
      path_lost := false;
    elsif path_mispredicted then
      path_mispredicted := false;
      path_lost := false;
    endif;
    stopped := false;
    idle := false;
    loop_end_waits := false;
  endif;

  -- credit return
  if isundefined(returning) then
    if credit then
      assert credits < credit_start() "credit above its start";
      credits := credits + 1;
    endif;
  else
    if returning then
      assert credits < credit_start() "credit above its start";
      credits := credits + 1;
    endif;
    returning := credit;
  endif;
  if credit then
    held := held - 1;
  endif;
  if NEXT_DISPATCHER = 1 then
    returned_last := credit;
  endif;

  undefine reserved;
end;
end;


-- Progress is judged after the core stops sending unrequested flushes, so
-- that a flush cannot hide a unit that would otherwise hang.
rule "no more unrequested flushes"
  !quiet & started
==>
begin
  quiet := true;
end;


-- PROPERTIES
invariant "credits in range"
  credits <= credit_start();

invariant "credits match the dispatcher"
  credits + held + (isundefined(returning) ? 0 : (returning ? 1 : 0)) = credit_start();

invariant "queue within depth"
  queued <= QUEUE_DEPTH;

liveness "packets keep flowing"
  quiet & sent;
