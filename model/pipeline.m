-- Lookup pipeline of one tag half, one clock edge per step

const
  CORE_COUNT: 2;
  QUEUE_DEPTH: 1;
  LAST_QUEUE_DEPTH: 1;
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  RETURN_CREDITS: 2;
  FILL_CREDITS: 2;
  LAST_VERSION: 1;
  WINDOW: 2;
  FAIRNESS: 4;
  FILL_WAIT: 2;
  LOST_LIMIT: 8;
  PICK_LIMIT: 12;
  COMMANDS: 1;
  COMMAND_KINDS: 1;

type
  Core: 0..CORE_COUNT - 1;
  Slot: 0..QUEUE_DEPTH - 1;
  Way: 0..WAY_COUNT - 1;
  Line: 0..LINE_COUNT - 1;
  Entry: 0..ENTRY_COUNT - 1;
  Half: 0..1;
  Version: 0..LAST_VERSION;
  Credit: 0..RETURN_CREDITS;
  FillCredit: 0..FILL_CREDITS;
  Lost: 0..LOST_LIMIT;
  Passed: 0..PICK_LIMIT;
  Wait: 0..FILL_WAIT + 4;
  Window: 0..WINDOW;

  Size: enum { Small, Full };
  SlotState: enum { Free, Ready, Waiting, Busy };
  EntryState: enum { Idle, Requesting, Outstanding, Written, Filled };
  TagSlot: enum { TagIdle, TagRead, TagWrite };
  Input: 0..LINE_COUNT * 2;
  FillInput: 0..ENTRY_COUNT * 2;
  CommandInput: 0..LINE_COUNT * 2 * COMMAND_KINDS;

  QueueSlot: record
    state: SlotState;
    line: Line;
    size: Size;
    floor: Version;
    age: Slot;
    woken: boolean;
    parked: boolean;
    passed: Passed;
    entry: Entry;
  end;

  Stage: record
    valid: boolean;
    line: Line;
    size: Size;
    member: array [Core] of boolean;
    slot: array [Core] of Slot;
    owner: array [Core] of boolean;
    floor: array [Core] of Version;
    full: array [Core] of boolean;
    tag: array [Way] of Line;
    way: Way;
  end;

  BankRow: record
    line: Line;
    version: Version;
  end;

  MissEntry: record
    state: EntryState;
    line: Line;
    way: Way;
    marked: boolean;
    waiter: array [Core] of array [Slot] of boolean;
    sent: array [Half] of boolean;
    buffered: array [Half] of boolean;
    version: array [Half] of Version;
    written: array [Half] of boolean;
    window: Window;
  end;

var
  -- queues and arbiter
  queue: array [Core] of array [Slot] of QueueSlot;
  pick: array [Core] of boolean;
  pick_slot: array [Core] of Slot;
  pick_owner: array [Core] of boolean;
  granted_last: array [Core] of boolean;
  granted_slot: array [Core] of Slot;
  token: Core;
  starved: array [Core] of boolean;
  token_late: boolean;
  round_robin: Core;
  lost: array [Core] of Lost;
  credits: array [Core] of Credit;
  credit_return: array [Core] of Credit;

  -- lookup stages, named by the edge that consumes them
  tag_read: Stage;
  compare: Stage;
  first_read: Stage;
  second_read: Stage;

  -- tags, valid bits and banks
  tags: array [Way] of Line;
  valid: array [Way] of boolean;
  banks: array [Half] of array [Way] of BankRow;

  -- miss table and fill path
  entries: array [Entry] of MissEntry;
  l2_credits: FillCredit;
  fill_credit_pulses: FillCredit;
  bank_write: boolean;
  bank_write_entry: Entry;
  bank_write_half: Half;
  fill_wait: Wait;
  tag_slot: TagSlot;
  tag_entry: Entry;
  tag_row: array [Way] of Line;
  tag_wait: Wait;

  -- memory and invalidate
  memory: array [Line] of Version;
  guaranteed: array [Line] of Version;
  commands_left: 0..COMMANDS;
  command: boolean;
  command_all: boolean;
  command_line: Line;
  snapshot: array [Line] of Version;

