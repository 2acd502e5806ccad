-- ============================================================================
-- transport.m : port transport, placement and walker message model
-- ============================================================================

const
  PACKETS    : 3;    -- one single-packet write per PSN
  PAGES      : 2;
  WINDOW     : 2;
  LINK_DEPTH : 2;
  BUF_SLOTS  : 2;    -- descriptor slots, each holding one committed frame
  OPEN_LIMIT : 3;
  FENCE_SLOTS: 2;
  LANE_DEPTH : 2;
  COMMANDS   : 4;
  LOSSES     : 1;

  -- planted faults, 0 for the design as specified
  --   1  page-table writes leave by their own queue and an invalidate does not
  --      wait for them (the route before the fix)
  --   2  a SYNC frame resynchronises the receiver at any time
  --   3  a revoke or invalidate leaves a miss queued for the walker in place
  BUG        : 0;

type
  psn_t    : 0..PACKETS;
  page_t   : 0..PAGES-1;
  pte_t    : enum { Inv, Old, New };
  status_t : enum { StOk, StBadKey, StFault, StAborted };

  frame_t : record
    psn  : psn_t;
    sync : boolean;
  end;

  reply_kind_t : enum { Ack, Nak, Rnr };
  reply_t : record
    kind : reply_kind_t;
    psn  : psn_t;
  end;

  slot_state_t : enum { Free, Committed };
  slot_t : record
    state : slot_state_t;
    psn   : psn_t;
  end;

  engine_state_t : enum { EngIdle, EngMiss };

  lane_kind_t : enum { PteWrite, WalkRead };
  lane_t : record
    kind  : lane_kind_t;
    page  : page_t;
    value : pte_t;
  end;

  walk_state_t : enum { WalkIdle, WalkIssue, WalkWait, WalkDone };

  fence_t : record
    psn    : psn_t;
    status : status_t;
    ack    : array [0..1] of boolean;
    stale  : boolean;
  end;

  command_kind_t : enum { CmdPte, CmdInvalidate, CmdRevoke };
  command_t : record
    kind  : command_kind_t;
    page  : page_t;
    value : pte_t;
  end;

var
  -- sender
  snd_una      : psn_t;
  snd_next     : psn_t;
  snd_sync     : boolean;

  -- link
  link_up      : boolean;
  losses       : 0..LOSSES;
  fwd          : array [0..LINK_DEPTH-1] of frame_t;
  fwd_count    : 0..LINK_DEPTH;
  rev          : array [0..LINK_DEPTH-1] of reply_t;
  rev_count    : 0..LINK_DEPTH;

  -- receiver
  rx_expected  : psn_t;
  rx_need_sync : boolean;
  rx_nak_sent  : boolean;
  open_writes  : 0..OPEN_LIMIT;
  slots        : array [0..BUF_SLOTS-1] of slot_t;
  buf_head     : 0..BUF_SLOTS-1;
  buf_count    : 0..BUF_SLOTS;

  -- placement engine
  engine       : engine_state_t;
  engine_psn   : psn_t;
  engine_page  : page_t;
  fences       : array [0..FENCE_SLOTS-1] of fence_t;
  fence_count  : 0..FENCE_SLOTS;
  abort_next   : psn_t;
  abort_end    : psn_t;

  -- shared translation state
  region_valid : boolean;
  cache        : array [page_t] of pte_t;
  pte          : array [page_t] of pte_t;
  lane         : array [0..LANE_DEPTH-1] of lane_t;
  lane_count   : 0..LANE_DEPTH;
  host_queue   : array [0..LANE_DEPTH-1] of lane_t;
  host_count   : 0..LANE_DEPTH;

  -- walker
  walk         : walk_state_t;
  walk_page    : page_t;
  walk_demand  : boolean;
  walk_void    : boolean;
  walk_data    : pte_t;
  prefetch_req : boolean;
  prefetch_page: page_t;

  -- host command stream
  program      : array [0..COMMANDS-1] of command_t;
  host_pc      : 0..COMMANDS;
  host_waiting : boolean;

  -- checking state
  intended     : array [page_t] of pte_t;
  dead         : array [page_t] of array [pte_t] of boolean;
  cpl_next     : psn_t;
  completed    : array [0..PACKETS-1] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function page_of(p: psn_t): page_t;
begin
  return p % PAGES;
end;

function max_psn(a: psn_t; b: psn_t): psn_t;
begin
  if a > b then return a; else return b; endif;
