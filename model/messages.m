-- Messages between the cores, the cache units, the L2 and the register port

const
  CORE_COUNT: 2;
  QUEUE_DEPTH: 1;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  RETURN_CREDITS: 2;
  FILL_CREDITS: 2;
  LAST_VERSION: 1;
  LOADS_PER_CORE: 2;
  COMMANDS: 1;

type
  Core: scalarset(CORE_COUNT);
  Slot: scalarset(QUEUE_DEPTH);
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Half: 0..1;
  Version: 0..LAST_VERSION;
  Beats: 0..2;
  ReturnCount: 0..RETURN_CREDITS;
  FillCount: 0..FILL_CREDITS;
  LoadCount: 0..LOADS_PER_CORE;
  CommandCount: 0..COMMANDS;
  BufferCount: 0..8;
  Age: 0..QUEUE_DEPTH - 1;

  SlotState: enum { Free, Ready, Granted, Waiting, Returning };
  Outcome: enum { Join, Replay, Park };
  EntryState: enum { Idle, Requesting, Outstanding, Filled };
  HostState: enum { HostIdle, HostRequest, HostReset };
  CommandState: enum { CommandIdle, CommandBusy, CommandAcked };

  -- one queue entry of a core
  QueueSlot: record
    state: SlotState;
    line: Line;
    full: boolean;
    floor: Version;
    primary_core: Core;
    primary_slot: Slot;
    age: Age;
    parked: boolean;
    entry: Entry;
    sent: array [Half] of boolean;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    data_line: array [Half] of Line;
    data_version: array [Half] of Version;
  end;

  MissEntry: record
    state: EntryState;
    line: Line;
    way: Way;
    marked: boolean;
    waiter: array [Core] of array [Slot] of boolean;
    written: array [Half] of boolean;
  end;

  -- L2 side of one miss-table id
  L2Request: record
    active: boolean;
    sent: array [Half] of boolean;
  end;

var
  loads_left: array [Core] of LoadCount;
  commands_left: CommandCount;
  memory: array [Line] of Version;
  queue: array [Core] of array [Slot] of QueueSlot;
  ways: array [Way] of CacheWay;
  entries: array [Entry] of MissEntry;
  l2: array [Entry] of L2Request;
  token: Core;
  token_served: boolean;

  -- credits
  return_credits: array [Core] of ReturnCount;
  returning_credits: array [Core] of ReturnCount;
  l2_credits: FillCount;
  fill_credit_pulses: FillCount;

  -- register port
  host: HostState;
  command: CommandState;
  reg_req: boolean;
  reg_ack: boolean;
  req_seen: boolean;
  ack_seen: boolean;
  command_all: boolean;
  command_line: Line;
  snapshot: array [Line] of Version;
  running_all: boolean;
  running_line: Line;
  guaranteed: array [Line] of Version;

-- functions

function beat_count(full: boolean): Beats;
begin
  if full then return 2; else return 1; endif;
end;

function is_member(c: Core; s: Slot; lc: Core; ls: Slot): boolean;
begin
  return queue[c][s].state = Granted
       & queue[c][s].primary_core = lc
       & queue[c][s].primary_slot = ls;
end;

function entry_of_line(l: Line; e: Entry): boolean;
begin
  return entries[e].state != Idle & entries[e].line = l;
end;

function way_owned(w: Way): boolean;
begin
  return exists e: Entry do entries[e].state != Idle & entries[e].way = w endexists;
end;

function waiters_left(e: Entry): boolean;
begin
  return exists c: Core do exists s: Slot do entries[e].waiter[c][s] endexists endexists;
end;

function any_marked(): boolean;
begin
  return exists e: Entry do entries[e].state != Idle & entries[e].marked endexists;
end;

procedure clear_slot(c: Core; s: Slot);
begin
  queue[c][s].state := Free;
  undefine queue[c][s].line;
  undefine queue[c][s].full;
  undefine queue[c][s].floor;
  undefine queue[c][s].primary_core;
  undefine queue[c][s].primary_slot;
  undefine queue[c][s].age;
  undefine queue[c][s].parked;
  undefine queue[c][s].entry;
  undefine queue[c][s].sent;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].state := Idle;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].marked;
  undefine entries[e].written;
  for c: Core do for s: Slot do entries[e].waiter[c][s] := false; end; end;
