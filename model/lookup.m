-- ============================================================================
-- lookup.m : translation cache lookup pipeline, cycle by cycle
-- ============================================================================

const
  PORTS    : 2;
  REGIONS  : 2;
  PAGES    : 2;
  INDEXES  : 2;
  LOOKUPS  : 2;      -- per port
  INJECTS  : 1;      -- correctable errors placed in the tables

  -- planted faults, 0 for the design as specified
  --   1  a scrub write is not cancelled by a later write to its index
  --   2  an invalidate or revoke does not void the walk in progress
  --   3  an invalidate or revoke leaves queued misses and words in flight alone
  --   4  a lookup whose region check came before the sweep start is not voided
  BUG      : 0;

type
  port_t   : 0..PORTS-1;
  region_t : 0..REGIONS-1;
  page_t   : 0..PAGES-1;
  index_t  : 0..INDEXES-1;
  ppn_t    : enum { Old, New };

  entry_t : record
    valid  : boolean;
    region : region_t;
    page   : page_t;
    ppn    : ppn_t;
    flip   : boolean;    -- correctable error in the stored word
  end;

  descriptor_t : record
    valid  : boolean;
    flip   : boolean;
  end;

  slot_kind_t : enum { SlotNone, SlotPort, SlotSweep };
  slot_t : record
    kind         : slot_kind_t;
    port         : port_t;
    region       : region_t;
    page         : page_t;
    index        : index_t;
    entry        : entry_t;        -- cache word as read
    descriptor   : descriptor_t;   -- region table word as read
    passes       : boolean;        -- region check result of the port
    cache_written: boolean;        -- a cache write to this index since the read
    region_written: boolean;
    stale        : array [ppn_t] of boolean;   -- translation invalidated before entry
    revoked      : boolean;                    -- region revoked before the check
    voided       : boolean;                    -- sweep of its region started since entry
  end;

  port_state_t : enum { PortIdle, PortRequest, PortPipe, PortWalk, PortDone };
  -- The region check is read when the port requests, and the lookup is
  -- granted one or more cycles later.
  port_rec_t : record
    state           : port_state_t;
    page            : page_t;
    remaining       : 0..LOOKUPS;
    checked_valid   : boolean;
    checked_revoked : boolean;
    checked_epoch   : boolean;
  end;

  walk_state_t : enum { WalkIdle, WalkRead, WalkFill };

  host_step_t : enum { HostRemap, HostInvalidate, HostRevoke, HostDone };

  marks_t : array [region_t] of array [page_t] of array [ppn_t] of boolean;

