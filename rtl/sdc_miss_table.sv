// Miss table: sixteen outstanding line requests to the L2.
//
// While a lookup is at the tag read stage we match its line against the entries and choose a free entry and a victim
// way, all from registers, and hold the result beside the compare register. In the cycle after the compare the
// outcome of a miss is decided from those registers: join a matching entry, allocate one, or park when there is no
// free entry or way. An entry wakes its waiters after its tag write, stays matchable two more cycles, and is freed
// once every waiter has passed the compare again. While any load is parked, only the oldest parked load of the core
// that holds the allocation token may allocate, and the token moves round robin over the cores with parked loads
// each time its owner is served. Invalidate commands walk the valid bits and mark entries.
module sdc_miss_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,

  input  logic [1:0][41:0]      read_line,
  input  logic [1:0][3:0]       read_valid_ways,
  input  logic [1:0][2:0]       read_lru,

  input  logic [1:0]            compare_lookup,
  input  logic [1:0]            compare_hit,
  input  logic [1:0][41:0]      compare_line,
  input  logic [1:0][3:0]       compare_member,
  input  logic [1:0][3:0]       compare_counted,
  input  logic [1:0][3:0][3:0]  compare_wait_entry,
  input  logic [1:0][3:0]       compare_owner,
  input  logic [1:0][2:0]       hit_count,
  input  logic [1:0][2:0]       error_count,

  output logic [3:0][1:0]       outcome_valid,
  output logic [1:0][1:0]       outcome_kind,
  output logic [1:0][3:0]       outcome_entry,
  output logic [1:0]            victim_clear,
  output logic [1:0][1:0]       victim_way,
  output logic [1:0]            release_valid,
  output logic [1:0][5:0]       release_set,
  output logic [1:0][1:0]       release_way,
  output logic [1:0]            walk_valid,
  output logic [5:0]            walk_set,
  output logic [1:0][3:0]       walk_keep,
  input  logic [1:0]            install_valid,
  input  logic [1:0][3:0]       install_entry,
  output logic [15:0]           wake,
  output logic [3:0]            token,
  input  logic [3:0]            starved,

  output logic                  l2_req_valid,
  output logic [41:0]           l2_req_addr,
  output logic [3:0]            l2_req_id,
  input  logic                  l2_req_ready,

  output logic [15:0][41:0]     entry_line,
  output logic [15:0][1:0]      entry_way,

  input  logic                  command_valid,
  input  logic                  command_all,
  input  logic [41:0]           command_line,
  output logic                  command_ready,
  output logic                  command_done,

  output logic [3:0]            hit_add,
  output logic                  miss_add,
  output logic [3:0]            tag_error_add
);

  localparam logic [1:0] OUTCOME_HIT = 2'd0;
  localparam logic [1:0] OUTCOME_WAIT = 2'd1;
  localparam logic [1:0] OUTCOME_REPLAY = 2'd2;
  localparam logic [1:0] OUTCOME_PARK = 2'd3;

  localparam logic [1:0] COMMAND_IDLE = 2'd0;
  localparam logic [1:0] COMMAND_WALK = 2'd1;
  localparam logic [1:0] COMMAND_DRAIN = 2'd2;

  function automatic logic [3:0] lowest(input logic [15:0] vector);
    logic [3:0] index;

    index = '0;
    for (int e = 15; e >= 0; e--) begin
      if (vector[e]) begin
        index = 4'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] highest(input logic [15:0] vector);
    logic [3:0] index;

    index = '0;
    for (int e = 0; e < 16; e++) begin
      if (vector[e]) begin
        index = 4'(e);
      end
    end
    return index;
  endfunction

  // at least two bits set, from pairs within and across groups of four
  function automatic logic several(input logic [15:0] vector);
    logic [3:0] any;
    logic       pair;

    pair = 1'b0;
    for (int g = 0; g < 4; g++) begin
      any[g] = |vector[4 * g +: 4];
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          pair = pair | (vector[4 * g + a] & vector[4 * g + b]);
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        pair = pair | (any[a] & any[b]);
      end
    end
    return pair;
  endfunction

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    logic [1:0] index;

    index = '0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        index = 2'(w);
      end
    end
    return index;
  endfunction

  // entries
  logic [15:0]      valid;
  logic [15:0][1:0] way;
  logic [15:0]      sent;
  logic [15:0]      filled;
  logic [15:0]      filled_one;
  logic [15:0]      filled_two;
  logic [15:0][5:0] waiters;
  logic [15:0]      marked;

  assign entry_way = way;

  // lookup information held beside the compare register
  logic [1:0]      found_match;
  logic [1:0][3:0] match_entry;
  logic [1:0]      match_filled;
  logic [1:0]      victim_ok;
  logic [1:0][1:0] victim_choice;
  logic [1:0]      free_ok;
  logic [1:0][3:0] free_entry;

  // outcome of the compared lookups
  logic [1:0] allocate;
  logic [1:0] owner_lookup;
  logic       token_active;

  assign token_active = |starved;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic miss;

      miss = compare_lookup[h] & ~compare_hit[h];
      owner_lookup[h] = compare_lookup[h] & |(compare_member[h] & compare_owner[h] & token);
      allocate[h] = miss & ~found_match[h] & free_ok[h] & victim_ok[h] & (~token_active | owner_lookup[h]);
      victim_clear[h] = allocate[h];
      victim_way[h] = victim_choice[h];

      if (compare_hit[h]) begin
        outcome_kind[h] = OUTCOME_HIT;
        outcome_entry[h] = '0;
      end else if (found_match[h]) begin
        outcome_kind[h] = match_filled[h] ? OUTCOME_REPLAY : OUTCOME_WAIT;
        outcome_entry[h] = match_entry[h];
      end else if (allocate[h]) begin
        outcome_kind[h] = OUTCOME_WAIT;
        outcome_entry[h] = free_entry[h];
      end else begin
        outcome_kind[h] = OUTCOME_PARK;
        outcome_entry[h] = '0;
      end

      for (int c = 0; c < 4; c++) begin
        outcome_valid[c][h] = compare_lookup[h] & compare_member[h][c];
      end
    end
  end

  // match, victim and entry choice for the lookups at the tag read stage
  logic [15:0] free_mask;

  always_comb begin
    free_mask = ~valid;
    for (int h = 0; h < 2; h++) begin
      if (allocate[h]) begin
        free_mask[free_entry[h]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_ok[0] <= |free_mask;
    free_ok[1] <= several(free_mask);
    free_entry[0] <= lowest(free_mask);
    free_entry[1] <= highest(free_mask);

    for (int h = 0; h < 2; h++) begin
      logic [15:0] match_vector;
      logic [15:0] set_vector;
      logic [3:0]  reserved;
      logic [3:0]  available;
      logic [3:0]  empty;
      logic [1:0]  lru_way;
      logic        same_line;
      logic        same_set;

      for (int e = 0; e < 16; e++) begin
        match_vector[e] = valid[e] & ~filled_two[e] & (entry_line[e] == read_line[h]);
        set_vector[e] = valid[e] & (entry_line[e][6:0] == read_line[h][6:0]);
      end

      // Bypass: the previous lookup of this half allocates at this edge, which the entries do not show yet.
      same_line = allocate[h] && compare_line[h] == read_line[h];
      same_set = allocate[h] && compare_line[h][6:0] == read_line[h][6:0];

      found_match[h] <= |match_vector | same_line;
      match_entry[h] <= same_line ? free_entry[h] : lowest(match_vector);
      match_filled[h] <= ~same_line & |(match_vector & filled);

      reserved = '0;
      for (int e = 0; e < 16; e++) begin
        if (set_vector[e]) begin
          reserved[way[e]] = 1'b1;
        end
      end
      if (same_set) begin
        reserved[victim_choice[h]] = 1'b1;
      end

      // invalid way first, then the pseudo-LRU way, then any way no entry holds
      available = ~reserved;
      empty = available & ~read_valid_ways[h];
      lru_way = read_lru[h][0] ? {1'b1, read_lru[h][2]} : {1'b0, read_lru[h][1]};
      victim_ok[h] <= |available;
      if (|empty) begin
        victim_choice[h] <= lowest_way(empty);
      end else if (available[lru_way]) begin
        victim_choice[h] <= lru_way;
      end else begin
        victim_choice[h] <= lowest_way(available);
      end
    end
  end

  // Waiter counts
  // Gains and losses of each entry are summed apart and meet in one add at the end, to keep the carry chains short.
  logic [1:0][2:0]  member_total;
  logic [1:0][15:0] waits_on;
  logic [15:0][5:0] waiters_next;
  logic [15:0]      waiters_underflow;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      member_total[h] = 3'(compare_member[h][0]) + 3'(compare_member[h][1]) + 3'(compare_member[h][2])
                      + 3'(compare_member[h][3]);
      for (int e = 0; e < 16; e++) begin
        waits_on[h][e] = compare_lookup[h] && !compare_hit[h] && outcome_kind[h] == OUTCOME_WAIT
                      && outcome_entry[h] == 4'(e);
      end
    end

    for (int e = 0; e < 16; e++) begin
      logic [1:0][3:0] leaving;
      logic [3:0]      gain;
      logic [3:0]      loss;

      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 4; c++) begin
          leaving[h][c] = compare_lookup[h] && compare_member[h][c] && compare_counted[h][c]
                       && compare_wait_entry[h][c] == 4'(e);
        end
      end
      gain = (waits_on[0][e] ? 4'(member_total[0]) : 4'd0) + (waits_on[1][e] ? 4'(member_total[1]) : 4'd0);
      loss = (4'(leaving[0][0]) + 4'(leaving[0][1])) + (4'(leaving[0][2]) + 4'(leaving[0][3]))
           + (4'(leaving[1][0]) + 4'(leaving[1][1])) + (4'(leaving[1][2]) + 4'(leaving[1][3]));
      waiters_next[e] = waiters[e] + 6'(gain) - 6'(loss);
      waiters_underflow[e] = 7'(waiters[e]) + 7'(gain) < 7'(loss);
    end
  end

  // Release of one finished entry a cycle
  // A marked entry's way is cleared in the tag pipeline one edge after the entry is freed, from registers. A
  // load that hits the way in between was accepted before the command's acknowledge.
  logic [15:0] finished;
  logic        release_any;
  logic [3:0]  release_entry;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      finished[e] = valid[e] & filled_two[e] & (waiters[e] == 6'd0);
    end
    release_any = |finished;
    release_entry = lowest(finished);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        release_valid[h] <= release_any & marked[release_entry] & (entry_line[release_entry][0] == h[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      release_set[h] <= entry_line[release_entry][6:1];
      release_way[h] <= way[release_entry];
    end
  end

  // wake-up, the cycle after the tag write
  assign wake = valid & filled & ~filled_one;

  // Allocation token
  // The token moves on when its owner has been served or its core has no parked load left, to the next core
  // round robin that has one, and stays where it is while no core has a parked load.
  logic       token_move;
  logic [3:0] token_next;

  always_comb begin
    logic found;

    token_move = ~|(starved & token);
    for (int h = 0; h < 2; h++) begin
      token_move = token_move | (owner_lookup[h] & outcome_kind[h] != OUTCOME_PARK);
    end

    token_next = token;
    found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      logic [3:0] rotated;

      rotated = 4'({token, token} >> (4 - k));
      if (!found && |(rotated & starved)) begin
        token_next = rotated;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= 4'b0001;
    end else if (token_move) begin
      token <= token_next;
    end
  end

  // L2 request, held until taken
  // The register loads only while it is empty, so l2_req_ready reaches nothing but the valid bit and the
  // transfer flag. It stays empty for the cycle after a transfer, which still sends a line every second cycle,
  // as fast as the fill link brings lines back.
  logic [15:0] unsent;
  logic        request_load;
  logic        request_taken;

  assign unsent = valid & ~sent;
  assign request_load = ~l2_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      l2_req_valid <= l2_req_valid ? ~l2_req_ready : |unsent;
      request_taken <= l2_req_valid & l2_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      l2_req_addr <= entry_line[lowest(unsent)];
      l2_req_id <= lowest(unsent);
    end
  end

  // command engine
  logic [1:0] command_state;
  logic       walk_all;
  logic [1:0] walk_halves;
  logic [5:0] walk_index;

  assign command_ready = command_state == COMMAND_IDLE;

  // Walk register
  // Each row of the walk is registered before it reaches the valid bits at the far end. The ways that it keeps
  // are then one cycle old, which is safe: an entry allocated meanwhile has already cleared its way, and one
  // freed meanwhile either cleared its way itself or holds a line fetched after the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        walk_valid[h] <= command_state == COMMAND_WALK && walk_halves[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_set <= walk_index;
    for (int h = 0; h < 2; h++) begin
      walk_keep[h] <= '0;
      for (int e = 0; e < 16; e++) begin
        if (valid[e] && entry_line[e][6:0] == {walk_index, h[0]}) begin
          walk_keep[h][way[e]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_valid) begin
            command_state <= COMMAND_WALK;
          end
        end
        COMMAND_WALK: begin
          if (!walk_all || walk_index == 6'd63) begin
            command_state <= COMMAND_DRAIN;
          end
        end
        default: begin
          if (!(|(valid & marked))) begin
            command_state <= COMMAND_IDLE;
            command_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_IDLE) begin
      walk_all <= command_all;
      walk_halves <= command_all ? 2'b11 : {command_line[0], ~command_line[0]};
      walk_index <= command_all ? 6'd0 : command_line[6:1];
    end else if (command_state == COMMAND_WALK) begin
      walk_index <= walk_index + 6'd1;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      filled <= '0;
      filled_one <= '0;
      filled_two <= '0;
      waiters <= '0;
      marked <= '0;
      sent <= '0;
    end else begin
      filled_one <= filled;
      filled_two <= filled_one;
      waiters <= waiters_next;

      if (command_ready && command_valid) begin
        for (int e = 0; e < 16; e++) begin
          if (command_all || entry_line[e] == command_line) begin
            marked[e] <= valid[e];
          end
        end
      end

      if (request_load && |unsent) begin
        sent[lowest(unsent)] <= 1'b1;
      end

      for (int h = 0; h < 2; h++) begin
        if (install_valid[h]) begin
          filled[install_entry[h]] <= 1'b1;
        end
      end

      if (release_any) begin
        valid[release_entry] <= 1'b0;
        marked[release_entry] <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (allocate[h]) begin
          valid[free_entry[h]] <= 1'b1;
          sent[free_entry[h]] <= 1'b0;
          filled[free_entry[h]] <= 1'b0;
          filled_one[free_entry[h]] <= 1'b0;
          filled_two[free_entry[h]] <= 1'b0;
          marked[free_entry[h]] <= 1'b0;
        end
      end
    end
  end

  // Line and way
  // Only the allocation of an entry writes them, so each entry is clocked only then.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        gated_clk;
    logic        entry_write;
    logic [41:0] line;
    logic [1:0]  fill_way;

    assign entry_write = allocate[0] && free_entry[0] == 4'(e)
                      || allocate[1] && free_entry[1] == 4'(e);

    sdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int h = 0; h < 2; h++) begin
        if (allocate[h] && free_entry[h] == 4'(e)) begin
          line <= compare_line[h];
          fill_way <= victim_choice[h];
        end
      end
    end

    assign entry_line[e] = line;
    assign way[e] = fill_way;
  end

  // event counts
  assign hit_add = 4'(hit_count[0]) + 4'(hit_count[1]);
  assign tag_error_add = 4'(error_count[0]) + 4'(error_count[1]);
  assign miss_add = request_taken;

  // invariants
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(allocate[0] && allocate[1] && free_entry[0] == free_entry[1]));
      for (int h = 0; h < 2; h++) begin
        assert (!allocate[h] || !valid[free_entry[h]]);
        assert (!install_valid[h] || (valid[install_entry[h]] && !filled[install_entry[h]]));
      end
      assert (waiters_underflow == '0);
      assert ($onehot(token));
    end
  end

endmodule