end;

-- an invalid way's tag and data are never read again before a fill rewrites them
procedure drop_way(w: Way);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].data_line;
  undefine ways[w].data_version;
end;

procedure make_ready(c: Core; s: Slot);
begin
  queue[c][s].state := Ready;
  queue[c][s].parked := false;
  undefine queue[c][s].primary_core;
  undefine queue[c][s].primary_slot;
  undefine queue[c][s].entry;
end;

procedure wait_on(c: Core; s: Slot; e: Entry);
begin
  queue[c][s].state := Waiting;
  queue[c][s].parked := false;
  undefine queue[c][s].primary_core;
  undefine queue[c][s].primary_slot;
  queue[c][s].entry := e;
  entries[e].waiter[c][s] := true;
end;

procedure park(c: Core; s: Slot);
begin
  queue[c][s].state := Waiting;
  queue[c][s].parked := true;
  undefine queue[c][s].primary_core;
  undefine queue[c][s].primary_slot;
  undefine queue[c][s].entry;
end;

function has_parked(c: Core): boolean;
begin
  return exists s: Slot do queue[c][s].state != Free & queue[c][s].parked endexists;
end;

function any_parked(): boolean;
begin
  return exists c: Core do has_parked(c) endexists;
end;

-- the oldest parked load of the token's core
function is_owner(c: Core; s: Slot): boolean;
begin
  return !isundefined(token) & c = token & !token_served
       & queue[c][s].state != Free & queue[c][s].parked
       & !(exists t: Slot do
             queue[c][t].state != Free & queue[c][t].parked & queue[c][t].age < queue[c][s].age
           endexists);
end;

-- The queue offers its oldest ready load. Woken loads go first in the RTL,
-- which matters only for the order of lookups that the pipeline model follows.
function is_pick(c: Core; s: Slot): boolean;
begin
  return queue[c][s].state = Ready
       & !(exists t: Slot do queue[c][t].state = Ready & queue[c][t].age < queue[c][s].age endexists);
end;

function owner_lookup(lc: Core; ls: Slot): boolean;
begin
  return exists c: Core do exists s: Slot do
           is_member(c, s, lc, ls) & is_owner(c, s)
         endexists endexists;
end;

-- The token moves on once its owner is served, to another core with a parked
-- load. Round robin over two cores is the other core. While no load is parked
-- the token is left undefined, and the first core to park may take it, which
-- covers every core it could have stayed with.
procedure serve_owner(lc: Core; ls: Slot);
begin
  if owner_lookup(lc, ls)
     & exists c: Core do c != token & has_parked(c) endexists then
    token_served := true;
  endif;
end;

procedure settle_token();
begin
  if !any_parked() then
    undefine token;
    token_served := false;
  endif;
end;

-- An entry frees once every waiter of its line has passed the compare. A marked
-- entry takes its line out of the cache at that point.
procedure retire_entry(e: Entry);
begin
  if entries[e].marked then
    drop_way(entries[e].way);
  endif;
  for c: Core do
    for s: Slot do
      if queue[c][s].state = Waiting & !queue[c][s].parked & queue[c][s].entry = e then
        error "line waiter left on a retired entry";
      endif;
    end;
  end;
  clear_entry(e);
end;

procedure passed_compare(c: Core; s: Slot);
begin
  for e: Entry do
    if entries[e].state != Idle & entries[e].waiter[c][s] then
      if entries[e].state != Filled then
        error "waiter compared before its fill";
      endif;
      entries[e].waiter[c][s] := false;
      if !waiters_left(e) then
        retire_entry(e);
      endif;
    endif;
  end;
end;

startstate "reset"
begin
  for l: Line do
    memory[l] := 0;
    guaranteed[l] := 0;
  end;
  for c: Core do
    for s: Slot do clear_slot(c, s); end;
    return_credits[c] := RETURN_CREDITS;
    returning_credits[c] := 0;
    loads_left[c] := LOADS_PER_CORE;
  end;
  commands_left := COMMANDS;
  undefine token;
  token_served := false;
  for w: Way do
    drop_way(w);
  end;
  for e: Entry do
    clear_entry(e);
    l2[e].active := false;
    undefine l2[e].sent;
  end;
  l2_credits := FILL_CREDITS;
  fill_credit_pulses := 0;
  host := HostIdle;
  command := CommandIdle;
  reg_req := false;
  reg_ack := false;
  req_seen := false;
  ack_seen := false;
  undefine command_all;
  undefine command_line;
  undefine snapshot;
  undefine running_all;
  undefine running_line;
