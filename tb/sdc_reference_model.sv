// Reference model of the scalar data cache as seen at its ports and registers

package sdc_reference_pkg;

  typedef bit [41:0] line_t;

  typedef struct {
    int unsigned serial;
    int          core;
    bit [47:0]   addr;
    bit [2:0]    size;
    bit [7:0]    dest;
    bit [5:0]    wave;
    longint      accept_edge;
    int unsigned floor_version;
    int          beats_seen;
    longint      first_beat_edge;
    bit          late;
  } load_t;

  typedef struct {
    line_t       line;
    int unsigned version;
  } fetch_t;

  typedef class sdc_reference_model;

  // Replacement model
  //
  // Each set is kept as a short list of states that the policy allows, given what the ports have shown. Events
  // carry windows of edges, because a lookup, a victim choice or a tag write is seen at the ports only a few
  // cycles away. Events whose windows may interleave are run in every order that their windows allow, and the
  // states that contradict a hit or a line request are dropped. No state left is a failure. A set with too
  // many states, or with an event of unknown effect, is left open until an invalidate clears it at rest.

  typedef enum int {
    EVENT_HIT,
    EVENT_ALLOCATE,
    EVENT_FILL,
    EVENT_COMMAND,
    EVENT_OPEN
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    line_t       line;
    longint      lo;
    longint      hi;
    int          request;
    bit          all;
    int          offset;
    int          serial;
  } event_t;

  typedef struct {
    line_t       line;
    int          set;
    longint      read_lo;
    longint      read_hi;
    longint      last_beat;
    int          beats;
    longint      fill_lo;
    longint      fill_hi;
    longint      release_lo;
    longint      release_hi;
    bit          closed;
  } request_record_t;

  typedef struct {
    longint      read_lo;
    longint      read_hi;
    longint      accept_edge;
  } hit_record_t;

  typedef struct {
    longint      key;
    int          all;
    int          set;
  } hold_change_t;

  typedef struct {
    line_t       line[4];
    bit          valid[4];
    int          holder[4];
    longint      holder_read[4];
    longint      held_after[4];
    bit          marked[4];
    bit [2:0]    lru;
    bit [2:0]    known;
    int          hit_way[4];
    longint      hit_write[4];
    int          hit_tag[4];
  } set_state_t;

  typedef enum int {
    ACTION_MARK,
    ACTION_READ,
    ACTION_HIT_WRITE,
    ACTION_FILL_WRITE,
    ACTION_WALK,
    ACTION_OPEN
  } action_kind_t;

  typedef struct {
    action_kind_t kind;
    longint       at;
    longint       lo;
    longint       hi;
    int           event_index;
  } action_t;

  typedef struct {
    set_state_t   state;
    int           next;
  } branch_t;

  class sdc_replacement_model;

    // limits of the search, beyond which a set is left open
    localparam int MAX_STATES = 16;
    localparam int MAX_ASSIGNMENTS = 2048;
    localparam int MAX_UNCERTAIN = 12;
    localparam int MAX_PLACED = 400;
    localparam int MAX_CANDIDATES = 128;
    localparam int MAX_WORK = 1000000;

    sdc_reference_model owner;
    request_record_t requests[int];
    int              request_of_id[16];
    int              next_request;
    hit_record_t     hits[line_t][$];
    event_t          events[128][$];
    set_state_t      states[128][$];
    bit              open_set[128];
    longint          inject_from[$];
    longint          inject_to[$];
    bit              injecting;
    longint          inject_start;

    // counts for the report at the end of a run
    longint          checked_hits;
    longint          checked_requests;
    longint          open_hits;
    longint          open_requests;
    longint          single_state_requests;

    function new(sdc_reference_model parent);
      owner = parent;
      checked_hits = 0;
      checked_requests = 0;
      open_hits = 0;
      open_requests = 0;
      single_state_requests = 0;
      next_request = 1;
      reset();
    endfunction

    function void fail(string text);
      owner.fail({"replacement: ", text});
    endfunction

    static function int set_of(line_t line);
      return int'(line[6:0]);
    endfunction

    // Core reset: every way invalid, every tree pointing at way 0.
    function void reset();
      set_state_t empty;
      empty = cleared_state();
      empty.known = 3'b111;
      for (int s = 0; s < 128; s++) begin
        events[s].delete();
        states[s].delete();
        states[s].push_back(empty);
        open_set[s] = 0;
      end
      requests.delete();
      hits.delete();
      for (int e = 0; e < 16; e++)
        request_of_id[e] = 0;
      inject_from.delete();
      inject_to.delete();
      injecting = 0;
    endfunction

    // port observations

    int next_event;

    function void add_event(int set, event_t item);
      item.serial = ++next_event;
      events[set].push_back(item);
    endfunction

    // The first beat of a load that hit was loaded into the port register 5 edges after its tag read, 6 for a
    // one-beat member riding on a 16-dword load's second beat.
    function void note_hit(line_t line, longint read_lo, longint read_hi, longint accept_edge);
      event_t      event_item;
      hit_record_t record;
      record.read_lo = read_lo;
      record.read_hi = read_hi;
      record.accept_edge = accept_edge;
      hits[line].push_back(record);
      event_item.kind = EVENT_HIT;
      event_item.line = line;
      event_item.lo = read_lo;
      event_item.hi = read_hi;
      event_item.request = 0;
      event_item.all = 0;
      event_item.offset = 0;
      add_event(set_of(line), event_item);
    endfunction

    // A request loaded into the L2 request register at edge V was allocated at V - 1 or leading, 2 edges after
    // its tag read. No allocation was pending at an idle edge of the register.
    function void note_request(line_t line, bit [3:0] id, longint read_lo, longint read_hi);
      request_record_t record;
      event_t          event_item;
      int              number;
      number = next_request++;
      record.line = line;
      record.set = set_of(line);
      record.read_lo = read_lo;
      record.read_hi = read_hi;
      record.last_beat = 0;
      record.beats = 0;
      record.closed = 0;
      requests[number] = record;
      request_of_id[id] = number;
      if (read_lo > read_hi)
        fail($sformatf("line %h: tag read window %0d..%0d is empty", line, read_lo, read_hi));
      event_item.kind = EVENT_ALLOCATE;
      event_item.line = line;
      event_item.lo = read_lo;
      event_item.hi = read_hi;
      event_item.request = number;
      event_item.all = 0;
      event_item.offset = 0;
      add_event(record.set, event_item);
    endfunction

    function void note_beat(bit [3:0] id, longint edge_number);
      int number;
      number = request_of_id[id];
      if (number == 0 || !requests.exists(number))
        return;
      requests[number].beats++;
      if (edge_number > requests[number].last_beat)
        requests[number].last_beat = edge_number;
    endfunction

    // An invalidate is taken between the raise of its access and 3 edges before its acknowledge, less the walk.
    function void note_command(bit all, line_t line, longint raise_edge, longint ack_edge);
      for (int s = 0; s < 128; s++) begin
        event_t event_item;
        if (!all && s != set_of(line))
          continue;
        event_item.kind = EVENT_COMMAND;
        event_item.line = line;
        event_item.all = all;
        event_item.offset = all ? s / 2 : 0;
        event_item.lo = raise_edge;
        event_item.hi = ack_edge - 3 - (all ? 63 : 0);
        if (event_item.hi < event_item.lo)
          event_item.hi = event_item.lo;
        event_item.request = 0;
        add_event(s, event_item);
      end
    endfunction

    // A register access of uncertain effect, for example one abandoned by a register reset.
    function void note_uncertain(longint from_edge);
      for (int s = 0; s < 128; s++) begin
        event_t event_item;
        event_item.kind = EVENT_OPEN;
        event_item.line = '0;
        event_item.lo = from_edge;
        event_item.hi = from_edge;
        event_item.request = 0;
        event_item.all = 0;
        event_item.offset = 0;
        add_event(s, event_item);
      end
    endfunction

    // CTRL bit 1 may be set from the raise of the write that sets it to the acknowledge of the one that clears it.
    function void note_inject(bit on, longint edge_number);
      if (on && !injecting) begin
        injecting = 1;
        inject_start = edge_number;
      end else if (!on && injecting) begin
        injecting = 0;
        inject_from.push_back(inject_start);
        inject_to.push_back(edge_number);
      end
    endfunction

    function bit may_inject(longint lo, longint hi);
      if (injecting && hi >= inject_start)
        return 1;
      foreach (inject_from[i])
        if (hi >= inject_from[i] && lo <= inject_to[i])
          return 1;
      return 0;
    endfunction

    // windows of fills and releases

    // The tag write of a fill comes at least 7 edges after its last beat and before the first tag read that
    // hits the line. The load that allocated waits for the wake-up, so its own hit reads at least 4 edges after.
    // An entry is freed 3 edges after its tag write and after the last tag read of a load of its line that may
    // have waited, and one entry is freed a cycle.
    function void close_request(int number);
      request_record_t record;
      longint          first_read;
      longint          allocator_read;
      longint          last_waiter;
      bit              found;
      record = requests[number];
      if (record.closed || record.beats < 2 || !hits.exists(record.line))
        return;
      record.fill_lo = record.last_beat + 7;
      found = 0;
      first_read = 0;
      allocator_read = -1;
      foreach (hits[record.line][i]) begin
        hit_record_t hit;
        hit = hits[record.line][i];
        if (hit.read_lo <= record.read_hi)
          continue;
        if (!found || hit.read_lo < first_read)
          first_read = hit.read_lo;
        found = 1;
        if (hit.accept_edge + 3 <= record.read_hi && hit.read_hi > allocator_read)
          allocator_read = hit.read_hi;
      end
      if (!found)
        return;
      record.fill_hi = first_read - 1;
      if (allocator_read >= 0 && allocator_read - 4 < record.fill_hi)
        record.fill_hi = allocator_read - 4;
      if (record.fill_hi < record.fill_lo)
        fail($sformatf("line %h: tag write window %0d..%0d is empty", record.line, record.fill_lo, record.fill_hi));
      last_waiter = record.fill_hi + 3;
      foreach (hits[record.line][i]) begin
        hit_record_t hit;
        hit = hits[record.line][i];
        if (hit.read_lo > record.read_hi && hit.accept_edge + 3 <= record.fill_hi && hit.read_hi + 3 > last_waiter)
          last_waiter = hit.read_hi + 3;
      end
      record.release_lo = record.fill_lo + 7;
      record.release_hi = last_waiter + 15;
      record.closed = 1;
      requests[number] = record;
    endfunction

    // A miss that finds no free entry, or no way of its set that no entry holds, waits on an unfilled entry of any
    // line and holds that entry until it looks up again, which the ports do not show. Where that can happen before
    // the tag write, that is where 15 entries or all four ways of the set may be in use at once, a hold is only
    // known to end by the next quiet cache, when every entry is freed within 20 cycles.
    function void widen_holds(int numbers[$], longint now);
      foreach (numbers[i]) begin
        request_record_t record;
        hold_change_t    changes[$];
        int              in_use;
        int              in_set;
        bit              crowded;
        record = requests[numbers[i]];
        foreach (requests[j]) begin
          longint first;
          longint last;
          bit     same;
          if (!requests[j].closed || requests[j].read_lo > record.fill_hi || requests[j].release_hi < record.read_lo)
            continue;
          first = requests[j].read_lo > record.read_lo ? requests[j].read_lo : record.read_lo;
          last = requests[j].release_hi < record.fill_hi ? requests[j].release_hi : record.fill_hi;
          same = requests[j].set == record.set;
          changes.push_back('{key: 2 * first, all: 1, set: same});
          changes.push_back('{key: 2 * last + 1, all: -1, set: same ? -1 : 0});
        end
        changes.sort(item) with (item.key);
        in_use = 0;
        in_set = 0;
        crowded = 0;
        foreach (changes[k]) begin
          in_use += changes[k].all;
          in_set += changes[k].set;
          crowded |= in_use >= 15 || in_set >= 4;
        end
        if (crowded && now + 20 > requests[numbers[i]].release_hi)
          requests[numbers[i]].release_hi = now + 20;
      end
    endfunction

    // settling

    // Runs every event seen so far. Called on a quiet cache, so every window is closed.
    function void settle(longint now);
      int closed_now[$];
      foreach (requests[number]) begin
        if (!requests[number].closed) begin
          close_request(number);
          if (requests[number].closed)
            closed_now.push_back(number);
        end
      end
      widen_holds(closed_now, now);
      foreach (closed_now[i]) begin
        event_t fill;
        fill.kind = EVENT_FILL;
        fill.line = requests[closed_now[i]].line;
        fill.lo = requests[closed_now[i]].fill_lo;
        fill.hi = requests[closed_now[i]].fill_hi;
        fill.request = closed_now[i];
        fill.all = 0;
        fill.offset = 0;
        add_event(requests[closed_now[i]].set, fill);
      end
      for (int s = 0; s < 128; s++) begin
        if (events[s].size() > 0)
          settle_set(s);
        foreach (states[s][k])
          free_finished(states[s][k], now);
      end
      hits.delete();
      foreach (requests[number])
        if (requests[number].closed && requests[number].release_hi + 100 < now)
          requests.delete(number);
    endfunction

    // Events whose window is a single edge are placed as they are. Each group of uncertain events whose
    // actions may meet is run with the placed actions inside its reach, and the actions between groups run on
    // their own. A hit's write left pending at the end of a group is carried in the state.
    function void settle_set(int set);
      event_t  list[$];
      action_t placed[$];
      int      members[$];
      longint  reach_lo;
      longint  reach_hi;
      int      next;
      list = events[set];
      events[set].delete();
      list.sort(item) with (item.lo);
      foreach (list[i])
        if (list[i].hi == list[i].lo)
          event_actions(list[i], i, list[i].lo, list[i].lo, placed);
      placed.sort(item) with (4 * item.at + action_phase(item.kind, 0));

      next = 0;
      reach_lo = 0;
      reach_hi = 0;
      members.delete();
      foreach (list[i]) begin
        if (list[i].hi == list[i].lo)
          continue;
        if (members.size() > 0 && list[i].lo > reach_hi) begin
          run_span(set, list, placed, next, reach_lo, reach_hi, members);
          members.delete();
        end
        if (members.size() == 0) begin
          reach_lo = list[i].lo;
          reach_hi = list[i].hi;
        end
        if (list[i].hi + event_reach(list[i]) > reach_hi)
          reach_hi = list[i].hi + event_reach(list[i]);
        members.push_back(i);
      end
      if (members.size() > 0)
        run_span(set, list, placed, next, reach_lo, reach_hi, members);
      members.delete();
      run_span(set, list, placed, next, 0, -1, members);
    endfunction

    function longint event_reach(event_t item);
      case (item.kind)
        EVENT_HIT: return 2;
        EVENT_COMMAND: return item.offset + 2;
        default: return 0;
      endcase
    endfunction

    // The placed actions before the group, on their own, then the group with the placed actions in its reach.
    // With no group (reach_hi < reach_lo) every placed action that is left runs.
    function void run_span(int set, event_t list[$], action_t placed[$], inout int next, input longint reach_lo,
                           input longint reach_hi, input int members[$]);
      action_t leading[$];
      action_t grouped[$];
      int      none[$];
      while (next < placed.size() && (reach_hi < reach_lo || placed[next].at < reach_lo))
        leading.push_back(placed[next++]);
      if (leading.size() > 0)
        run_group(set, list, leading, none);
      if (reach_hi < reach_lo)
        return;
      while (next < placed.size() && placed[next].at <= reach_hi)
        grouped.push_back(placed[next++]);
      run_group(set, list, grouped, members);
    endfunction

    function void event_actions(event_t item, int index, longint lo, longint hi, ref action_t actions[$]);
      case (item.kind)
        EVENT_HIT: begin
          actions.push_back('{kind: ACTION_READ, at: lo, lo: lo, hi: hi, event_index: index});
          actions.push_back('{kind: ACTION_HIT_WRITE, at: lo + 2, lo: lo + 2, hi: hi + 2, event_index: index});
        end
        EVENT_ALLOCATE: actions.push_back('{kind: ACTION_READ, at: lo, lo: lo, hi: hi, event_index: index});
        EVENT_FILL: actions.push_back('{kind: ACTION_FILL_WRITE, at: lo, lo: lo, hi: hi, event_index: index});
        EVENT_COMMAND: begin
          actions.push_back('{kind: ACTION_MARK, at: lo, lo: lo, hi: hi, event_index: index});
          actions.push_back('{kind: ACTION_WALK, at: lo + item.offset + 2, lo: lo + item.offset,
                              hi: hi + item.offset, event_index: index});
        end
        default: actions.push_back('{kind: ACTION_OPEN, at: lo, lo: lo, hi: hi, event_index: index});
      endcase
    endfunction

    function void count_reads(event_t list[$], action_t placed[$], int members[$], bit checked);
      int touched[$];
      foreach (placed[i])
        if (placed[i].kind == ACTION_READ)
          touched.push_back(placed[i].event_index);
      foreach (members[i])
        touched.push_back(members[i]);
      foreach (touched[i]) begin
        if (list[touched[i]].kind == EVENT_HIT) begin
          if (checked)
            checked_hits++;
          else
            open_hits++;
        end
        if (list[touched[i]].kind == EVENT_ALLOCATE) begin
          if (checked)
            checked_requests++;
          else
            open_requests++;
          if (checked && states[set_of(list[touched[i]].line)].size() == 1)
            single_state_requests++;
        end
      end
    endfunction

    // An open set becomes known again when an invalidate covers it while none of its lines is outstanding.
    function bit clears_at_rest(int set, event_t item);
      longint first;
      longint last;
      first = item.lo + item.offset;
      last = item.hi + 2 + item.offset;
      foreach (requests[number]) begin
        if (requests[number].set != set)
          continue;
        if (!requests[number].closed)
          return 0;
        if (requests[number].read_lo <= last && requests[number].release_hi >= first)
          return 0;
      end
      return 1;
    endfunction

    function set_state_t cleared_state();
      set_state_t state;
      for (int w = 0; w < 4; w++) begin
        state.line[w] = '0;
        state.valid[w] = 0;
        state.holder[w] = 0;
        state.holder_read[w] = 0;
        state.held_after[w] = 0;
        state.marked[w] = 0;
        state.hit_way[w] = -1;
        state.hit_write[w] = 0;
        state.hit_tag[w] = 0;
      end
      state.lru = '0;
      state.known = '0;
      return state;
    endfunction

    // Hits read the bits and valid ways that the walk then clears, so they leave a cleared set as it is.
    function bit only_hits_before(event_t list[$], action_t placed[$], longint walk_edge);
      foreach (placed[i])
        if (list[placed[i].event_index].kind != EVENT_HIT || placed[i].at >= walk_edge)
          return 0;
      return 1;
    endfunction

    // An event whose effect is unknown: a register access of unknown outcome, a request whose fill was never
    // seen to hit, or a fill that may carry a bad check bit.
    function bit unknown_effect(event_t item);
      if (item.kind == EVENT_OPEN)
        return 1;
      if (item.kind == EVENT_FILL && may_inject(item.lo, item.hi))
        return 1;
      if (item.kind == EVENT_FILL || item.kind == EVENT_ALLOCATE)
        return !requests.exists(item.request) || !requests[item.request].closed;
      return 0;
    endfunction

    function void run_group(int set, event_t list[$], action_t placed[$], int members[$]);
      set_state_t outcome[$];
      bit         complete;

      if (open_set[set]) begin
        if (members.size() == 1 && list[members[0]].kind == EVENT_COMMAND && only_hits_before(list, placed,
            list[members[0]].lo + list[members[0]].offset + 2) && clears_at_rest(set, list[members[0]])) begin
          open_set[set] = 0;
          states[set].delete();
          states[set].push_back(cleared_state());
        end
        count_reads(list, placed, members, 0);
        return;
      end

      foreach (placed[i]) begin
        if (unknown_effect(list[placed[i].event_index])) begin
          open_set[set] = 1;
          states[set].delete();
          count_reads(list, placed, members, 0);
          return;
        end
      end
      foreach (members[i]) begin
        if (unknown_effect(list[members[i]])) begin
          open_set[set] = 1;
          states[set].delete();
          count_reads(list, placed, members, 0);
          return;
        end
      end

      run_choices(set, list, placed, members, outcome, complete);
      if (!complete || outcome.size() > MAX_STATES) begin
        open_set[set] = 1;
        states[set].delete();
        count_reads(list, placed, members, 0);
        return;
      end
      if (outcome.size() == 0) begin
        fail($sformatf("set %0d: no choice that the policy allows explains these events", set));
        show_group(set, list, placed, members);
        open_set[set] = 1;
        states[set].delete();
        return;
      end
      states[set] = outcome;
      count_reads(list, placed, members, 1);
    endfunction

    function void show_group(int set, event_t list[$], action_t placed[$], int members[$]);
      foreach (placed[i])
        if (placed[i].kind != ACTION_HIT_WRITE)
          $display("  event %s line %h edge %0d", list[placed[i].event_index].kind.name(),
                   list[placed[i].event_index].line, placed[i].lo);
      foreach (members[i])
        $display("  event %s line %h edges %0d..%0d", list[members[i]].kind.name(), list[members[i]].line,
                 list[members[i]].lo, list[members[i]].hi);
      foreach (states[set][k])
        $display("  state before: %s", describe(states[set][k]));
    endfunction

    function string describe(set_state_t state);
      string text;
      text = "";
      for (int w = 0; w < 4; w++)
        text = {text, $sformatf("way %0d %s%h%s ", w, state.valid[w] ? "" : "(invalid) ", state.line[w],
                                state.holder[w] != 0 ? $sformatf(" held by %0d", state.holder[w]) : "")};
      text = {text, $sformatf("lru %b known %b", state.lru, state.known)};
      return text;
    endfunction

    // running a group

    int group_work;

    // A lone uncertain event with nothing placed beside it runs over its whole window. Otherwise the uncertain
    // events are given edges one at a time, in the order of their windows, and every combination is run.
    function void run_choices(int set, event_t list[$], action_t placed[$], int members[$],
                              ref set_state_t outcome[$], output bit complete);
      longint candidate[MAX_UNCERTAIN][MAX_CANDIDATES];
      int     candidates[MAX_UNCERTAIN];
      int     choice[MAX_UNCERTAIN];
      longint at[];
      bit     assigned[];
      int     level;
      int     leaves;
      complete = 1;
      outcome.delete();
      group_work = 0;

      if (members.size() == 1 && placed.size() == 0) begin
        action_t actions[$];
        event_actions(list[members[0]], members[0], list[members[0]].lo, list[members[0]].hi, actions);
        run_actions(set, list, actions, outcome, complete);
        return;
      end
      if (members.size() == 0) begin
        run_placed(set, list, placed, members, at, outcome, complete);
        return;
      end
      if (members.size() > MAX_UNCERTAIN || placed.size() > MAX_PLACED) begin
        complete = 0;
        return;
      end

      at = new[list.size()];
      assigned = new[list.size()];
      leaves = 0;
      level = 0;
      fill_candidates(list, placed, members, at, assigned, 0, candidate[0], candidates[0]);
      choice[0] = -1;
      while (level >= 0) begin
        choice[level]++;
        if (choice[level] >= candidates[level]) begin
          assigned[members[level]] = 0;
          level--;
          continue;
        end
        at[members[level]] = candidate[level][choice[level]];
        assigned[members[level]] = 1;
        if (level == members.size() - 1) begin
          run_placed(set, list, placed, members, at, outcome, complete);
          leaves++;
          if (!complete || leaves > MAX_ASSIGNMENTS || outcome.size() > MAX_STATES) begin
            complete = 0;
            return;
          end
          continue;
        end
        level++;
        fill_candidates(list, placed, members, at, assigned, level, candidate[level], candidates[level]);
        if (candidates[level] < 0) begin
          complete = 0;
          return;
        end
        choice[level] = -1;
      end
    endfunction

    // Edges at which an event acts, counted from the edge assigned to it
    function void action_offsets(event_t item, ref int offsets[$]);
      offsets.delete();
      offsets.push_back(0);
      if (item.kind == EVENT_HIT)
        offsets.push_back(2);
      if (item.kind == EVENT_COMMAND) begin
        offsets.push_back(item.offset);
        offsets.push_back(item.offset + 2);
      end
    endfunction

    // Edges worth trying for one uncertain event: the ends of its window, points where one of its actions comes
    // next to a placed action, to an action of an uncertain event at its chosen edge or at the ends of its
    // window, and one point inside each gap between them.
    function void fill_candidates(event_t list[$], action_t placed[$], int members[$], longint at[], bit assigned[],
                                  int level, ref longint candidate[MAX_CANDIDATES], ref int count);
      longint points[$];
      int     own[$];
      int     other[$];
      longint lo;
      longint hi;
      event_t item;
      item = list[members[level]];
      lo = item.lo;
      hi = item.hi;
      points.push_back(lo);
      points.push_back(hi);
      action_offsets(item, own);
      foreach (placed[x])
        if (placed[x].at >= lo - 80 && placed[x].at <= hi + 80)
          foreach (own[a])
            for (int d = -1; d <= 1; d++)
              points.push_back(placed[x].at - own[a] + d);
      foreach (members[j]) begin
        if (j == level)
          continue;
        action_offsets(list[members[j]], other);
        foreach (own[a])
          foreach (other[b])
            for (int d = -1; d <= 1; d++) begin
              longint shift;
              shift = other[b] - own[a] + d;
              if (assigned[members[j]]) begin
                points.push_back(at[members[j]] + shift);
              end else begin
                points.push_back(list[members[j]].lo + shift);
                points.push_back(list[members[j]].hi + shift);
              end
            end
      end
      points.sort();
      count = 0;
      foreach (points[i]) begin
        longint point;
        point = points[i];
        if (point < lo || point > hi)
          continue;
        if (count > 0 && point == candidate[count - 1])
          continue;
        if (count > 0 && point > candidate[count - 1] + 1) begin
          if (count >= MAX_CANDIDATES) begin
            count = -1;
            return;
          end
          candidate[count] = (point + candidate[count - 1]) / 2;
          count++;
        end
        if (count >= MAX_CANDIDATES) begin
          count = -1;
          return;
        end
        candidate[count] = point;
        count++;
      end
    endfunction

    // The placed actions and the uncertain events at their chosen edges, in edge order. Reads at an edge see the
    // writes of leading edges. A hit's write and a fill's write at one edge may come in either order.
    function void run_placed(int set, event_t list[$], action_t placed[$], int members[$], longint at[],
                             ref set_state_t outcome[$], inout bit complete);
      action_t actions[$];
      bit      meeting;
      actions = placed;
      foreach (members[i])
        event_actions(list[members[i]], members[i], at[members[i]], at[members[i]], actions);
      actions.sort(item) with (4 * item.at + action_phase(item.kind, 0));
      run_actions(set, list, actions, outcome, complete);

      meeting = 0;
      foreach (actions[i])
        foreach (actions[j])
          if (actions[i].kind == ACTION_HIT_WRITE && actions[j].kind == ACTION_FILL_WRITE &&
              actions[i].at == actions[j].at)
            meeting = 1;
      if (meeting) begin
        actions.sort(item) with (4 * item.at + action_phase(item.kind, 1));
        run_actions(set, list, actions, outcome, complete);
      end
    endfunction

    static function int action_phase(action_kind_t kind, bit fill_first);
      case (kind)
        ACTION_MARK: return 0;
        ACTION_READ: return 0;
        ACTION_HIT_WRITE: return fill_first ? 2 : 1;
        ACTION_FILL_WRITE: return fill_first ? 1 : 2;
        default: return 3;
      endcase
    endfunction

    function void run_actions(int set, event_t list[$], action_t actions[$], ref set_state_t outcome[$],
                              inout bit complete);
      branch_t stack[$];
      foreach (states[set][k])
        stack.push_back('{state: states[set][k], next: 0});
      while (stack.size() > 0) begin
        branch_t    current;
        set_state_t successors[$];
        current = stack.pop_back();
        if (current.next == actions.size()) begin
          add_state(outcome, current.state);
          continue;
        end
        group_work++;
        if (group_work > MAX_WORK) begin
          complete = 0;
          return;
        end
        apply(actions[current.next], list[actions[current.next].event_index], current.state, successors);
        foreach (successors[k])
          stack.push_back('{state: successors[k], next: current.next + 1});
      end
    endfunction

    // states

    function bit same_state(set_state_t a, set_state_t b);
      if (a.known != b.known || (a.lru & a.known) != (b.lru & b.known))
        return 0;
      for (int w = 0; w < 4; w++) begin
        if (a.valid[w] != b.valid[w] || a.holder[w] != b.holder[w] || a.marked[w] != b.marked[w])
          return 0;
        if ((a.valid[w] || a.holder[w] != 0) && a.line[w] != b.line[w])
          return 0;
        if (a.hit_way[w] != b.hit_way[w] || a.hit_tag[w] != b.hit_tag[w])
          return 0;
      end
      return 1;
    endfunction

    function void add_state(ref set_state_t outcome[$], set_state_t state);
      foreach (outcome[k]) begin
        if (same_state(outcome[k], state)) begin
          for (int w = 0; w < 4; w++)
            if (state.held_after[w] < outcome[k].held_after[w])
              outcome[k].held_after[w] = state.held_after[w];
          return;
        end
      end
      outcome.push_back(state);
    endfunction

    function void point_away(ref set_state_t state, int way);
      state.lru[0] = !way[1];
      state.known[0] = 1;
      if (way[1]) begin
        state.lru[2] = !way[0];
        state.known[2] = 1;
      end else begin
        state.lru[1] = !way[0];
        state.known[1] = 1;
      end
    endfunction

    // How the holders of a state stand at a read somewhere in lo..hi: a held entry may have been freed, and the
    // way of a marked entry is cleared one edge after it is freed. A way whose fill has not been written is
    // still held.
    function void resolve(set_state_t state, longint lo, longint hi, bit all_holders, ref set_state_t result[$]);
      set_state_t work[$];
      work.push_back(state);
      for (int w = 0; w < 4; w++) begin
        set_state_t next[$];
        if (state.holder[w] == 0 || !state.valid[w] || !all_holders && !state.marked[w]) begin
          continue;
        end
        foreach (work[k]) begin
          set_state_t option;
          longint     first;
          longint     last;
          first = requests[state.holder[w]].release_lo;
          if (work[k].held_after[w] + 1 > first)
            first = work[k].held_after[w] + 1;
          last = requests[state.holder[w]].release_hi;
          if (last > lo) begin
            option = work[k];
            if (option.held_after[w] < lo)
              option.held_after[w] = lo;
            next.push_back(option);
          end
          if (work[k].marked[w]) begin
            if (first <= hi && last >= lo - 1) begin
              option = work[k];
              option.holder[w] = 0;
              option.marked[w] = 0;
              next.push_back(option);
            end
            if (first <= hi - 2) begin
              option = work[k];
              option.holder[w] = 0;
              option.marked[w] = 0;
              option.valid[w] = 0;
              next.push_back(option);
            end
          end else if (first <= hi) begin
            option = work[k];
            option.holder[w] = 0;
            next.push_back(option);
          end
        end
        work = next;
      end
      result = work;
    endfunction

    // Entries whose latest release lies behind us are free, and a marked entry's way is clear.
    function void free_finished(ref set_state_t state, longint now);
      for (int w = 0; w < 4; w++) begin
        if (state.holder[w] != 0 && state.valid[w] && requests.exists(state.holder[w]) &&
            requests[state.holder[w]].closed && requests[state.holder[w]].release_hi + 2 < now) begin
          state.holder[w] = 0;
          if (state.marked[w])
            state.valid[w] = 0;
          state.marked[w] = 0;
        end
      end
    endfunction

    function int way_of(set_state_t state, line_t line);
      for (int w = 0; w < 4; w++)
        if (state.valid[w] && state.line[w] == line)
          return w;
      return -1;
    endfunction

    function void apply(action_t action, event_t item, set_state_t state, ref set_state_t successors[$]);
      set_state_t resolved[$];
      successors.delete();
      case (action.kind)
        ACTION_READ: begin
          if (item.kind == EVENT_HIT) begin
            resolve(state, action.lo, action.hi, 0, resolved);
            foreach (resolved[k]) begin
              int way;
              int slot;
              way = way_of(resolved[k], item.line);
              if (way < 0)
                continue;
              slot = -1;
              for (int p = 0; p < 4; p++)
                if (slot < 0 && resolved[k].hit_way[p] < 0)
                  slot = p;
              if (slot < 0) begin
                point_away(resolved[k], way);
              end else begin
                resolved[k].hit_way[slot] = way;
                resolved[k].hit_write[slot] = action.lo + 2;
                resolved[k].hit_tag[slot] = item.serial;
              end
              successors.push_back(resolved[k]);
            end
          end else begin
            resolve(state, action.lo, action.hi, 1, resolved);
            foreach (resolved[k])
              allocate(resolved[k], item, action, successors);
          end
        end
        ACTION_HIT_WRITE: begin
          for (int p = 0; p < 4; p++) begin
            if (state.hit_tag[p] == item.serial) begin
              point_away(state, state.hit_way[p]);
              state.hit_way[p] = -1;
              state.hit_tag[p] = 0;
            end
          end
          successors.push_back(state);
        end
        ACTION_FILL_WRITE: begin
          for (int w = 0; w < 4; w++) begin
            if (state.holder[w] == item.request) begin
              state.valid[w] = 1;
              point_away(state, w);
              successors.push_back(state);
            end
          end
        end
        ACTION_MARK: begin
          set_state_t work[$];
          work.push_back(state);
          for (int w = 0; w < 4; w++) begin
            set_state_t next[$];
            if (state.holder[w] == 0 || !item.all && state.line[w] != item.line)
              continue;
            foreach (work[k]) begin
              set_state_t option;
              longint     first;
              longint     last;
              first = requests[state.holder[w]].release_lo;
              if (work[k].held_after[w] + 1 > first)
                first = work[k].held_after[w] + 1;
              last = requests[state.holder[w]].release_hi;
              if (work[k].holder_read[w] + 3 > action.hi) begin
                next.push_back(work[k]);
                continue;
              end
              if (!work[k].valid[w] || last >= action.lo) begin
                option = work[k];
                option.marked[w] = 1;
                next.push_back(option);
              end
              if (work[k].valid[w] && first <= action.hi - 1) begin
                option = work[k];
                option.holder[w] = 0;
                next.push_back(option);
              end
            end
            work = next;
          end
          successors = work;
        end
        ACTION_WALK: begin
          resolve(state, action.lo, action.hi, 1, resolved);
          foreach (resolved[k]) begin
            for (int w = 0; w < 4; w++)
              if (resolved[k].holder[w] == 0 || resolved[k].holder_read[w] + 2 > action.hi)
                resolved[k].valid[w] = 0;
            successors.push_back(resolved[k]);
          end
        end
        default: successors.push_back(state);
      endcase
    endfunction

    // The victim of a miss: the lowest invalid way that no entry holds, else the way that the tree points at if
    // no entry holds it, else the lowest way that no entry holds. Hits of the two cycles before the tag read
    // may or may not be seen.
    function void allocate(set_state_t state, event_t item, action_t action, ref set_state_t successors[$]);
      int  pending[$];
      bit  available[4];
      bit  any_available;
      int  empty;
      if (way_of(state, item.line) >= 0)
        return;
      any_available = 0;
      empty = -1;
      for (int w = 0; w < 4; w++) begin
        available[w] = state.holder[w] == 0;
        any_available |= available[w];
        if (empty < 0 && available[w] && !state.valid[w])
          empty = w;
      end
      if (!any_available)
        return;
      if (empty >= 0) begin
        take_way(state, item, action, empty, successors);
        return;
      end

      for (int p = 0; p < 4; p++)
        if (state.hit_way[p] >= 0 && state.hit_write[p] >= action.lo && state.hit_write[p] <= action.hi + 1)
          pending.push_back(p);
      for (int subset = 0; subset < (1 << pending.size()); subset++) begin
        set_state_t seen;
        seen = state;
        foreach (pending[i])
          if (subset[i])
            point_away(seen, state.hit_way[pending[i]]);
        for (int root = 0; root < 2; root++) begin
          int child_bit;
          if (seen.known[0] && root != seen.lru[0])
            continue;
          child_bit = root ? 2 : 1;
          for (int child = 0; child < 2; child++) begin
            set_state_t chosen;
            int         way;
            if (seen.known[child_bit] && child != seen.lru[child_bit])
              continue;
            chosen = state;
            if (!seen.known[0]) begin
              chosen.lru[0] = root[0];
              chosen.known[0] = 1;
            end
            if (!seen.known[child_bit]) begin
              chosen.lru[child_bit] = child[0];
              chosen.known[child_bit] = 1;
            end
            way = root ? 2 + child : child;
            if (!available[way])
              for (int w = 3; w >= 0; w--)
                if (available[w])
                  way = w;
            take_way(chosen, item, action, way, successors);
          end
        end
      end
    endfunction

    function void take_way(set_state_t state, event_t item, action_t action, int way, ref set_state_t successors[$]);
      state.line[way] = item.line;
      state.valid[way] = 0;
      state.holder[way] = item.request;
      state.holder_read[way] = action.lo;
      state.held_after[way] = action.lo;
      state.marked[way] = 0;
      foreach (successors[k])
        if (same_state(successors[k], state))
          return;
      successors.push_back(state);
    endfunction

    // predictions for directed tests on a quiet cache

    // 1 when the line must hit, 0 when it must miss, with the line that the miss will evict (evicts = 0 for an
    // invalid way), and -1 when the set is open or holds more than one state.
    function int predict(line_t line, longint now, output bit evicts, output line_t victim);
      set_state_t state;
      set_state_t after[$];
      event_t     item;
      action_t    action;
      int         set;
      set = set_of(line);
      evicts = 0;
      victim = '0;
      if (open_set[set] || states[set].size() != 1 || events[set].size() != 0)
        return -1;
      state = states[set][0];
      free_finished(state, now);
      for (int w = 0; w < 4; w++)
        if (state.holder[w] != 0)
          return -1;
      if (way_of(state, line) >= 0)
        return 1;
      item.kind = EVENT_ALLOCATE;
      item.line = line;
      item.request = -1;
      action.kind = ACTION_READ;
      action.lo = 0;
      action.hi = 0;
      allocate(state, item, action, after);
      if (after.size() != 1)
        return -1;
      for (int w = 0; w < 4; w++) begin
        if (after[0].holder[w] == -1) begin
          evicts = state.valid[w];
          victim = state.line[w];
        end
      end
      return 0;
    endfunction

    function int state_count(line_t line);
      return open_set[set_of(line)] ? 0 : states[set_of(line)].size();
    endfunction

  endclass

  // Loads one core can have outstanding: its four queue entries and three hits that have left the queue but
  // not yet returned their last beat. A bench with a deeper queue sets outstanding_limit to its depth plus 3.
  localparam int OUTSTANDING_LIMIT = 7;

  class sdc_reference_model;

    // memory image
    int unsigned version[line_t];
    int unsigned floor_version[line_t];
    int unsigned fetched[line_t][$];
    bit          alternate_data;

    // outstanding loads
    load_t       outstanding[4][$];
    int          wave_count[4][64];
    int unsigned next_serial;
    int          accepted_waves[$];
    int          most_outstanding[4];
    int          outstanding_limit;

    // return credits held by the cache
    int          credit_budget[4];
    int          credits_given[4];
    int          beats_taken[4];

    // L2 request tracking
    bit          id_busy[16];
    line_t       id_line[16];
    int          id_beats[16];
    int unsigned line_pending[line_t];

    // counters and registers
    longint      loads_accepted;
    longint      loads_completed;
    longint      line_requests;
    longint      completed_at_clear;
    longint      requests_at_clear;
    longint      tag_errors_expected;
    bit [31:0]   ctrl;
    bit [31:0]   inv_addr_lo;
    bit [31:0]   inv_addr_hi;

    // results
    int          errors;
    string       last_error;
    int          last_beat_index;
    longint      last_beat_accept_edge;

    // replacement policy, and the first beats of 16-dword loads that one-beat loads of the line may ride on
    sdc_replacement_model replacement;
    longint      wide_beat_edge[line_t];
    int          wide_beat_core[line_t];

    function new();
      replacement = new(this);
      outstanding_limit = OUTSTANDING_LIMIT;
      alternate_data = 0;
      errors = 0;
      next_serial = 1;
      loads_accepted = 0;
      loads_completed = 0;
      line_requests = 0;
      last_beat_index = 0;
      last_beat_accept_edge = 0;
      reset_core_domain();
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("BENCH CHECK FAILED at %0t: %s", $time, text);
    endfunction

    // Core-domain reset: the cores and the L2 are reset with the cache.
    function void reset_core_domain();
      accepted_waves.delete();
      for (int c = 0; c < 4; c++) begin
        outstanding[c].delete();
        credits_given[c] = 0;
        beats_taken[c] = 0;
        for (int w = 0; w < 64; w++)
          wave_count[c][w] = 0;
      end
      for (int e = 0; e < 16; e++) begin
        id_busy[e] = 0;
        id_beats[e] = 0;
      end
      line_pending.delete();
      wide_beat_edge.delete();
      wide_beat_core.delete();
      replacement.reset();
      completed_at_clear = loads_completed;
      requests_at_clear = line_requests;
      tag_errors_expected = 0;
      ctrl = 32'h1;
      inv_addr_lo = 0;
      inv_addr_hi = 0;
    endfunction

    // line data
    function bit [31:0] mix(bit [63:0] value);
      bit [63:0] x;
      x = value ^ 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      return x[31:0];
    endfunction

    // In alternating mode half 1 is the complement of half 0 and every line shares one pattern above its low
    // four bits, so a beat toggles nearly every data bit against the other half of any line.
    function bit [31:0] line_dword(line_t line, int unsigned ver, int index);
      bit [31:0] base;
      if (alternate_data) begin
        base = {28'hAAA_AAAA, 4'(mix({line[41:0], 4'(index & 7), ver[17:0]}))};
        return (index >= 8) ? ~base : base;
      end
      return mix({line[41:0], 4'(index), ver[17:0]});
    endfunction

    function bit [255:0] line_half(line_t line, int unsigned ver, int half);
      bit [255:0] data;
      for (int k = 0; k < 8; k++)
        data[32*k +: 32] = line_dword(line, ver, 8*half + k);
      return data;
    endfunction

    function int unsigned current_version(line_t line);
      return version.exists(line) ? version[line] : 0;
    endfunction

    function int unsigned current_floor(line_t line);
      return floor_version.exists(line) ? floor_version[line] : 0;
    endfunction

    static function int dwords_of(bit [2:0] size);
      return 1 << size;
    endfunction

    static function line_t line_of(bit [47:0] addr);
      return addr[47:6];
    endfunction

    // The rotation uses the address aligned to the load size.
    function bit [255:0] expected_beat(bit [47:0] addr, bit [2:0] size, int beat, line_t line,
                                       int unsigned ver);
      bit [255:0] half_data;
      bit [255:0] rotated;
      int         offset;
      int         half;
      int         n;
      n = dwords_of(size);
      half = (size == 4) ? beat : addr[5];
      offset = (size >= 3) ? 0 : (int'(addr[4:2]) & ~(n - 1));
      half_data = line_half(line, ver, half);
      for (int k = 0; k < 8; k++)
        rotated[32*k +: 32] = half_data[32*((offset + k) % 8) +: 32];
      return rotated;
    endfunction

    // memory changes
    function void change_line(line_t line);
      version[line] = current_version(line) + 1;
    endfunction

    function void invalidate_acknowledged(bit all, line_t line);
      if (all) begin
        foreach (version[l])
          floor_version[l] = version[l];
      end else begin
        floor_version[line] = current_version(line);
      end
    endfunction

    // load acceptance
    function load_t accept(int core, bit [47:0] addr, bit [2:0] size, bit [7:0] dest,
                           bit [5:0] wave, longint edge_number);
      load_t load;
      load.serial = next_serial++;
      load.core = core;
      load.addr = addr;
      load.size = size;
      load.dest = dest;
      load.wave = wave;
      load.accept_edge = edge_number;
      load.floor_version = current_floor(line_of(addr));
      load.beats_seen = 0;
      load.first_beat_edge = -1;
      load.late = 0;
      if (size > 4)
        fail($sformatf("bench sent reserved size %0d on core %0d", size, core));
      if (size == 4 && credit_budget[core] < 2)
        fail($sformatf("bench sent a 16-dword load on core %0d, which gives %0d credits", core,
                       credit_budget[core]));
      outstanding[core].push_back(load);
      wave_count[core][wave]++;
      accepted_waves.push_back(64 * core + int'(wave));
      loads_accepted++;
      return load;
    endfunction

    // Checked after the beats of an edge and before its acceptances, when the counts equal the cache's own after
    // the edge before.
    function void check_outstanding_limit();
      foreach (accepted_waves[i]) begin
        int core;
        int wave;
        core = accepted_waves[i] / 64;
        wave = accepted_waves[i] % 64;
        if (outstanding[core].size() > most_outstanding[core])
          most_outstanding[core] = outstanding[core].size();
        if (wave_count[core][wave] > outstanding_limit)
          fail($sformatf("core %0d: wave %0d has %0d loads outstanding, more than %0d", core, wave,
                         wave_count[core][wave], outstanding_limit));
        if (outstanding[core].size() > outstanding_limit)
          fail($sformatf("core %0d has %0d loads outstanding, more than %0d", core, outstanding[core].size(),
                         outstanding_limit));
      end
      accepted_waves.delete();
    endfunction

    // A beat sampled at edge S was loaded into the port register at edge S-1.
    function int return_beat(int core, longint edge_number, bit [255:0] data, bit [7:0] dest,
                             bit [3:0] count, bit [5:0] wave, bit [4:0] pending,
                             output load_t done);
      int match;
      int last;
      line_t line;
      bit data_ok;
      int expected_pending;
      match = -1;
      done.serial = 0;
      foreach (outstanding[core][q]) begin
        load_t load;
        load = outstanding[core][q];
        if (load.wave != wave)
          continue;
        if (load.beats_seen == 0 && load.dest == dest)
          match = q;
        else if (load.size == 4 && load.beats_seen == 1 && 8'(load.dest + 8) == dest)
          match = q;
        if (match >= 0)
          break;
      end
      if (match < 0) begin
        fail($sformatf("core %0d: beat with no outstanding load (dest %0d wave %0d count %0d)",
                       core, dest, wave, count));
        return 0;
      end

      // Both credits of a 16-dword load are reserved at its grant, before its first beat.
      if (outstanding[core][match].size == 4 && outstanding[core][match].beats_seen == 0 &&
          credits_given[core] - beats_taken[core] < 2)
        fail($sformatf("core %0d: 16-dword load %0d returned while the cache held %0d credits", core,
                       outstanding[core][match].serial, credits_given[core] - beats_taken[core]));

      beats_taken[core]++;
      if (beats_taken[core] > credits_given[core])
        fail($sformatf("core %0d: beat without a credit (%0d beats, %0d credits)", core,
                       beats_taken[core], credits_given[core]));

      begin
        load_t load;
        load = outstanding[core][match];
        line = line_of(load.addr);

        if (count != ((load.size == 4) ? 8 : dwords_of(load.size)))
          fail($sformatf("core %0d: load %0d count %0d, expected %0d", core, load.serial, count,
                         (load.size == 4) ? 8 : dwords_of(load.size)));

        data_ok = 0;
        if (fetched.exists(line)) begin
          foreach (fetched[line][f]) begin
            if (fetched[line][f] >= load.floor_version &&
                data == expected_beat(load.addr, load.size, load.beats_seen, line, fetched[line][f]))
              data_ok = 1;
          end
        end
        if (!data_ok) begin
          int unsigned newest;
          newest = current_version(line);
          if (!fetched.exists(line))
            fail($sformatf("core %0d: load %0d of line %h returned data, but the line was never fetched",
                           core, load.serial, line));
          else
            fail($sformatf("core %0d: load %0d addr %h size %0d beat %0d: data %h, expected %h (version %0d, floor %0d)",
                           core, load.serial, load.addr, load.size, load.beats_seen, data,
                           expected_beat(load.addr, load.size, load.beats_seen, line, newest),
                           newest, load.floor_version));
        end

        if (load.beats_seen == 1 && edge_number != load.first_beat_edge + 1 && !load.late)
          fail($sformatf("core %0d: second beat of load %0d not in the cycle after the first", core,
                         load.serial));

        last = (load.size != 4) || (load.beats_seen == 1);
        expected_pending = wave_count[core][wave] - (last ? 1 : 0);
        if (pending != 5'(expected_pending))
          fail($sformatf("core %0d: wave %0d pending %0d, expected %0d (load %0d beat %0d)", core,
                         wave, pending, expected_pending, load.serial, load.beats_seen));

        last_beat_index = load.beats_seen;
        last_beat_accept_edge = load.accept_edge;
        if (load.beats_seen == 0) begin
          load.first_beat_edge = edge_number;
          note_hit(core, load, edge_number - 1);
        end
        load.beats_seen++;
        outstanding[core][match] = load;
        if (last) begin
          wave_count[core][wave]--;
          loads_completed++;
          done = load;
          outstanding[core].delete(match);
        end
      end
      return 1;
    endfunction

    // Every load ends with a hit, whose tag read came 5 edges before the first beat reached the port register.
    // A one-beat load of line half 1 may instead have joined a 16-dword load of another core as a member with a
    // beat at the second-beat time, one edge later.
    function void note_hit(int core, load_t load, longint port_edge);
      line_t  line;
      longint read_lo;
      line = line_of(load.addr);
      read_lo = port_edge - 5;
      if (load.size == 4) begin
        wide_beat_edge[line] = port_edge;
        wide_beat_core[line] = core;
      end else if (load.addr[5] && wide_beat_edge.exists(line) && wide_beat_edge[line] == port_edge - 1 &&
                   wide_beat_core[line] != core) begin
        read_lo = port_edge - 6;
      end
      replacement.note_hit(line, read_lo, port_edge - 5, load.accept_edge);
    endfunction

    // A line request first shown at edge V was allocated 2 edges after its tag read and by V - 1, and after the
    // last idle edge of the request register. Its tag read came at least 3 edges after the oldest outstanding
    // load of the line was accepted.
    function void request_shown(line_t line, bit [3:0] id, longint shown_edge, longint idle_edge);
      longint read_lo;
      longint oldest;
      oldest = -1;
      foreach (outstanding[c])
        foreach (outstanding[c][q])
          if (line_of(outstanding[c][q].addr) == line && (oldest < 0 || outstanding[c][q].accept_edge < oldest))
            oldest = outstanding[c][q].accept_edge;
      read_lo = idle_edge - 2;
      if (oldest >= 0 && oldest + 3 > read_lo)
        read_lo = oldest + 3;
      replacement.note_request(line, id, read_lo, shown_edge - 3);
    endfunction

    function line_t invalidate_target();
      return {inv_addr_hi[15:0], inv_addr_lo[31:6]};
    endfunction

    // A 16-dword load whose first beat came at edge S must have its second at S+1.
    function void check_second_beats(longint edge_number);
      foreach (outstanding[c]) begin
        foreach (outstanding[c][q]) begin
          if (outstanding[c][q].beats_seen == 1 && outstanding[c][q].first_beat_edge < edge_number &&
              !outstanding[c][q].late) begin
            fail($sformatf("core %0d: second beat of load %0d not in the cycle after its first (edge %0d)", c,
                           outstanding[c][q].serial, outstanding[c][q].first_beat_edge));
            outstanding[c][q].late = 1;
          end
        end
      end
    endfunction

    function void show_outstanding();
      foreach (outstanding[c])
        foreach (outstanding[c][q])
          $display("  core %0d load %0d addr %h size %0d wave %0d accepted at edge %0d, %0d beats seen", c,
                   outstanding[c][q].serial, outstanding[c][q].addr, outstanding[c][q].size,
                   outstanding[c][q].wave, outstanding[c][q].accept_edge, outstanding[c][q].beats_seen);
    endfunction

    function void credit_given(int core);
      credits_given[core]++;
    endfunction

    // A core that gives fewer than 2 credits must never send a 16-dword load.
    function void set_credit_budget(int core, int budget);
      credit_budget[core] = budget;
    endfunction

    function int outstanding_loads();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += outstanding[c].size();
      return total;
    endfunction

    // L2 link
    function void line_request(line_t line, bit [3:0] id);
      if (id_busy[id])
        fail($sformatf("L2 request reuses busy id %0d", id));
      if (line_pending.exists(line) && line_pending[line] > 0)
        fail($sformatf("second line request for line %h while one is outstanding", line));
      id_busy[id] = 1;
      id_line[id] = line;
      id_beats[id] = 0;
      line_pending[line] = line_pending.exists(line) ? line_pending[line] + 1 : 1;
      fetched[line].push_back(current_version(line));
      line_requests++;
    endfunction

    function void fill_beat_sent(bit [3:0] id);
      id_beats[id]++;
      if (id_beats[id] == 2) begin
        id_busy[id] = 0;
        line_pending[id_line[id]]--;
      end
    endfunction

    function bit line_outstanding(line_t line);
      return line_pending.exists(line) && line_pending[line] > 0;
    endfunction

    function int requests_outstanding();
      int total;
      total = 0;
      for (int e = 0; e < 16; e++)
        total += id_busy[e];
      return total;
    endfunction

    // registers
    function void counters_cleared();
      completed_at_clear = loads_completed;
      requests_at_clear = line_requests;
      tag_errors_expected = 0;
    endfunction

    function bit [31:0] expected_hit_count();
      return 32'(loads_completed - completed_at_clear);
    endfunction

    function bit [31:0] expected_miss_count();
      return 32'(line_requests - requests_at_clear);
    endfunction

    function bit listed(bit [7:0] address);
      return address[1:0] == 0 && address <= 8'h1C;
    endfunction

    function void register_written(bit [7:0] address, bit [31:0] value);
      case (address)
        8'h04: ctrl = value & 32'h3;
        8'h08: inv_addr_lo = value & 32'hFFFF_FFC0;
        8'h0C: inv_addr_hi = value & 32'h0000_FFFF;
        default: ;
      endcase
    endfunction

    // Value a quiet cache must read back; the counters need the caller's range check
    // while traffic runs.
    function bit [31:0] expected_read(bit [7:0] address);
      case (address)
        8'h00: return 32'h5DC0_0100;
        8'h04: return ctrl;
        8'h08: return inv_addr_lo;
        8'h0C: return inv_addr_hi;
        8'h10: return 0;
        8'h14: return expected_hit_count();
        8'h18: return expected_miss_count();
        8'h1C: return 32'(tag_errors_expected);
        default: return 0;
      endcase
    endfunction

  endclass

endpackage