end;

procedure send_reply(k: reply_kind_t; p: psn_t);
begin
  -- a full return queue loses the reply, as the wire would
  if rev_count < LINK_DEPTH then
    rev[rev_count].kind := k;
    rev[rev_count].psn := p;
    rev_count := rev_count + 1;
  endif;
end;

procedure pop_fwd();
begin
  for i := 0 to LINK_DEPTH-2 do
    fwd[i] := fwd[i+1];
  end;
  undefine fwd[LINK_DEPTH-1];
  fwd_count := fwd_count - 1;
end;

procedure pop_rev();
begin
  for i := 0 to LINK_DEPTH-2 do
    rev[i] := rev[i+1];
  end;
  undefine rev[LINK_DEPTH-1];
  rev_count := rev_count - 1;
end;

procedure pop_lane();
begin
  for i := 0 to LANE_DEPTH-2 do
    lane[i] := lane[i+1];
  end;
  undefine lane[LANE_DEPTH-1];
  lane_count := lane_count - 1;
end;

procedure pop_host_queue();
begin
  for i := 0 to LANE_DEPTH-2 do
    host_queue[i] := host_queue[i+1];
  end;
  undefine host_queue[LANE_DEPTH-1];
  host_count := host_count - 1;
end;

procedure commit_frame(p: psn_t);
var tail: 0..BUF_SLOTS-1;
begin
  tail := (buf_head + buf_count) % BUF_SLOTS;
  if slots[tail].state != Free then
    error "commit into a slot that holds a committed frame";
  endif;
  slots[tail].state := Committed;
  slots[tail].psn := p;
  buf_count := buf_count + 1;
  open_writes := open_writes + 1;
end;

procedure free_head();
begin
  if slots[buf_head].state != Committed then
    error "free of a slot that holds no frame";
  endif;
  slots[buf_head].state := Free;
  undefine slots[buf_head].psn;
  buf_head := (buf_head + 1) % BUF_SLOTS;
  buf_count := buf_count - 1;
end;

procedure push_fence(p: psn_t; s: status_t);
begin
  if fence_count >= FENCE_SLOTS then
    error "fence list overflow";
  endif;
  fences[fence_count].psn := p;
  fences[fence_count].status := s;
  fences[fence_count].ack[0] := false;
  fences[fence_count].ack[1] := false;
  fences[fence_count].stale := false;
  fence_count := fence_count + 1;
end;

procedure post_completion(p: psn_t; s: status_t);
begin
  if p != cpl_next then
    error "completion out of write order";
  endif;
  cover "aborted completion posted" s = StAborted;
  cover "translation fault posted" s = StFault;
  cover "bad key posted" s = StBadKey;
  cpl_next := cpl_next + 1;
  completed[p] := true;
  open_writes := open_writes - 1;
end;

procedure void_walk();
begin
  if walk != WalkIdle then
    cover "walk voided by a sweep" true;
    walk_void := true;
  endif;
end;

procedure sweep_region();
begin
  for pg: page_t do
    cache[pg] := Inv;
  end;
  void_walk();

  -- a miss still queued for the walker holds the old descriptor, so it is
  -- sent back to repeat its region check
  if BUG != 3 & engine = EngMiss then
    cover "queued miss sent back by a sweep" true;
    engine := EngIdle;
    undefine engine_psn;
    undefine engine_page;
  endif;
  for i := 0 to FENCE_SLOTS-1 do
    if i < fence_count then
      fences[i].stale := true;
    endif;
  end;
end;

procedure accept_frame(p: psn_t);
begin
  commit_frame(p);
  rx_expected := p + 1;
  rx_nak_sent := false;
  rx_need_sync := false;
  send_reply(Ack, p);
end;