end;

-- core request, accepted into a free queue entry

ruleset c: Core; s: Slot; l: Line; full: boolean do
  rule "core request"
    queue[c][s].state = Free & loads_left[c] > 0
  ==>
  var
    occupied: 0..QUEUE_DEPTH;
  begin
    occupied := 0;
    for t: Slot do
      if queue[c][t].state != Free then occupied := occupied + 1; endif;
    end;
    loads_left[c] := loads_left[c] - 1;
    queue[c][s].state := Ready;
    queue[c][s].age := occupied;
    queue[c][s].parked := false;
    queue[c][s].line := l;
    queue[c][s].full := full;
    queue[c][s].floor := guaranteed[l];
  endrule;
endruleset;

-- grant, alone or with one other core's pick merged

procedure grant(c: Core; s: Slot; lc: Core; ls: Slot);
begin
  return_credits[c] := return_credits[c] - beat_count(queue[c][s].full);
  queue[c][s].state := Granted;
  queue[c][s].primary_core := lc;
  queue[c][s].primary_slot := ls;
end;

ruleset c: Core; s: Slot do
  rule "grant"
    is_pick(c, s)
    & return_credits[c] >= beat_count(queue[c][s].full)
  ==>
  begin
    grant(c, s, c, s);
  endrule;
endruleset;

ruleset c: Core; s: Slot; m: Core; ms: Slot do
  rule "grant with merge"
    m != c
    & is_pick(c, s)
    & is_pick(m, ms)
    & queue[m][ms].line = queue[c][s].line
    & (queue[c][s].full | !queue[m][ms].full)
    & return_credits[c] >= beat_count(queue[c][s].full)
    & return_credits[m] >= beat_count(queue[m][ms].full)
  ==>
  begin
    grant(c, s, c, s);
    grant(m, ms, c, s);
  endrule;
endruleset;

-- compare
-- The tag read, the compare and the miss-table match sit on adjacent edges, so
-- they are one step here. The pipeline model covers the cycles between them.

function hit_way(l: Line; w: Way): boolean;
begin
  return ways[w].valid & ways[w].line = l;
end;

function can_compare(lc: Core; ls: Slot): boolean;
begin
  return queue[lc][ls].state = Granted
       & queue[lc][ls].primary_core = lc
       & queue[lc][ls].primary_slot = ls;
end;

ruleset lc: Core; ls: Slot; w: Way do
  rule "compare hit"
    can_compare(lc, ls) & hit_way(queue[lc][ls].line, w)
  ==>
  var
    member: array [Core] of array [Slot] of boolean;
  begin
    serve_owner(lc, ls);
    for e: Entry do
      if entries[e].state != Idle & entries[e].state != Filled & entries[e].line = queue[lc][ls].line then
        error "line valid while its miss is outstanding";
      endif;
    end;
    for v: Way do
      if v != w & hit_way(queue[lc][ls].line, v) then
        error "line in two ways";
      endif;
    end;

    -- every member reads the banks before any of them retires an entry
    for c: Core do
      for s: Slot do
        member[c][s] := is_member(c, s, lc, ls);
        if member[c][s] then
          for h: Half do
            if h = 0 | queue[c][s].full then
              if ways[w].data_line[h] != queue[c][s].line then
                error "hit on a way holding another line's data";
              endif;
              if ways[w].data_version[h] < queue[c][s].floor then
                error "load accepted after an invalidate hit data from before it";
              endif;
              queue[c][s].sent[h] := true;
            else
              queue[c][s].sent[h] := false;
            endif;
          end;
          queue[c][s].state := Returning;
          queue[c][s].parked := false;
          undefine queue[c][s].primary_core;
          undefine queue[c][s].primary_slot;
        endif;
      end;
    end;

    for c: Core do
      for s: Slot do
        if member[c][s] then
          passed_compare(c, s);
        endif;
      end;
    end;
    settle_token();
  endrule;
endruleset;

-- outcome of a miss for every member of the grant
procedure miss_members(lc: Core; ls: Slot; outcome: Outcome; e: Entry);
var
  member: array [Core] of array [Slot] of boolean;