var
  cache        : array [index_t] of entry_t;
  descriptors  : array [region_t] of descriptor_t;
  pte          : array [region_t] of array [page_t] of ppn_t;

  ports        : array [port_t] of port_rec_t;
  rr_next      : 0..PORTS;              -- PORTS stands for the sweep
  stage1       : slot_t;                -- RAM output register
  stage2       : slot_t;                -- ECC output register

  sweep_active : boolean;
  sweep_region : region_t;
  sweep_issued : 0..INDEXES;
  sweep_done   : 0..INDEXES;
  epoch        : boolean;               -- toggled at each sweep start
  last_region  : region_t;              -- region of the last sweep

  walk         : walk_state_t;
  walk_port    : port_t;
  walk_void    : boolean;
  walk_ppn     : ppn_t;
  walk_queue   : array [0..PORTS-1] of port_t;
  walk_count   : 0..PORTS;

  host         : host_step_t;
  injected     : 0..INJECTS;

  -- checking state
  dead         : marks_t;
  gone         : marks_t;
  revoked      : array [region_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function index_of(r: region_t; p: page_t): index_t;
begin
  return (r + p) % INDEXES;
end;

function page_at(r: region_t; i: index_t): page_t;
begin
  return (i + INDEXES - r) % INDEXES;
end;

function port_region(pt: port_t): region_t;
begin
  return pt;
end;

procedure clear_slot(var s: slot_t);
begin
  s.kind := SlotNone;
  undefine s.port;
  undefine s.region;
  undefine s.page;
  undefine s.index;
  undefine s.entry;
  undefine s.descriptor;
  undefine s.passes;
  undefine s.cache_written;
  undefine s.region_written;
  undefine s.stale;
  undefine s.revoked;
  undefine s.voided;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.region;
  undefine e.page;
  undefine e.ppn;
  e.flip := false;
end;

procedure forget_check(pt: port_t);
begin
  undefine ports[pt].checked_valid;
  undefine ports[pt].checked_revoked;
  undefine ports[pt].checked_epoch;
end;

-- written: the region's descriptor is written at the end of this cycle
procedure check_region(pt: port_t; written: boolean);
begin
  ports[pt].state := PortRequest;
  ports[pt].checked_valid := descriptors[port_region(pt)].valid;
  ports[pt].checked_revoked := revoked[port_region(pt)] & !written;
  ports[pt].checked_epoch := epoch;
end;

-- the acknowledgement of a command waits for every lookup checked before it
function quiet(): boolean;
begin
  return forall pt: port_t do
    ports[pt].state = PortIdle | ports[pt].state = PortDone | ports[pt].checked_epoch = epoch
  end;
end;

procedure reset_all();
begin
  for i: index_t do
    clear_entry(cache[i]);
  end;
  cache[0].valid := true;
  cache[0].region := 0;
  cache[0].page := 0;
  cache[0].ppn := Old;
  for r: region_t do
    descriptors[r].valid := true;
    descriptors[r].flip := false;
    revoked[r] := false;
    for p: page_t do
      pte[r][p] := Old;
      for v: ppn_t do
        dead[r][p][v] := false;
        gone[r][p][v] := false;
      end;
    end;
  end;

  for pt: port_t do
    ports[pt].state := PortIdle;
    undefine ports[pt].page;
    ports[pt].remaining := LOOKUPS;
    forget_check(pt);
  end;
  rr_next := 0;
  clear_slot(stage1);
  clear_slot(stage2);

  sweep_active := false;
  undefine sweep_region;
  sweep_issued := 0;
  sweep_done := 0;
  epoch := false;
  last_region := 0;

  walk := WalkIdle;
  undefine walk_port;
  walk_void := false;
  undefine walk_ppn;
  undefine walk_queue;
  walk_count := 0;

  host := HostRemap;
  injected := 0;
end;

function finished(): boolean;
begin
  return (forall pt: port_t do ports[pt].state = PortDone end)
       & host = HostDone & !sweep_active & walk = WalkIdle
       & stage1.kind = SlotNone & stage2.kind = SlotNone;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  reset_all();
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- request0/1: 0 none, 1 page 0, 2 page 1
-- host_go:    the next host command is presented this cycle
-- inject:     0 none, 1..2 cache index, 3..4 region entry
-- read_done:  the walker's page-table read returns this cycle
-- collide:    a read of an index written in the same cycle returns the new word
ruleset request0: 0..2; request1: 0..2; host_go: boolean; inject: 0..4;
        read_done: boolean; collide: boolean do
rule "cycle"
  !finished()
  & (request0 = 0 | (ports[0].state = PortIdle & ports[0].remaining > 0))
  & (request1 = 0 | (ports[1].state = PortIdle & ports[1].remaining > 0))
  & (!host_go | (host != HostDone & (host = HostRemap | (!sweep_active & quiet()))))
  & (inject = 0 | injected < INJECTS)
  & (!read_done | walk = WalkRead)
==>
var
  cache_write   : boolean;
  cache_windex  : index_t;
  cache_wdata   : entry_t;
  region_write  : boolean;
  region_windex : region_t;
  region_wdata  : descriptor_t;
  hit           : boolean;
  fill          : boolean;
  grant         : 0..PORTS;
  granted       : boolean;
  next1         : slot_t;
  request       : array [port_t] of 0..2;
  r             : region_t;
  p             : page_t;
  scrub_cache   : boolean;
  scrub_region  : boolean;
  sweep_start   : boolean;
  sweep_target  : region_t;
  kept          : 0..PORTS;
  gone_before   : marks_t;
begin
  -- a read in the same cycle as the sweep's write entered before it
  gone_before := gone;

  request[0] := request0;
  request[1] := request1;
  cache_write := false;
  undefine cache_windex;
  undefine cache_wdata;
  region_write := false;
  undefine region_windex;
  undefine region_wdata;
  scrub_cache := false;
  scrub_region := false;
  sweep_start := false;
  undefine sweep_target;
  fill := false;

  -- host command
  if host_go then
    switch host
    case HostRemap:
      -- page-table write, retired in its channel before the invalidate
      pte[0][0] := New;
      host := HostInvalidate;
    case HostInvalidate:
      dead[0][0][Old] := true;
      sweep_start := true;
      sweep_target := 0;
      host := HostRevoke;
    case HostRevoke:
      for pg: page_t do
        for v: ppn_t do
          dead[1][pg][v] := true;
        end;
      end;
      revoked[1] := true;
      region_write := true;
      region_windex := 1;
      region_wdata.valid := false;
      region_wdata.flip := false;
      sweep_start := true;
      sweep_target := 1;
      host := HostDone;
    else
      error "host command after the end of the program";
    endswitch;
  endif;

  -- a sweep voids every request of its region that is already inside:
  -- the walk, the walker's queue and the pipeline words
  if sweep_start then
    if BUG != 2 & walk != WalkIdle
       & port_region(walk_port) = sweep_target then
      cover "walk voided" true;
      walk_void := true;
    endif;
    if BUG != 3 & walk_count > 0 & port_region(walk_queue[0]) = sweep_target then
      cover "queued miss voided" true;
    endif;
    kept := 0;
    for k := 0 to PORTS-1 do
      if k < walk_count then
        if BUG != 3 & port_region(walk_queue[k]) = sweep_target then
          check_region(walk_queue[k], region_write & region_windex = sweep_target);
        else
          walk_queue[kept] := walk_queue[k];
          kept := kept + 1;
        endif;
      endif;
    end;
    for k := 0 to PORTS-1 do
      if k >= kept then
        undefine walk_queue[k];
      endif;
    end;
    walk_count := kept;
    if BUG != 3 & stage1.kind = SlotPort & stage1.region = sweep_target then
      stage1.voided := true;
    endif;
    if BUG != 3 & stage2.kind = SlotPort & stage2.region = sweep_target then
      stage2.voided := true;
    endif;
  endif;

  -- tag compare on the ECC output register
  if stage2.kind != SlotNone then
    r := stage2.region;
    p := stage2.page;

    if stage2.entry.flip then
      scrub_cache := true;
    endif;
    if stage2.descriptor.flip then
      scrub_region := true;
    endif;

    if stage2.kind = SlotSweep then
      if stage2.entry.valid & stage2.entry.region = sweep_region then
        cache_write := true;
        cache_windex := stage2.index;
        clear_entry(cache_wdata);
      endif;
      for v: ppn_t do
        if dead[sweep_region][page_at(sweep_region, stage2.index)][v] then
          gone[sweep_region][page_at(sweep_region, stage2.index)][v] := true;
        endif;
      end;
      sweep_done := sweep_done + 1;
    else
      hit := stage2.entry.valid & stage2.entry.region = r & stage2.entry.page = p;
      if !stage2.passes then
        ports[stage2.port].remaining := ports[stage2.port].remaining - 1;
        ports[stage2.port].state := PortIdle;
        undefine ports[stage2.port].page;
        forget_check(stage2.port);
        cover "bad key after revoke" true;
      else
        if stage2.revoked then
          error "lookup passes the region check of a region revoked before the check";
        endif;
        if hit then
          if stage2.stale[stage2.entry.ppn] then
            error "lookup returns a translation invalidated before it entered";
          endif;
          cover "hit returns the new PPN" stage2.entry.ppn = New;
          cover "hit on a corrected word" stage2.entry.flip;
          ports[stage2.port].remaining := ports[stage2.port].remaining - 1;
          ports[stage2.port].state := PortIdle;
          undefine ports[stage2.port].page;
          forget_check(stage2.port);
        elsif stage2.voided then
          cover "miss in flight voided" true;
          check_region(stage2.port, region_write & region_windex = r);
        else
          -- miss joins the walker's queue
          walk_queue[walk_count] := stage2.port;
          walk_count := walk_count + 1;
          ports[stage2.port].state := PortWalk;
        endif;
      endif;
    endif;
  endif;

  -- walker fill, when the write port is free
  if walk = WalkFill & !cache_write then
    r := port_region(walk_port);
    p := ports[walk_port].page;
    if walk_void then
      -- the port repeats its region check and lookup
      check_region(walk_port, region_write & region_windex = r);
    else
      if dead[r][p][walk_ppn] then
        error "walker fills a translation invalidated during the walk";
      endif;
      cache_write := true;
      cache_windex := index_of(r, p);
      cache_wdata.valid := true;
      cache_wdata.region := r;
      cache_wdata.page := p;
      cache_wdata.ppn := walk_ppn;
      cache_wdata.flip := false;
      fill := true;
      ports[walk_port].remaining := ports[walk_port].remaining - 1;
      ports[walk_port].state := PortIdle;
      undefine ports[walk_port].page;
      forget_check(walk_port);
    endif;
    walk := WalkIdle;
    undefine walk_port;
    walk_void := false;
    undefine walk_ppn;
  endif;

  -- scrub write-back, lowest priority and cancelled by any other write
  -- to the same index since its read
  if scrub_cache & !cache_write then
    if BUG = 1 | !stage2.cache_written then
      cache_write := true;
      cache_windex := stage2.index;
      cache_wdata := stage2.entry;
      cache_wdata.flip := false;
      cover "cache scrub written" true;
    else
      cover "cache scrub cancelled" true;
    endif;
  endif;
  if scrub_region & !region_write then
    if BUG = 1 | !stage2.region_written then
      region_write := true;
      region_windex := stage2.region;
      region_wdata := stage2.descriptor;
      region_wdata.flip := false;
      cover "region scrub written" true;
    else
      cover "region scrub cancelled" true;
    endif;
  endif;

  -- walker read of the page table
  if read_done then
    walk_ppn := pte[port_region(walk_port)][ports[walk_port].page];
    walk := WalkFill;
  endif;

  -- walker start
  if walk = WalkIdle & walk_count > 0 & !fill then
    walk := WalkRead;
    walk_port := walk_queue[0];
    walk_void := false;
    if walk_count > 1 then
      walk_queue[0] := walk_queue[1];
    endif;
    undefine walk_queue[walk_count - 1];
    walk_count := walk_count - 1;
  endif;

  -- round-robin grant among the ports and the sweep
  granted := false;
  undefine grant;
  for k := 0 to PORTS do
    if !granted then
      grant := (rr_next + k) % (PORTS + 1);
      if grant < PORTS then
        granted := ports[grant].state = PortRequest;
      else
        granted := sweep_active & sweep_issued < INDEXES;
      endif;
    endif;
  end;

  clear_slot(next1);
  if granted then
    if grant < PORTS then
      next1.kind := SlotPort;
      next1.port := grant;
      next1.region := port_region(grant);
      next1.page := ports[grant].page;
      ports[grant].state := PortPipe;
    else
      next1.kind := SlotSweep;
      next1.region := sweep_region;
      next1.page := page_at(sweep_region, sweep_issued);
      sweep_issued := sweep_issued + 1;
    endif;
    next1.index := index_of(next1.region, next1.page);
    next1.entry := cache[next1.index];
    next1.descriptor := descriptors[next1.region];
    next1.cache_written := false;
    next1.region_written := false;
    for v: ppn_t do
      next1.stale[v] := gone_before[next1.region][next1.page][v];
    end;
    next1.voided := BUG != 3 & sweep_start & next1.kind = SlotPort & next1.region = sweep_target;
    if next1.kind = SlotPort then
      next1.passes := ports[grant].checked_valid;
      next1.revoked := ports[grant].checked_revoked;
      -- a check older than the last sweep of its region is void
      if BUG != 4 & ports[grant].checked_epoch != epoch & last_region = next1.region then
        cover "lookup checked before the sweep voided at its grant" true;
        next1.voided := true;
      endif;
    else
      next1.revoked := false;
    endif;
    if cache_write & cache_windex = next1.index then
      next1.cache_written := true;
      if collide then
        next1.entry := cache_wdata;
      endif;
    endif;
    if region_write & region_windex = next1.region then
      next1.region_written := true;
      if collide then
        next1.descriptor := region_wdata;
      endif;
    endif;
    rr_next := (grant + 1) % (PORTS + 1);
  endif;

  -- writes seen by the words in flight
  if cache_write & stage1.kind != SlotNone & stage1.index = cache_windex then
    stage1.cache_written := true;
  endif;
  if region_write & stage1.kind != SlotNone & stage1.region = region_windex then
    stage1.region_written := true;
  endif;

  -- pipeline advance
  stage2 := stage1;
  stage1 := next1;

  -- RAM writes
  if cache_write then
    cache[cache_windex] := cache_wdata;
  endif;
  if region_write then
    descriptors[region_windex] := region_wdata;
  endif;

  -- sweep bookkeeping
  if sweep_active & sweep_done = INDEXES then
    sweep_active := false;
    undefine sweep_region;
    sweep_issued := 0;
    sweep_done := 0;
  endif;
  if sweep_start then
    sweep_active := true;
    sweep_region := sweep_target;
    last_region := sweep_target;
    epoch := !epoch;
    sweep_issued := 0;
    sweep_done := 0;
  endif;

  -- correctable error placed in a stored word
  if inject >= 1 & inject <= 2 then
    cache[inject - 1].flip := true;
    injected := injected + 1;
  elsif inject >= 3 then
    descriptors[inject - 3].flip := true;
    injected := injected + 1;
  endif;

  -- new requests
  for pt: port_t do
    if request[pt] != 0 then
      check_region(pt, false);
      ports[pt].page := request[pt] - 1;
    endif;
  end;

  for pt: port_t do
    if ports[pt].state = PortIdle & ports[pt].remaining = 0 then
      ports[pt].state := PortDone;
    endif;
  end;
end;
end;

rule "restart"
  finished()
==>
begin
  reset_all();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no invalidated translation stays in a swept index"
  forall i: index_t do
    cache[i].valid -> !gone[cache[i].region][cache[i].page][cache[i].ppn]
  end;

invariant "a revoked descriptor stays revoked"
  forall r: region_t do
    revoked[r] -> !descriptors[r].valid
  end;

liveness "every port finishes its lookups"
  finished();