-- functions

function beats(size: Size): Credit;
begin
  if size = Full then return 2; else return 1; endif;
end;

-- Small stands for a load of 8 dwords or fewer in the second half of its line,
-- the one that collides with a 16-dword load's second bank read.
function first_bank(size: Size): Half;
begin
  if size = Small then return 1; else return 0; endif;
end;

function beats_of(stage: Stage; c: Core): Credit;
begin
  if stage.full[c] then return 2; else return 1; endif;
end;

-- a merged pick must read only banks that the grant reads
function merges_into(primary: Size; other: Size): boolean;
begin
  return primary = Full | primary = other;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.line;
  undefine stage.size;
  for c: Core do stage.member[c] := false; end;
  undefine stage.slot;
  undefine stage.owner;
  undefine stage.floor;
  undefine stage.full;
  undefine stage.tag;
  undefine stage.way;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].state := Idle;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].marked;
  for c: Core do for s: Slot do entries[e].waiter[c][s] := false; end; end;
  undefine entries[e].sent;
  undefine entries[e].buffered;
  undefine entries[e].version;
  undefine entries[e].written;
  undefine entries[e].window;
end;

procedure clear_slot(c: Core; s: Slot);
begin
  queue[c][s].state := Free;
  undefine queue[c][s].line;
  undefine queue[c][s].size;
  undefine queue[c][s].floor;
  undefine queue[c][s].age;
  undefine queue[c][s].woken;
  undefine queue[c][s].parked;
  undefine queue[c][s].passed;
  undefine queue[c][s].entry;
end;

-- a hit frees its queue entry, and the younger entries move up in age
procedure free_slot(c: Core; s: Slot);
begin
  for t: Slot do
    if queue[c][t].state != Free & queue[c][t].age > queue[c][s].age then
      queue[c][t].age := queue[c][t].age - 1;
    endif;
  end;
  clear_slot(c, s);
end;

procedure make_ready(c: Core; s: Slot; woken: boolean);
begin
  queue[c][s].state := Ready;
  queue[c][s].woken := woken;
  queue[c][s].parked := false;
  undefine queue[c][s].entry;
end;

procedure wait_on(c: Core; s: Slot; e: Entry);
begin
  queue[c][s].state := Waiting;
  queue[c][s].woken := false;
  queue[c][s].parked := false;
  queue[c][s].entry := e;
  entries[e].waiter[c][s] := true;
end;

procedure park(c: Core; s: Slot);
begin
  queue[c][s].state := Waiting;
  queue[c][s].woken := false;
  queue[c][s].parked := true;
  undefine queue[c][s].entry;
end;

function has_parked(c: Core): boolean;
begin
  return exists s: Slot do queue[c][s].state != Free & queue[c][s].parked endexists;
end;

-- the oldest parked entry of the token's core
function is_owner(c: Core; s: Slot): boolean;
begin
  return c = token & queue[c][s].state != Free & queue[c][s].parked
       & !(exists t: Slot do
             queue[c][t].state != Free & queue[c][t].parked & queue[c][t].age < queue[c][s].age
           endexists);
end;

-- the oldest ready entry, woken entries first
function is_pick(c: Core; s: Slot): boolean;
begin
  return queue[c][s].state = Ready
       & !(exists t: Slot do
             queue[c][t].state = Ready
             & ((queue[c][t].woken & !queue[c][s].woken)
                | (queue[c][t].woken = queue[c][s].woken & queue[c][t].age < queue[c][s].age))
           endexists);
end;

function picked_size(c: Core): Size;
begin
  return queue[c][pick_slot[c]].size;
end;

function picked_line(c: Core): Line;
begin
  return queue[c][pick_slot[c]].line;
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

-- The arbiter and the fill path decide after the stages have moved, so these
-- look at the stages as they stand for the next cycle.