begin
  if outcome != Park then
    serve_owner(lc, ls);
  endif;
  for c: Core do
    for s: Slot do
      member[c][s] := is_member(c, s, lc, ls);
    end;
  end;
  for c: Core do
    for s: Slot do
      if member[c][s] then
        return_credits[c] := return_credits[c] + beat_count(queue[c][s].full);
        passed_compare(c, s);
        switch outcome
        case Replay: make_ready(c, s);
        case Join: wait_on(c, s, e);
        case Park: park(c, s);
        endswitch;
      endif;
    end;
  end;
  settle_token();
end;

-- Only the owner may allocate while any load is parked.
function may_allocate(lc: Core; ls: Slot): boolean;
begin
  return !any_parked() | owner_lookup(lc, ls);
end;

function lookup_misses(lc: Core; ls: Slot): boolean;
begin
  return can_compare(lc, ls)
       & !(exists w: Way do hit_way(queue[lc][ls].line, w) endexists);
end;

ruleset lc: Core; ls: Slot; e: Entry do
  rule "compare miss, merge into entry"
    lookup_misses(lc, ls)
    & entry_of_line(queue[lc][ls].line, e)
  ==>
  begin
    if entries[e].state = Filled then
      miss_members(lc, ls, Replay, e);
    else
      miss_members(lc, ls, Join, e);
    endif;
  endrule;
endruleset;

ruleset lc: Core; ls: Slot; e: Entry; w: Way do
  rule "compare miss, allocate entry"
    lookup_misses(lc, ls)
    & !(exists f: Entry do entry_of_line(queue[lc][ls].line, f) endexists)
    & entries[e].state = Idle
    & !way_owned(w)
    & may_allocate(lc, ls)
  ==>
  begin
    entries[e].state := Requesting;
    entries[e].line := queue[lc][ls].line;
    entries[e].way := w;
    entries[e].marked := false;
    for h: Half do
      entries[e].written[h] := false;
    end;
    if ways[w].valid then
      drop_way(w);
    endif;
    miss_members(lc, ls, Join, e);
  endrule;
endruleset;

ruleset lc: Core; ls: Slot do
  rule "compare miss, park"
    lookup_misses(lc, ls)
    & !(exists f: Entry do entry_of_line(queue[lc][ls].line, f) endexists)
    & ((forall f: Entry do entries[f].state != Idle endforall)
       | (forall w: Way do way_owned(w) endforall)
       | !may_allocate(lc, ls))
  ==>
  var
    e: Entry;
  begin
    undefine e;
    miss_members(lc, ls, Park, e);
  endrule;
endruleset;

-- allocation token

ruleset c: Core; s: Slot do
  rule "owner looks up again"
    queue[c][s].state = Waiting & is_owner(c, s)
  ==>
  begin
    queue[c][s].state := Ready;
  endrule;
endruleset;

ruleset c: Core do
  rule "token moves"
    has_parked(c)
    & (isundefined(token) | (c != token & (token_served | !has_parked(token))))
  ==>
  begin
    token := c;
    token_served := false;
  endrule;
endruleset;

-- return beats and core credits

ruleset c: Core; s: Slot; h: Half do
  rule "return beat arrives"
    queue[c][s].state = Returning & queue[c][s].sent[h]
  ==>
  begin
    queue[c][s].sent[h] := false;
    if returning_credits[c] = RETURN_CREDITS then
      error "more credits in flight than the core holds";
    endif;
    returning_credits[c] := returning_credits[c] + 1;
    if !queue[c][s].sent[0] & !queue[c][s].sent[1] then
      for t: Slot do
        if queue[c][t].state != Free & queue[c][t].age > queue[c][s].age then
          queue[c][t].age := queue[c][t].age - 1;
        endif;
      end;
      clear_slot(c, s);
    endif;
  endrule;
endruleset;

ruleset c: Core do
  rule "core credit arrives"
    returning_credits[c] > 0
  ==>
  begin
    returning_credits[c] := returning_credits[c] - 1;
    if return_credits[c] = RETURN_CREDITS then
      error "core credit with the counter full";
    endif;
    return_credits[c] := return_credits[c] + 1;
  endrule;
endruleset;

-- L2 request and fill