function admissible(): boolean;
begin
  return buf_count < BUF_SLOTS & open_writes < OPEN_LIMIT;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  snd_una := 0;
  snd_next := 0;
  snd_sync := true;

  link_up := true;
  losses := 0;
  undefine fwd;
  fwd_count := 0;
  undefine rev;
  rev_count := 0;

  undefine rx_expected;
  rx_need_sync := true;
  rx_nak_sent := false;
  open_writes := 0;
  for i := 0 to BUF_SLOTS-1 do
    slots[i].state := Free;
    undefine slots[i].psn;
  end;
  buf_head := 0;
  buf_count := 0;

  engine := EngIdle;
  undefine engine_psn;
  undefine engine_page;
  undefine fences;
  fence_count := 0;
  abort_next := 0;
  abort_end := 0;

  region_valid := true;
  pte[0] := Old;
  pte[1] := Inv;
  for pg: page_t do
    cache[pg] := Inv;
    intended[pg] := pte[pg];
    for v: pte_t do
      dead[pg][v] := false;
    end;
  end;
  undefine lane;
  lane_count := 0;
  undefine host_queue;
  host_count := 0;

  walk := WalkIdle;
  undefine walk_page;
  walk_demand := false;
  walk_void := false;
  undefine walk_data;
  prefetch_req := false;
  undefine prefetch_page;

  -- map page 1, move page 0, invalidate, revoke
  program[0].kind := CmdPte;        program[0].page := 1; program[0].value := Old;
  program[1].kind := CmdPte;        program[1].page := 0; program[1].value := New;
  program[2].kind := CmdInvalidate; undefine program[2].page; undefine program[2].value;
  program[3].kind := CmdRevoke;     undefine program[3].page; undefine program[3].value;
  host_pc := 0;
  host_waiting := false;

  cpl_next := 0;
  for p := 0 to PACKETS-1 do
    completed[p] := false;
  end;
end;

-- ============================================================================
-- Sender
-- ============================================================================

rule "sender: transmit"
  link_up & snd_next < PACKETS & snd_next < snd_una + WINDOW & fwd_count < LINK_DEPTH
==>
begin
  fwd[fwd_count].psn := snd_next;
  fwd[fwd_count].sync := snd_sync & snd_next = snd_una;
  fwd_count := fwd_count + 1;
  snd_next := snd_next + 1;
end;

rule "sender: retransmit timer"
  link_up & fwd_count = 0 & rev_count = 0 & snd_una < snd_next
==>
begin
  snd_next := snd_una;
end;

rule "sender: reply"
  rev_count > 0
==>
var r: reply_t;
begin
  r := rev[0];
  pop_rev();
  switch r.kind
  case Ack:
    if r.psn + 1 > snd_una then
      snd_una := r.psn + 1;
    endif;
    snd_next := max_psn(snd_next, snd_una);
    snd_sync := false;
  case Nak, Rnr:
    snd_una := max_psn(snd_una, r.psn);
    snd_next := snd_una;
  else
    error "unexpected reply";
  endswitch;
end;

-- ============================================================================
-- Link
-- ============================================================================

rule "link: drop frame"
  fwd_count > 0
==>
begin
  pop_fwd();
end;

rule "link: drop reply"
  rev_count > 0
==>
begin
  pop_rev();
end;

rule "link: lost"
  link_up & losses < LOSSES
==>
begin
  link_up := false;
  losses := losses + 1;
  undefine fwd;
  fwd_count := 0;
  undefine rev;
  rev_count := 0;

  -- receive domain held in reset
  undefine rx_expected;
  rx_need_sync := true;
  rx_nak_sent := false;

  -- every frame still in the buffer, including the one stalled on a miss,
  -- is aborted in order behind the fence list
  if buf_count > 0 then
    abort_next := slots[buf_head].psn;
    abort_end := slots[buf_head].psn + buf_count;
  endif;
  for i := 0 to BUF_SLOTS-1 do
    slots[i].state := Free;
    undefine slots[i].psn;
  end;
  buf_head := 0;
  buf_count := 0;
  engine := EngIdle;
  undefine engine_psn;
  undefine engine_page;
end;

rule "link: return"
  !link_up & abort_next = abort_end & fence_count = 0
==>
begin
  link_up := true;
  snd_next := snd_una;
  snd_sync := true;
  abort_next := 0;
  abort_end := 0;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- refuse stands for the limits kept abstract (backlog bytes, pages ahead)
ruleset refuse: boolean do
rule "receiver: frame"
  fwd_count > 0 & link_up
==>
var f: frame_t;
begin
  f := fwd[0];
  pop_fwd();

  if rx_need_sync | (BUG = 2 & f.sync) then
    if f.sync then
      if admissible() & !refuse then
        if rx_need_sync then
          cover "resynchronised after a loss" losses > 0;
          cpl_next := f.psn;
        endif;
        accept_frame(f.psn);
      else
        send_reply(Rnr, f.psn);
      endif;
    endif;
  elsif f.psn = rx_expected then
    if admissible() & !refuse then
      accept_frame(f.psn);
    else
      cover "receiver not ready, buffer or open writes" !admissible();
      send_reply(Rnr, f.psn);
    endif;
  elsif f.psn < rx_expected then
    cover "duplicate acknowledged again" true;
    send_reply(Ack, rx_expected - 1);
  else
    if !rx_nak_sent then
      cover "gap answered by a NAK" true;
      send_reply(Nak, rx_expected);
      rx_nak_sent := true;
    endif;
  endif;