-- bank reads at the next edge
function bank_read_next(h: Half): boolean;
begin
  return (first_read.valid & first_bank(first_read.size) = h)
       | (second_read.valid & h = 1);
end;

-- a grant now reads its first bank three edges on, with the last grant's second half
function bank_read_third(h: Half): boolean;
begin
  return compare.valid & compare.size = Full & h = 1;
end;

-- the last grant's second beat holds the core's return port in the first beat's cycle
function port_busy(c: Core): boolean;
begin
  return compare.valid & compare.member[c] & compare.full[c];
end;

-- the arbiter drops a pick that shows the entry it granted in the last cycle
function eligible_pick(c: Core): boolean;
begin
  return pick[c] & !(granted_last[c] & granted_slot[c] = pick_slot[c]);
end;

function can_take(c: Core; primary: Size): boolean;
begin
  return eligible_pick(c)
       & credits[c] >= beats(picked_size(c))
       & !port_busy(c)
       & !bank_read_third(first_bank(primary));
end;

function can_lead(c: Core): boolean;
begin
  return pick[c] & can_take(c, picked_size(c));
end;

-- The request held in a lookup stage is checked against the bank it reads.
procedure read_bank(var stage: Stage; h: Half);
begin
  if bank_write & bank_write_half = h then
    error "bank read and fill write at one edge";
  endif;
  if banks[h][stage.way].line != stage.line then
    error "hit read another line's data";
  endif;
  for c: Core do
    if stage.member[c] & (h = first_bank(stage.size) | stage.full[c]) then
      if banks[h][stage.way].version < stage.floor[c] then
        error "load accepted after an invalidate returned data from before it";
      endif;
      credit_return[c] := credit_return[c] + 1;
    endif;
  end;
end;

startstate "reset"
begin
  for c: Core do
    for s: Slot do clear_slot(c, s); end;
    pick[c] := false;
    undefine pick_slot[c];
    undefine pick_owner[c];
    granted_last[c] := false;
    undefine granted_slot[c];
    starved[c] := false;
    lost[c] := 0;
    credits[c] := RETURN_CREDITS;
    credit_return[c] := 0;
  end;
  round_robin := 0;
  token := 0;
  token_late := false;
  clear_stage(tag_read);
  clear_stage(compare);
  clear_stage(first_read);
  clear_stage(second_read);
  for w: Way do
    undefine tags[w];
    valid[w] := false;
  end;
  undefine banks;
  for e: Entry do clear_entry(e); end;
  l2_credits := FILL_CREDITS;
  fill_credit_pulses := 0;
  bank_write := false;
  undefine bank_write_entry;
  undefine bank_write_half;
  fill_wait := 0;
  tag_slot := TagIdle;
  undefine tag_entry;
  undefine tag_row;
  tag_wait := 0;
  for l: Line do
    memory[l] := 0;
    guaranteed[l] := 0;
  end;
  commands_left := COMMANDS;
  command := false;
  undefine command_all;
  undefine command_line;
  undefine snapshot;
end;

-- one clock edge
-- Every step reads the state from before the edge, so the steps run from the
-- back of the pipeline to the front and keep copies of what they overwrite.