ruleset e: Entry do
  rule "L2 takes request"
    entries[e].state = Requesting
  ==>
  begin
    if l2[e].active then
      error "L2 request for an id already outstanding";
    endif;
    entries[e].state := Outstanding;
    l2[e].active := true;
    l2[e].sent[0] := false;
    l2[e].sent[1] := false;
  endrule;
endruleset;

-- A beat goes to its bank in the step that delivers it. The fill link and the
-- buffer only delay the credit, which the pulses in flight stand for.
ruleset e: Entry; h: Half do
  rule "fill beat"
    l2[e].active & !l2[e].sent[h] & l2_credits > 0
  ==>
  begin
    l2_credits := l2_credits - 1;
    l2[e].sent[h] := true;
    if entries[e].state != Outstanding | entries[e].written[h] then
      error "fill beat for an id or half that is not expected";
    endif;
    if ways[entries[e].way].valid then
      error "fill into a valid way";
    endif;
    ways[entries[e].way].data_line[h] := entries[e].line;
    ways[entries[e].way].data_version[h] := memory[entries[e].line];
    entries[e].written[h] := true;
    fill_credit_pulses := fill_credit_pulses + 1;
    if l2[e].sent[0] & l2[e].sent[1] then
      l2[e].active := false;
      undefine l2[e].sent;
    endif;
  endrule;
endruleset;

rule "fill credit arrives"
  fill_credit_pulses > 0
==>
begin
  fill_credit_pulses := fill_credit_pulses - 1;
  if l2_credits = FILL_CREDITS then
    error "fill credit with the L2 counter full";
  endif;
  l2_credits := l2_credits + 1;
endrule;

ruleset e: Entry do
  rule "fill tag write"
    entries[e].state = Outstanding & entries[e].written[0] & entries[e].written[1]
  ==>
  begin
    ways[entries[e].way].valid := true;
    ways[entries[e].way].line := entries[e].line;
    entries[e].state := Filled;
      undefine entries[e].written;
    for c: Core do
      for s: Slot do
        if entries[e].waiter[c][s] then
          if queue[c][s].state != Waiting | queue[c][s].parked | queue[c][s].entry != e then
            error "waiter bit without a waiting queue entry";
          endif;
          make_ready(c, s);
        endif;
      end;
    end;
  endrule;
endruleset;

-- register port, host side

-- The memory may change just before the host invalidates. A change with no
-- invalidate after it leaves every load free to return either version, so it
-- is not modelled on its own.
ruleset l: Line; all: boolean; change: boolean do
  rule "host starts invalidate"
    host = HostIdle & !ack_seen & commands_left > 0
    & (!change | memory[l] < LAST_VERSION)
  ==>
  begin
    if change then
      memory[l] := memory[l] + 1;
    endif;
    host := HostRequest;
    reg_req := true;
    command_all := all;
    if all then
      undefine command_line;
      for k: Line do snapshot[k] := memory[k]; end;
    else
      command_line := l;
      undefine snapshot;
      snapshot[l] := memory[l];
    endif;
  endrule;
endruleset;

-- The release half of the handshake has no effect on the cache, so it is one
-- step here.
rule "host sees acknowledge"
  host = HostRequest & ack_seen
==>
begin
  for l: Line do
    if (command_all | l = command_line) & guaranteed[l] < snapshot[l] then
      guaranteed[l] := snapshot[l];
    endif;
  end;
  if command != CommandAcked | !req_seen then
    error "acknowledge without a running command";
  endif;
  commands_left := commands_left - 1;
  host := HostIdle;
  reg_req := false;
  req_seen := false;
  command := CommandIdle;
  reg_ack := false;
  ack_seen := false;
  undefine snapshot;
  undefine command_all;
  undefine command_line;
  undefine running_all;
  undefine running_line;
endrule;

-- A register reset drops the request at any time. The command hold register is
-- not reset, because the core side may still see the request high and read it.
rule "register reset"
  host = HostRequest
==>
begin
  host := HostReset;
  reg_req := false;
  undefine snapshot;
endrule;

-- The minimum reset length covers the core side seeing the request fall and
-- dropping any acknowledge it raised, so the next access starts from a quiet port.
rule "register reset ends"
  host = HostReset & !req_seen & command = CommandIdle & !reg_ack & !ack_seen
==>
begin
  host := HostIdle;
  undefine command_all;
  undefine command_line;
endrule;