end;
end;

-- ============================================================================
-- Placement engine
-- ============================================================================

procedure request_prefetch(pg: page_t);
begin
  if pg + 1 < PAGES then
    prefetch_req := true;
    prefetch_page := pg + 1;
  endif;
end;

rule "engine: lookup"
  link_up & engine = EngIdle & buf_count > 0 & fence_count < FENCE_SLOTS
==>
var p: psn_t; pg: page_t;
begin
  p := slots[buf_head].psn;
  pg := page_of(p);

  if !region_valid then
    push_fence(p, StBadKey);
    free_head();
  elsif cache[pg] != Inv then
    if dead[pg][cache[pg]] then
      error "placement uses an invalidated translation from the cache";
    endif;
    cover "hit places with the new PPN" cache[pg] = New;
    push_fence(p, StOk);
    free_head();
    request_prefetch(pg);
  else
    engine := EngMiss;
    engine_psn := p;
    engine_page := pg;
  endif;
end;

-- each channel acknowledges its own fences in issue order
ruleset c: 0..1 do
rule "channel: fence acknowledgement"
  exists i: 0..FENCE_SLOTS-1 do i < fence_count & !fences[i].ack[c] end
==>
var done: boolean;
begin
  done := false;
  for i := 0 to FENCE_SLOTS-1 do
    if !done & i < fence_count & !fences[i].ack[c] then
      fences[i].ack[c] := true;
      done := true;
    endif;
  end;
end;
end;

rule "engine: post completion"
  fence_count > 0 & fences[0].ack[0] & fences[0].ack[1]
==>
begin
  cover "two writes awaiting fences" fence_count = FENCE_SLOTS;
  post_completion(fences[0].psn, fences[0].status);
  for i := 0 to FENCE_SLOTS-2 do
    fences[i] := fences[i+1];
  end;
  undefine fences[FENCE_SLOTS-1];
  fence_count := fence_count - 1;
end;

rule "engine: post aborted completion"
  !link_up & fence_count = 0 & abort_next < abort_end
==>
begin
  post_completion(abort_next, StAborted);
  abort_next := abort_next + 1;
end;

-- ============================================================================
-- Walker
-- ============================================================================

rule "walker: start demand walk"
  walk = WalkIdle & engine = EngMiss
==>
begin
  walk := WalkIssue;
  walk_page := engine_page;
  walk_demand := true;
  walk_void := false;
end;

rule "walker: join prefetch"
  walk != WalkIdle & !walk_demand & engine = EngMiss & walk_page = engine_page
==>
begin
  cover "demand miss joins a prefetch" true;
  walk_demand := true;
end;

rule "walker: start prefetch"
  walk = WalkIdle & engine != EngMiss & prefetch_req
  & region_valid & cache[prefetch_page] = Inv
==>
begin
  walk := WalkIssue;
  walk_page := prefetch_page;
  walk_demand := false;
  walk_void := false;
  prefetch_req := false;
  undefine prefetch_page;
end;

rule "walker: drop prefetch request"
  prefetch_req & (!region_valid | cache[prefetch_page] != Inv)
==>
begin
  prefetch_req := false;
  undefine prefetch_page;
end;

rule "walker: issue read"
  walk = WalkIssue & lane_count < LANE_DEPTH
==>
begin
  lane[lane_count].kind := WalkRead;
  lane[lane_count].page := walk_page;
  undefine lane[lane_count].value;
  lane_count := lane_count + 1;
  walk := WalkWait;
end;

rule "walker: fill"
  walk = WalkDone