-- Inputs of the cycle. A core input of 0 is no request, and 1 onwards a line
-- and a size. A fill input of 0 is no beat, and 1 onwards an entry and a half.
-- A command input of 0 is none, and 1 onwards the target line, whether the
-- memory changed just before, and whether it invalidates everything. With one
-- command kind only invalidates by line are given, which keeps the run short.
ruleset first: Input; second: Input; fill: FillInput; order: CommandInput; victim: Way do
  rule "clock"
    (first = 0 | exists s: Slot do queue[0][s].state = Free endexists)
    & (second = 0 | exists s: Slot do s < LAST_QUEUE_DEPTH & queue[1][s].state = Free endexists)
    & (fill = 0 | (entries[(fill - 1) / 2].state = Outstanding
                   & !entries[(fill - 1) / 2].sent[(fill - 1) % 2] & l2_credits > 0))
    & (order = 0 | (!command & commands_left > 0))
    & (order = 0 | ((order - 1) / LINE_COUNT) % 2 = 0 | memory[(order - 1) % LINE_COUNT] < LAST_VERSION)
    & (victim = 0 | (compare.valid & !way_owned(victim)))
  ==>
  var
    old_valid: array [Way] of boolean;
    old_tags: array [Way] of Line;
    old_state: array [Entry] of EntryState;
    old_tag_slot: TagSlot;
    next_pick: array [Core] of boolean;
    next_pick_slot: array [Core] of Slot;
    next_pick_owner: array [Core] of boolean;
    old_parked: array [Core] of boolean;
    owner_found: boolean;
    owner_slot: Slot;
    token_move: boolean;
    owner_lookup: boolean;
    parked_outcome: boolean;
    slot: Slot;
    occupied: 0..QUEUE_DEPTH;
    eligible: array [Core] of boolean;
    member: array [Core] of boolean;
    hit_count: 0..WAY_COUNT;
    hit: Way;
    found: boolean;
    match: Entry;
    free_entry: Entry;
    primary: Core;
    other: Core;
    granting: boolean;
    starving: boolean;
    fill_wanted: boolean;
    write_entry: Entry;
    write_half: Half;
    tag_wanted: boolean;
    tag_candidate: Entry;
    request: Input;
    fill_on: boolean;
    fill_entry: Entry;
    fill_half: Half;
    invalidate: 0..2;
    target: Line;
    change: boolean;
    spare: Way;
  begin
    fill_on := fill != 0;
    if fill_on then
      fill_entry := (fill - 1) / 2;
      fill_half := (fill - 1) % 2;
    endif;
    if order = 0 then
      invalidate := 0;
      target := 0;
      change := false;
    else
      target := (order - 1) % LINE_COUNT;
      change := ((order - 1) / LINE_COUNT) % 2 = 1;
      if (order - 1) / (LINE_COUNT * 2) = 0 then invalidate := 1; else invalidate := 2; endif;
    endif;
    spare := victim;
    for w: Way do
      if way_owned(spare) & !way_owned(w) then spare := w; endif;
    end;

    for w: Way do
      old_valid[w] := valid[w];
      if isundefined(tags[w]) then undefine old_tags[w]; else old_tags[w] := tags[w]; endif;
    end;
    for e: Entry do old_state[e] := entries[e].state; end;
    old_tag_slot := tag_slot;

    -- registered picks, owner and token state from before the edge
    for c: Core do
      next_pick[c] := false;
      undefine next_pick_slot[c];
      undefine next_pick_owner[c];
      for s: Slot do
        if is_pick(c, s) then
          next_pick[c] := true;
          next_pick_slot[c] := s;
          next_pick_owner[c] := is_owner(c, s);
        endif;
      end;
      for s: Slot do
        if queue[c][s].state = Ready & next_pick_slot[c] != s then
          if queue[c][s].passed = PICK_LIMIT then
            error "ready entry passed over by its queue beyond the bound";
          endif;
          queue[c][s].passed := queue[c][s].passed + 1;
        elsif queue[c][s].state != Free then
          queue[c][s].passed := 0;
        endif;
      end;
    end;
    for c: Core do old_parked[c] := has_parked(c); end;
    owner_found := false;
    for s: Slot do
      if is_owner(token, s) & queue[token][s].state = Waiting then
        owner_found := true;
        owner_slot := s;
      endif;
    end;
    token_move := !starved[token];

    -- credits back from the cores and to the L2
    for c: Core do
      credits[c] := credits[c] + credit_return[c];
      credit_return[c] := 0;
    end;
    l2_credits := l2_credits + fill_credit_pulses;
    fill_credit_pulses := 0;

    -- invalidate acknowledge
    if command & !any_marked() then
      for l: Line do
        if (command_all | l = command_line) & guaranteed[l] < snapshot[l] then
          guaranteed[l] := snapshot[l];
        endif;
      end;
      command := false;
      undefine command_all;
      undefine command_line;
      undefine snapshot;
    endif;

    -- bank reads, second half then first half
    if second_read.valid then
      read_bank(second_read, 1);
      clear_stage(second_read);
    endif;
    if first_read.valid then
      read_bank(first_read, first_bank(first_read.size));
      if first_read.size = Full then
        second_read := first_read;
      endif;
      clear_stage(first_read);
    endif;

    -- tag read-modify-write of a fill
    if tag_slot = TagRead then
      if tag_read.valid then
        error "lookup tag read in a fill's tag slot";
      endif;
      for w: Way do
        if isundefined(tags[w]) then undefine tag_row[w]; else tag_row[w] := tags[w]; endif;
      end;
      tag_slot := TagWrite;
    elsif tag_slot = TagWrite then
      if tag_read.valid then
        error "lookup tag read in a fill's tag slot";
      endif;
      alias e: tag_entry do
        if entries[e].state != Written then
          error "tag write for an entry that is not filled";
        endif;
        for w: Way do
          if isundefined(tag_row[w]) then undefine tags[w]; else tags[w] := tag_row[w]; endif;
        end;
        tags[entries[e].way] := entries[e].line;
        valid[entries[e].way] := true;
        entries[e].state := Filled;
        entries[e].window := WINDOW;
        undefine entries[e].sent;
        undefine entries[e].buffered;
        undefine entries[e].version;
        undefine entries[e].written;
        for c: Core do
          for s: Slot do
            if entries[e].waiter[c][s] then
              if queue[c][s].state != Waiting | queue[c][s].parked | queue[c][s].entry != e then
                error "waiter bit without a waiting queue entry";
              endif;
              make_ready(c, s, true);
            endif;
          end;
        end;
      endalias;
      tag_slot := TagIdle;
      undefine tag_entry;
      undefine tag_row;
    endif;

    -- compare
    if compare.valid then
      hit_count := 0;
      for w: Way do
        if old_valid[w] & compare.tag[w] = compare.line then
          hit_count := hit_count + 1;
          hit := w;
        endif;
      end;
      if hit_count > 1 then
        error "line in two ways";
      endif;
      for c: Core do member[c] := compare.member[c]; end;

      -- waiters that reach the compare release their entry
      for c: Core do
        if member[c] then
          for e: Entry do
            if entries[e].state = Filled & entries[e].waiter[c][compare.slot[c]] then
              entries[e].waiter[c][compare.slot[c]] := false;
            endif;
          end;
        endif;
      end;

      owner_lookup := exists c: Core do member[c] & compare.owner[c] & c = token endexists;
      parked_outcome := false;
      if hit_count = 1 then
        first_read := compare;
        first_read.way := hit;
        undefine first_read.tag;
        for c: Core do
          if member[c] then free_slot(c, compare.slot[c]); endif;
        end;
      else
        for c: Core do
          if member[c] then
            credits[c] := credits[c] + beats_of(compare, c);
          endif;
        end;
        found := false;
        for e: Entry do
          if old_state[e] != Idle & entries[e].line = compare.line then
            found := true;
            match := e;
          endif;
        end;
        if found & old_state[match] = Filled then
          for c: Core do
            if member[c] then make_ready(c, compare.slot[c], true); endif;
          end;
        elsif found then
          for c: Core do
            if member[c] then wait_on(c, compare.slot[c], match); endif;
          end;
        else
          found := false;
          for e: Entry do
            if entries[e].state = Idle then
              found := true;
              free_entry := e;
            endif;
          end;
          if found & !way_owned(spare)
             & (owner_lookup | !(exists c: Core do starved[c] endexists)) then
            alias e: free_entry do
              entries[e].state := Requesting;
              entries[e].line := compare.line;
              entries[e].way := spare;
              entries[e].marked := false;
              for h: Half do
                entries[e].sent[h] := false;
                entries[e].buffered[h] := false;
                entries[e].written[h] := false;
              end;
              undefine entries[e].version;
              undefine entries[e].window;
              valid[spare] := false;
              for c: Core do
                if member[c] then wait_on(c, compare.slot[c], e); endif;
              end;
            endalias;
          else
            -- no entry, no way, or another core holds the token
            parked_outcome := true;
            for c: Core do
              if member[c] then park(c, compare.slot[c]); endif;
            end;
          endif;
        endif;
      endif;
      if owner_lookup & !parked_outcome then
        token_move := true;
      endif;
      clear_stage(compare);
    endif;

    -- tag read
    if tag_read.valid then
      compare := tag_read;
      for w: Way do
        if isundefined(old_tags[w]) then undefine compare.tag[w]; else compare.tag[w] := old_tags[w]; endif;
      end;
      clear_stage(tag_read);
    endif;

    -- fill bank write planned at the last edge
    if bank_write then
      alias e: bank_write_entry do
        alias h: bank_write_half do
          if (first_read.valid & first_read.way = entries[e].way)
             | (second_read.valid & second_read.way = entries[e].way) then
            error "fill into a way that a hit is reading";
          endif;
          if valid[entries[e].way] then
            error "fill into a valid way";
          endif;
          banks[h][entries[e].way].line := entries[e].line;
          banks[h][entries[e].way].version := entries[e].version[h];
          entries[e].buffered[h] := false;
          entries[e].written[h] := true;
          undefine entries[e].version[h];
          if entries[e].written[0] & entries[e].written[1] then
            entries[e].state := Written;
          endif;
          fill_credit_pulses := fill_credit_pulses + 1;
        endalias;
      endalias;
      bank_write := false;
      undefine bank_write_entry;
      undefine bank_write_half;
    endif;

    -- filled entries retire after their window, once their waiters have compared
    for e: Entry do
      if entries[e].state = Filled then
        if entries[e].window > 0 then
          entries[e].window := entries[e].window - 1;
        endif;
        if !waiters_left(e) & entries[e].window = 0 then
          if entries[e].marked then
            valid[entries[e].way] := false;
          endif;
          for c: Core do
            for s: Slot do
              if queue[c][s].state = Waiting & !queue[c][s].parked & queue[c][s].entry = e then
                error "line waiter left on a retired entry";
              endif;
            end;
          end;
          clear_entry(e);
        endif;
      endif;
    end;

    -- The owner looks up again without the woken mark, behind the waiters
    -- whose lookups free what it needs.
    if owner_found then
      queue[token][owner_slot].state := Ready;
    endif;

    -- allocation token, moved round robin to a core with a parked entry
    if token_move then
      found := false;
      for i: Core do
        other := (token + i + 1) % CORE_COUNT;
        if !found & starved[other] then
          found := true;
          token := other;
        endif;
      end;
    endif;
    for c: Core do starved[c] := old_parked[c]; end;

    -- The starved flags lag the parked entries by one edge and the token
    -- follows them one edge later, so it may sit with a core that has no
    -- parked entry for one edge only.
    if (exists c: Core do starved[c] endexists) & !starved[token] then
      if token_late then
        error "token held by a core without a parked entry";
      endif;
      token_late := true;
    else
      token_late := false;
    endif;

    -- grant
    starving := false;
    for c: Core do
      eligible[c] := eligible_pick(c);
      if lost[c] >= FAIRNESS & eligible[c] then
        starving := true;
        primary := c;
      endif;
    end;
    granting := false;
    if old_tag_slot != TagRead & fill_wait < FILL_WAIT then
      if starving then
        granting := can_lead(primary);
      else
        for i: Core do
          other := (round_robin + i) % CORE_COUNT;
          if !granting & can_lead(other) then
            granting := true;
            primary := other;
          endif;
        end;
      endif;
    endif;

    -- the fill's tag slot goes first once it has waited its bound
    tag_wanted := false;
    for e: Entry do
      if entries[e].state = Written & tag_slot = TagIdle & old_tag_slot = TagIdle then
        tag_wanted := true;
        tag_candidate := e;
      endif;
    end;
    if tag_wanted & (!granting | tag_wait = FILL_WAIT) then
      granting := false;
      tag_slot := TagRead;
      tag_entry := tag_candidate;
      tag_wait := 0;
    elsif tag_wanted then
      tag_wait := tag_wait + 1;
    else
      tag_wait := 0;
    endif;

    for c: Core do member[c] := false; end;
    if granting then
      member[primary] := true;
      for c: Core do
        if c != primary & can_take(c, picked_size(primary))
           & picked_line(c) = picked_line(primary)
           & merges_into(picked_size(primary), picked_size(c)) then
          member[c] := true;
        endif;
      end;
      tag_read.valid := true;
      tag_read.line := picked_line(primary);
      tag_read.size := picked_size(primary);
      for c: Core do
        tag_read.member[c] := member[c];
        if member[c] then
          slot := pick_slot[c];
          if queue[c][slot].state != Ready then
            error "request granted twice";
          endif;
          tag_read.slot[c] := slot;
          tag_read.owner[c] := pick_owner[c];
          tag_read.floor[c] := queue[c][slot].floor;
          tag_read.full[c] := queue[c][slot].size = Full;
          credits[c] := credits[c] - beats(queue[c][slot].size);
          queue[c][slot].state := Busy;
        endif;
      end;
      round_robin := (primary + 1) % CORE_COUNT;
    endif;

    -- fairness counts
    for c: Core do
      if eligible[c] & !member[c] & credits[c] >= beats(picked_size(c)) then
        if lost[c] = LOST_LIMIT then
          error "pick passed over beyond the fairness bound";
        endif;
        lost[c] := lost[c] + 1;
      elsif !eligible[c] | member[c] then
        lost[c] := 0;
      endif;
      granted_last[c] := member[c];
      if member[c] then granted_slot[c] := pick_slot[c]; else undefine granted_slot[c]; endif;
    end;

    -- fill bank write for the next edge, in a bank that no read holds
    fill_wanted := false;
    for e: Entry do
      for h: Half do
        if entries[e].state = Outstanding & entries[e].buffered[h] then
          fill_wanted := true;
          write_entry := e;
          write_half := h;
        endif;
      end;
    end;
    if fill_wanted then
      if bank_read_next(write_half) then
        if fill_wait = FILL_WAIT + 4 then
          error "fill bank write passed over beyond its bound";
        endif;
        fill_wait := fill_wait + 1;
      else
        bank_write := true;
        bank_write_entry := write_entry;
        bank_write_half := write_half;
        fill_wait := 0;
      endif;
    else
      fill_wait := 0;
    endif;

    -- pick
    for c: Core do
      pick[c] := next_pick[c];
      if next_pick[c] then
        pick_slot[c] := next_pick_slot[c];
        pick_owner[c] := next_pick_owner[c];
      else
        undefine pick_slot[c];
        undefine pick_owner[c];
      endif;
    end;

    -- accept
    for c: Core do
      if c = 0 then request := first; else request := second; endif;
      if request != 0 then
        found := false;
        occupied := 0;
        for s: Slot do
          if queue[c][s].state = Free then
            if !found then slot := s; endif;
            found := true;
          else
            occupied := occupied + 1;
          endif;
        end;
        if !found then
          error "request into a full queue";
        endif;
        queue[c][slot].state := Ready;
        queue[c][slot].line := (request - 1) / 2;
        if (request - 1) % 2 = 0 then queue[c][slot].size := Small; else queue[c][slot].size := Full; endif;
        queue[c][slot].floor := guaranteed[queue[c][slot].line];
        queue[c][slot].age := occupied;
        queue[c][slot].woken := false;
        queue[c][slot].parked := false;
        queue[c][slot].passed := 0;
      endif;
    end;

    -- L2 request and fill beat
    for e: Entry do
      if old_state[e] = Requesting then
        entries[e].state := Outstanding;
      endif;
    end;
    if fill_on then
      alias e: fill_entry do
        entries[e].sent[fill_half] := true;
        entries[e].buffered[fill_half] := true;
        entries[e].version[fill_half] := memory[entries[e].line];
        l2_credits := l2_credits - 1;
      endalias;
    endif;

    -- invalidate, which clears every way of the set after any tag write at this edge
    if invalidate != 0 then
      if change then
        memory[target] := memory[target] + 1;
      endif;
      commands_left := commands_left - 1;
      command := true;
      command_all := invalidate = 2;
      if invalidate = 1 then command_line := target; endif;
      for l: Line do
        if invalidate = 2 | l = target then
          snapshot[l] := memory[l];
        endif;
      end;
      for w: Way do valid[w] := false; end;
      for e: Entry do
        if (old_state[e] = Requesting | old_state[e] = Outstanding | old_state[e] = Written)
           & (invalidate = 2 | entries[e].line = target) then
          entries[e].marked := true;
        endif;
      end;
    endif;

  endrule;