rule "request synchronizer"
  req_seen != reg_req
==>
begin
  req_seen := reg_req;
endrule;

rule "acknowledge synchronizer"
  ack_seen != reg_ack
==>
begin
  ack_seen := reg_ack;
endrule;

-- register port, core side

rule "invalidate runs"
  command = CommandIdle & req_seen
==>
begin
  running_all := command_all;
  if command_all then
    undefine running_line;
  else
    running_line := command_line;
  endif;
  for w: Way do
    if ways[w].valid & (running_all | ways[w].line = running_line) then
      drop_way(w);
    endif;
  end;
  for e: Entry do
    if (entries[e].state = Requesting | entries[e].state = Outstanding)
       & (running_all | entries[e].line = running_line) then
      entries[e].marked := true;
    endif;
  end;
  command := CommandBusy;
endrule;

rule "invalidate acknowledged"
  command = CommandBusy & req_seen & !any_marked()
==>
begin
  reg_ack := true;
  command := CommandAcked;
endrule;

rule "invalidate abandoned"
  command = CommandBusy & !req_seen
==>
begin
  command := CommandIdle;
  undefine running_all;
  undefine running_line;
endrule;

rule "acknowledge released"
  command = CommandAcked & !req_seen
==>
begin
  reg_ack := false;
  command := CommandIdle;
  undefine running_all;
  undefine running_line;
endrule;

-- credit counts

function credits_held(c: Core): BufferCount;
var
  count: BufferCount;
begin
  count := 0;
  for s: Slot do
    if queue[c][s].state = Granted then
      count := count + beat_count(queue[c][s].full);
    elsif queue[c][s].state = Returning then
      for h: Half do
        if queue[c][s].sent[h] then count := count + 1; endif;
      end;
    endif;
  end;
  return count;
end;

-- properties

invariant "return credits conserved"
  forall c: Core do
    return_credits[c] + returning_credits[c] + credits_held(c) = RETURN_CREDITS
  endforall;

invariant "fill credits conserved"
  l2_credits + fill_credit_pulses = FILL_CREDITS;

invariant "one entry per line"
  forall e: Entry do forall f: Entry do
    e = f | entries[e].state = Idle | entries[f].state = Idle | entries[e].line != entries[f].line
  endforall endforall;

invariant "one entry per way"
  forall e: Entry do forall f: Entry do
    e = f | entries[e].state = Idle | entries[f].state = Idle | entries[e].way != entries[f].way
  endforall endforall;

invariant "reserved way stays invalid until its tag write"
  forall e: Entry do
    (entries[e].state = Requesting | entries[e].state = Outstanding) -> !ways[entries[e].way].valid
  endforall;

invariant "queue ages distinct"
  forall c: Core do forall s: Slot do forall t: Slot do
    s = t | queue[c][s].state = Free | queue[c][t].state = Free | queue[c][s].age != queue[c][t].age
  endforall endforall endforall;

invariant "a parked load is no entry's waiter"
  forall c: Core do forall s: Slot do forall e: Entry do
    !(queue[c][s].state != Free & queue[c][s].parked & entries[e].waiter[c][s])
  endforall endforall endforall;

invariant "a parked load looks up only as the owner"
  forall c: Core do forall s: Slot do
    (queue[c][s].state != Free & queue[c][s].state != Waiting & queue[c][s].parked) -> is_owner(c, s)
  endforall endforall;

invariant "a line waiter waits on its own unfilled entry"
  forall c: Core do forall s: Slot do
    (queue[c][s].state = Waiting & !queue[c][s].parked)
    -> (entries[queue[c][s].entry].state != Idle
        & entries[queue[c][s].entry].state != Filled
        & entries[queue[c][s].entry].line = queue[c][s].line
        & entries[queue[c][s].entry].waiter[c][s])
  endforall endforall;

-- Every core and the host have a budget of work. Rumur flags a state in which
-- no rule can fire, so the only rule left at the end is this one, and it needs
-- every unit to be idle.
rule "all work done"
  (forall c: Core do loads_left[c] = 0 & forall s: Slot do queue[c][s].state = Free endforall endforall)
  & (forall e: Entry do entries[e].state = Idle endforall)
  & commands_left = 0 & host = HostIdle & command = CommandIdle & !reg_ack & !ack_seen
==>
begin
endrule;

