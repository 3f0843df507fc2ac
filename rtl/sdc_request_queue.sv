// Request queue of one core.
//
// Every accepted load gets an entry that it keeps until it has hit. Each cycle the queue offers its oldest ready
// entry for each tag half to the arbiter, woken entries ahead of the others. The arbiter's grant is registered here
// and marks the entry one edge later. A granted entry waits for its lookup's outcome, which either frees it, makes it
// wait on its line's miss-table entry until that entry's fill wakes it, makes it ready again at once, or parks it
// when the miss table had no entry or way for it. Parked entries sleep until this core holds the miss table's
// allocation token, and then only the oldest of them looks up again, behind the woken entries.
module sdc_request_queue #(
  parameter int REQ_QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic [47:0]      req_addr,
  input  logic [2:0]       req_size,
  input  logic [7:0]       req_dest,
  input  logic [5:0]       req_wave,
  output logic             req_ready,
  output logic             accepted,

  output logic [1:0]       pick_valid,
  output logic [1:0]       pick_repeat,
  output logic [1:0]       pick_long,
  output logic [1:0][3:0]  pick_index,
  output logic [1:0][41:0] pick_line,
  output logic [1:0]       pick_half,
  output logic [1:0][2:0]  pick_offset,
  output logic [1:0][2:0]  pick_size,
  output logic [1:0][7:0]  pick_dest,
  output logic [1:0][5:0]  pick_wave,
  output logic [1:0]       pick_counted,
  output logic [1:0][3:0]  pick_wait_entry,
  output logic [1:0]       pick_owner,

  input  logic [1:0]       grant,

  input  logic [1:0]       outcome_valid,
  input  logic [1:0][3:0]  outcome_index,
  input  logic [1:0][1:0]  outcome_kind,
  input  logic [1:0][3:0]  outcome_entry,
  input  logic [15:0]      wake,
  input  logic             token,
  output logic             starved
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  localparam logic [1:0] OUTCOME_HIT = 2'd0;
  localparam logic [1:0] OUTCOME_WAIT = 2'd1;
  localparam logic [1:0] OUTCOME_PARK = 2'd3;

  // entry control
  logic [DEPTH-1:0][1:0] state;
  logic [DEPTH-1:0]      woken;
  logic [DEPTH-1:0]      counted;
  logic [DEPTH-1:0][3:0] wait_entry;
  logic [DEPTH-1:0]      parked;
  logic [DEPTH-1:0]      owner;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  // entry payload
  logic [DEPTH-1:0][41:0] line;
  logic [DEPTH-1:0]       half;
  logic [DEPTH-1:0][2:0]  offset;
  logic [DEPTH-1:0][2:0]  size;
  logic [DEPTH-1:0][7:0]  dest;
  logic [DEPTH-1:0][5:0]  wave;

  // next control state
  logic [DEPTH-1:0][1:0] state_next;
  logic [DEPTH-1:0]      woken_next;
  logic [DEPTH-1:0]      counted_next;
  logic [DEPTH-1:0][3:0] wait_entry_next;
  logic [DEPTH-1:0]      parked_next;

  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] next_entry;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] free_next;

  // Allocation
  // The clock gate of the lowest free entry opens from the entry states and not from req_valid, because the
  // gate sees its clock early and the port arrives too late for it. The payload follows the port until a load
  // is accepted.
  always_comb begin
    logic found;

    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = state[i] == FREE;
      next_entry[i] = free[i] & ~found;
      found = found | free[i];
    end
  end

  assign allocate = {DEPTH{accepted}} & next_entry;

  assign accepted = req_valid & req_ready;

  // offset within the half, with the bits below the size cleared
  logic [2:0] request_offset;

  always_comb begin
    case (req_size)
      3'd0:    request_offset = req_addr[4:2];
      3'd1:    request_offset = {req_addr[4:3], 1'b0};
      3'd2:    request_offset = {req_addr[4], 2'b0};
      default: request_offset = 3'd0;
    endcase
  end

  // payload of the next entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_payload
    logic        gated_clk;
    logic [41:0] entry_line;
    logic        entry_half;
    logic [2:0]  entry_offset;
    logic [2:0]  entry_size;
    logic [7:0]  entry_dest;
    logic [5:0]  entry_wave;

    sdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(next_entry[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_line <= req_addr[47:6];
      entry_half <= req_addr[5] & (req_size != 3'd4);
      entry_offset <= request_offset;
      entry_size <= req_size;
      entry_dest <= req_dest;
      entry_wave <= req_wave;
    end

    assign line[i] = entry_line;
    assign half[i] = entry_half;
    assign offset[i] = entry_offset;
    assign size[i] = entry_size;
    assign dest[i] = entry_dest;
    assign wave[i] = entry_wave;
  end

  // Grant register
  // The grant comes from the middle of the die, so it is registered here before it marks the entry. The pick
  // register of the next cycle may still show that entry, and the arbiter drops it by pick_repeat.
  logic [1:0]            granted;
  logic [1:0][3:0]       granted_index;
  logic [1:0][DEPTH-1:0] granted_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    granted_index <= pick_index;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < DEPTH; i++) begin
        granted_entry[h][i] = granted[h] && granted_index[h] == 4'(i);
      end
    end
  end

  // entry transitions
  always_comb begin
    state_next = state;
    woken_next = woken;
    counted_next = counted;
    wait_entry_next = wait_entry;
    parked_next = parked;

    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        state_next[i] = READY;
        woken_next[i] = 1'b0;
        counted_next[i] = 1'b0;
        parked_next[i] = 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (granted_entry[h][i]) begin
          state_next[i] = FLIGHT;
        end

        if (outcome_valid[h] && outcome_index[h] == 4'(i)) begin
          woken_next[i] = 1'b1;
          counted_next[i] = 1'b0;
          parked_next[i] = 1'b0;
          if (outcome_kind[h] == OUTCOME_HIT) begin
            state_next[i] = FREE;
          end else if (outcome_kind[h] == OUTCOME_WAIT) begin
            // A wake-up in the same cycle would otherwise be lost.
            state_next[i] = wake[outcome_entry[h]] ? READY : WAIT;
            woken_next[i] = wake[outcome_entry[h]];
            counted_next[i] = 1'b1;
            wait_entry_next[i] = outcome_entry[h];
          end else if (outcome_kind[h] == OUTCOME_PARK) begin
            state_next[i] = WAIT;
            woken_next[i] = 1'b0;
            parked_next[i] = 1'b1;
          end else begin
            state_next[i] = READY;
          end
        end
      end

      if (state[i] == WAIT && !parked[i] && wake[wait_entry[i]]) begin
        state_next[i] = READY;
        woken_next[i] = 1'b1;
      end

      // The owner is not woken, so it never goes ahead of the waiters whose lookups free what it needs.
      if (state[i] == WAIT && owner[i]) begin
        state_next[i] = READY;
      end
    end
  end

  // Token owner: the oldest parked entry, while this core holds the token
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic parked_older;

      parked_older = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        parked_older = parked_older | (parked[j] & older[j][i]);
      end
      owner[i] = token & parked[i] & ~parked_older;
    end
  end

  // Free entries after the edge
  // Only an acceptance takes an entry and only a hit frees one, so the grant stays off this path.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      released[i] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        released[i] = released[i]
                    | (outcome_valid[h] && outcome_kind[h] == OUTCOME_HIT && outcome_index[h] == 4'(i));
      end
      free_next[i] = (free[i] & ~allocate[i]) | released[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      parked <= '0;
      starved <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      state <= state_next;
      parked <= parked_next;
      starved <= |parked;
      req_ready <= |free_next;
    end
  end

  always_ff @(posedge clk) begin
    woken <= woken_next;
    counted <= counted_next;
    wait_entry <= wait_entry_next;
  end

  // age order: older[j][i] is set when entry j was accepted before entry i
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        for (int j = 0; j < DEPTH; j++) begin
          older[i][j] <= 1'b0;
          older[j][i] <= j != i;
        end
      end
    end
  end

  // oldest eligible entry of each half, woken first
  logic [1:0][DEPTH-1:0] candidate;
  logic [1:0][DEPTH-1:0] select;
  logic [1:0][DEPTH-1:0] pick_select;

  always_ff @(posedge clk) begin
    pick_select <= select;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [DEPTH-1:0] eligible;
      logic [DEPTH-1:0] eligible_woken;

      for (int i = 0; i < DEPTH; i++) begin
        eligible[i] = state[i] == READY && line[i][0] == h[0] && !granted_entry[0][i] && !granted_entry[1][i];
        eligible_woken[i] = eligible[i] & woken[i];
      end
      candidate[h] = (|eligible_woken) ? eligible_woken : eligible;

      for (int i = 0; i < DEPTH; i++) begin
        logic blocked;

        blocked = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          blocked = blocked | (candidate[h][j] & older[j][i]);
        end
        select[h][i] = candidate[h][i] & ~blocked;
      end
    end
  end

  // pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pick_valid[h] <= |candidate[h];
      end
    end
  end

  // the pick shows the same entry as in the cycle before
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pick_repeat[h] <= |(select[h] & pick_select[h]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [3:0]  index;
      logic [41:0] select_line;
      logic        select_half;
      logic [2:0]  select_offset;
      logic [2:0]  select_size;
      logic [7:0]  select_dest;
      logic [5:0]  select_wave;
      logic        select_counted;
      logic [3:0]  select_wait_entry;
      logic        select_owner;

      index = '0;
      select_line = '0;
      select_half = 1'b0;
      select_offset = '0;
      select_size = '0;
      select_dest = '0;
      select_wave = '0;
      select_counted = 1'b0;
      select_wait_entry = '0;
      select_owner = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (select[h][i]) begin
          index = index | 4'(i);
          select_line = select_line | line[i];
          select_half = select_half | half[i];
          select_offset = select_offset | offset[i];
          select_size = select_size | size[i];
          select_dest = select_dest | dest[i];
          select_wave = select_wave | wave[i];
          select_counted = select_counted | counted[i];
          select_wait_entry = select_wait_entry | wait_entry[i];
          select_owner = select_owner | owner[i];
        end
      end

      pick_index[h] <= index;
      pick_line[h] <= select_line;
      pick_half[h] <= select_half;
      pick_offset[h] <= select_offset;
      pick_size[h] <= select_size;
      pick_long[h] <= select_size == 3'd4;
      pick_dest[h] <= select_dest;
      pick_wave[h] <= select_wave;
      pick_counted[h] <= select_counted;
      pick_wait_entry[h] <= select_wait_entry;
      pick_owner[h] <= select_owner;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int h = 0; h < 2; h++) begin
        assert (!grant[h] || pick_valid[h]);
        assert (!granted[h] || state[granted_index[h]] == READY);
        assert (!outcome_valid[h] || state[outcome_index[h]] == FLIGHT);
      end
      assert (!accepted || |free);
      assert ($onehot0(owner));
    end
  end

endmodule