endruleset;

-- properties

function credits_held(c: Core): Credit;
var
  count: 0..8;
begin
  count := 0;
  if tag_read.valid & tag_read.member[c] then count := count + beats_of(tag_read, c); endif;
  if compare.valid & compare.member[c] then count := count + beats_of(compare, c); endif;
  if first_read.valid & first_read.member[c] then count := count + beats_of(first_read, c); endif;
  if second_read.valid & second_read.member[c] & second_read.full[c] then count := count + 1; endif;
  return count;
end;

function fill_beats_held(): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for e: Entry do
    for h: Half do
      if entries[e].state = Outstanding & entries[e].buffered[h] then count := count + 1; endif;
    end;
  end;
  return count;
end;

invariant "return credits conserved"
  forall c: Core do
    credits[c] + credit_return[c] + credits_held(c) = RETURN_CREDITS
  endforall;

invariant "fill credits conserved"
  l2_credits + fill_credit_pulses + fill_beats_held() = FILL_CREDITS;

invariant "no line in two ways"
  forall v: Way do forall w: Way do
    v = w | !valid[v] | !valid[w] | tags[v] != tags[w]
  endforall endforall;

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
    (entries[e].state = Requesting | entries[e].state = Outstanding | entries[e].state = Written)
    -> !valid[entries[e].way]
  endforall;