==>
var served: boolean;
begin
  served := walk_demand & engine = EngMiss & engine_page = walk_page;

  if walk_void then
    -- the stalled packet repeats its region check and cache lookup, so a
    -- revoke or invalidate during the walk takes effect on it
    if served then
      engine := EngIdle;
      undefine engine_psn;
      undefine engine_page;
    endif;
  elsif walk_data = Inv then
    cover "prefetch dropped on an invalid entry" !walk_demand;
    if served then
      push_fence(engine_psn, StFault);
      free_head();
      engine := EngIdle;
      undefine engine_psn;
      undefine engine_page;
    endif;
  else
    cache[walk_page] := walk_data;
    if served then
      if dead[walk_page][walk_data] then
        error "placement uses an invalidated translation from a walk";
      endif;
      cover "miss places with the new PPN" walk_data = New;
      if fence_count >= FENCE_SLOTS then
        error "miss completes with the fence list full";
      endif;
      push_fence(engine_psn, StOk);
      free_head();
      request_prefetch(walk_page);
      engine := EngIdle;
      undefine engine_psn;
      undefine engine_page;
    endif;
  endif;

  walk := WalkIdle;
  undefine walk_page;
  walk_demand := false;
  walk_void := false;
  undefine walk_data;
end;

-- ============================================================================
-- SDRAM priority lane and host queue
-- ============================================================================

rule "lane: retire"
  lane_count > 0
==>
var e: lane_t;
begin
  e := lane[0];
  pop_lane();
  switch e.kind
  case PteWrite:
    pte[e.page] := e.value;
  case WalkRead:
    if walk != WalkWait | walk_page != e.page then
      error "walker read data with no walk waiting";
    endif;
    walk_data := pte[e.page];
    walk := WalkDone;
  else
    error "unexpected lane entry";
  endswitch;
end;

rule "host queue: retire"
  host_count > 0
==>
var e: lane_t;
begin
  e := host_queue[0];
  pop_host_queue();
  pte[e.page] := e.value;
end;

-- ============================================================================
-- Host commands, in order
-- ============================================================================

function pte_writes_pending(): boolean;
begin
  if BUG = 1 then
    return false;
  endif;
  return exists i: 0..LANE_DEPTH-1 do i < lane_count & lane[i].kind = PteWrite end;
end;

rule "host: page-table write"
  host_pc < COMMANDS & program[host_pc].kind = CmdPte
  & ((BUG != 1 & lane_count < LANE_DEPTH) | (BUG = 1 & host_count < LANE_DEPTH))
==>
var e: lane_t;
begin
  e.kind := PteWrite;
  e.page := program[host_pc].page;
  e.value := program[host_pc].value;
  if BUG = 1 then
    host_queue[host_count] := e;
    host_count := host_count + 1;
  else
    lane[lane_count] := e;
    lane_count := lane_count + 1;
  endif;
  intended[e.page] := e.value;
  host_pc := host_pc + 1;
end;

rule "host: apply invalidate or revoke"
  host_pc < COMMANDS & program[host_pc].kind != CmdPte & !host_waiting
  & !pte_writes_pending()
==>
begin
  if program[host_pc].kind = CmdRevoke then
    region_valid := false;
  endif;
  for pg: page_t do
    for v: pte_t do
      if v != intended[pg] | program[host_pc].kind = CmdRevoke then
        dead[pg][v] := true;
      endif;
    end;
  end;
  sweep_region();
  host_waiting := true;
end;

rule "host: acknowledge"
  host_waiting & !exists i: 0..FENCE_SLOTS-1 do i < fence_count & fences[i].stale end
==>
begin
  host_waiting := false;
  host_pc := host_pc + 1;
end;

-- ============================================================================
-- End of run
-- ============================================================================

function finished(): boolean;
begin
  return link_up & snd_una = PACKETS & fwd_count = 0 & rev_count = 0
       & buf_count = 0 & engine = EngIdle & fence_count = 0
       & walk = WalkIdle & !prefetch_req & lane_count = 0 & host_count = 0
       & host_pc = COMMANDS;
end;

rule "finished"
  finished()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: committed slots are exactly the occupied ring"
  forall i: 0..BUF_SLOTS-1 do
    ((i + BUF_SLOTS - buf_head) % BUF_SLOTS < buf_count)
      = (slots[i].state = Committed)
    & (slots[i].state = Free) = isundefined(slots[i].psn)
  end;

invariant "data: every acknowledged write has a completion"
  finished() -> forall p: 0..PACKETS-1 do completed[p] end;

invariant "open writes counted exactly"
  open_writes = buf_count + fence_count + (abort_end - abort_next);

invariant "order: receiver never ahead of the completions it owes"
  link_up & !rx_need_sync -> rx_expected >= cpl_next;