invariant "a line waiter waits on its own unfilled entry"
  forall c: Core do forall s: Slot do
    (queue[c][s].state = Waiting & !queue[c][s].parked)
    -> (entries[queue[c][s].entry].state != Idle
        & entries[queue[c][s].entry].state != Filled
        & entries[queue[c][s].entry].line = queue[c][s].line
        & entries[queue[c][s].entry].waiter[c][s])
  endforall endforall;

invariant "queue ages distinct"
  forall c: Core do forall s: Slot do forall t: Slot do
    s = t | queue[c][s].state = Free | queue[c][t].state = Free | queue[c][s].age != queue[c][t].age
  endforall endforall endforall;

invariant "a parked entry is no entry's waiter"
  forall c: Core do forall s: Slot do forall e: Entry do
    !(queue[c][s].state != Free & queue[c][s].parked & entries[e].waiter[c][s])
  endforall endforall endforall;

-- The token may move at the edge that makes its owner ready. That entry then
-- looks up once without the owner bit and parks again.
invariant "a parked entry looks up only as the oldest parked entry of its queue"
  forall c: Core do forall s: Slot do forall t: Slot do
    (queue[c][s].state != Free & queue[c][s].state != Waiting & queue[c][s].parked
     & queue[c][t].state != Free & queue[c][t].parked)
    -> queue[c][s].age <= queue[c][t].age
  endforall endforall endforall;

invariant "only the token's core looks up with the owner bit"
  forall c: Core do
    ((tag_read.valid & tag_read.member[c] & tag_read.owner[c])
     | (compare.valid & compare.member[c] & compare.owner[c])) -> c = token
  endforall;

