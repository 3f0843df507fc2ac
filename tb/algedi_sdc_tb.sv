// Self-checking top-level testbench of algedi_sdc

`timescale 1ns/1ps

module algedi_sdc_tb #(
  parameter int REQ_QUEUE_DEPTH = 4
);

  import sdc_reference_pkg::*;

  typedef struct {
    bit [47:0] addr;
    bit [2:0]  size;
    bit [5:0]  wave;
    longint    not_before;
    bit        force_valid;
    int        phase;
  } request_t;

  typedef struct {
    bit [3:0]    id;
    bit          beat;
    line_t       line;
    int unsigned version;
    longint      due;
  } fill_t;

  // clocks
  real period_ns;
  real skew;
  bit  core_clk;
  bit  reg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    skew = period_ns / 8.0;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts off a core edge, so their edges drift through every phase.
  initial begin
    reg_clk = 0;
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // design under test
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        test_mode;

  logic        req_valid  [4];
  logic [47:0] req_addr   [4];
  logic [2:0]  req_size   [4];
  logic [7:0]  req_dest   [4];
  logic [5:0]  req_wave   [4];
  logic        ret_credit [4];
  wire         req_ready  [4];
  wire         ret_valid  [4];
  wire [255:0] ret_data   [4];
  wire [7:0]   ret_dest   [4];
  wire [3:0]   ret_count  [4];
  wire [5:0]   ret_wave   [4];
  wire [4:0]   ret_pending[4];

  logic        next_req_valid  [4];
  logic [47:0] next_req_addr   [4];
  logic [2:0]  next_req_size   [4];
  logic [7:0]  next_req_dest   [4];
  logic [5:0]  next_req_wave   [4];
  logic        next_ret_credit [4];
  logic        next_l2_req_ready;
  logic        next_l2_fill_valid;
  logic [3:0]  next_l2_fill_id;
  logic        next_l2_fill_beat;
  logic [255:0] next_l2_fill_data;

  wire         l2_req_valid;
  wire [41:0]  l2_req_addr;
  wire [3:0]   l2_req_id;
  logic        l2_req_ready;
  logic        l2_fill_valid;
  logic [3:0]  l2_fill_id;
  logic        l2_fill_beat;
  logic [255:0] l2_fill_data;
  wire         l2_fill_credit;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  wire [15:0]  scan_out;

  // A netlist has no parameters, so the runs of the design file leave the depth as delivered. An RTL build
  // defines QUEUE_DEPTH_OVERRIDE to give the design the bench's depth.
`ifdef QUEUE_DEPTH_OVERRIDE
  algedi_sdc #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) dut (
`else
  algedi_sdc dut (
`endif
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .core0_req_valid   (req_valid[0]),
    .core0_req_addr    (req_addr[0]),
    .core0_req_size    (req_size[0]),
    .core0_req_dest    (req_dest[0]),
    .core0_req_wave    (req_wave[0]),
    .core0_req_ready   (req_ready[0]),
    .core0_ret_valid   (ret_valid[0]),
    .core0_ret_data    (ret_data[0]),
    .core0_ret_dest    (ret_dest[0]),
    .core0_ret_count   (ret_count[0]),
    .core0_ret_wave    (ret_wave[0]),
    .core0_ret_pending (ret_pending[0]),
    .core0_ret_credit  (ret_credit[0]),
    .core1_req_valid   (req_valid[1]),
    .core1_req_addr    (req_addr[1]),
    .core1_req_size    (req_size[1]),
    .core1_req_dest    (req_dest[1]),
    .core1_req_wave    (req_wave[1]),
    .core1_req_ready   (req_ready[1]),
    .core1_ret_valid   (ret_valid[1]),
    .core1_ret_data    (ret_data[1]),
    .core1_ret_dest    (ret_dest[1]),
    .core1_ret_count   (ret_count[1]),
    .core1_ret_wave    (ret_wave[1]),
    .core1_ret_pending (ret_pending[1]),
    .core1_ret_credit  (ret_credit[1]),
    .core2_req_valid   (req_valid[2]),
    .core2_req_addr    (req_addr[2]),
    .core2_req_size    (req_size[2]),
    .core2_req_dest    (req_dest[2]),
    .core2_req_wave    (req_wave[2]),
    .core2_req_ready   (req_ready[2]),
    .core2_ret_valid   (ret_valid[2]),
    .core2_ret_data    (ret_data[2]),
    .core2_ret_dest    (ret_dest[2]),
    .core2_ret_count   (ret_count[2]),
    .core2_ret_wave    (ret_wave[2]),
    .core2_ret_pending (ret_pending[2]),
    .core2_ret_credit  (ret_credit[2]),
    .core3_req_valid   (req_valid[3]),
    .core3_req_addr    (req_addr[3]),
    .core3_req_size    (req_size[3]),
    .core3_req_dest    (req_dest[3]),
    .core3_req_wave    (req_wave[3]),
    .core3_req_ready   (req_ready[3]),
    .core3_ret_valid   (ret_valid[3]),
    .core3_ret_data    (ret_data[3]),
    .core3_ret_dest    (ret_dest[3]),
    .core3_ret_count   (ret_count[3]),
    .core3_ret_wave    (ret_wave[3]),
    .core3_ret_pending (ret_pending[3]),
    .core3_ret_credit  (ret_credit[3]),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_ready      (l2_req_ready),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_credit    (l2_fill_credit),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  sdc_reference_model model;
  string  test_name;
  int     seed;
  longint edge_count;
  longint edge_limit;
  longint last_progress;

  // core agents
  request_t  load_queue[4][$];
  bit        offering[4];
  bit [7:0]  offer_dest[4];
  bit        dest_busy[4][256];
  int        valid_pct[4];
  int        credit_budget[4];
  int        credit_delay_max[4];
  longint    credit_due[4][$];
  bit        credit_hold[4];
  longint    credit_edges[4][$];
  bit        credits_started;
  bit        probe_in_reset;
  longint    last_latency;
  longint    max_load_latency[4];
  int unsigned accept_serials[4][$];
  longint    accept_edge_of[int unsigned];
  longint    finish_edge[int unsigned];
  longint    first_open_edge;
  longint    first_accept_after_reset[4];
  realtime   reg_raised_time;
  longint    reg_raised_edge;
  longint    beats_seen[4];
  longint    dwords_seen[4];
  int        pending_watch[4];
  bit [4:0]  pending_log[4][$];
  longint    window_dwords;
  bit        window_open;
  longint    window_accepts;
  longint    window_requests;
  longint    window_fill_beats;
  longint    window_beats;
  longint    window_toggles;
  longint    window_flat_beats;
  longint    window_fill_busy;

  // L2 agent
  int          l2_ready_pct;
  int          l2_latency_min;
  int          l2_latency_max;
  int          l2_fill_gap_pct;
  int          l2_beat_gap_max;
  int          l2_credits;
  bit          l2_hold_all;
  bit          hold_line[line_t];
  fill_t       fills[$];
  fill_t       forced_order[$];
  int unsigned requests_of_line[line_t];
  bit [3:0]    id_of_line[line_t];
  longint      request_edge_of[line_t];
  longint      last_request_edge;
  longint      beat_edge[bit [42:0]];
  longint      fill_credit_edges[$];
  longint      l2_requests_seen;
  bit          l2_prev_stalled;
  bit          l2_prev_shown;
  longint      l2_idle_edge;
  bit [41:0]   l2_prev_addr;
  bit [3:0]    l2_prev_id;

  // reset tracking
  int        core_low_edges;
  int        core_high_edges;
  bit        core_reset_seen;
  int        reg_low_edges;
  bit        reg_reset_seen;
  bit        reg_prev_ack;
  bit        reg_prev_req;
  realtime   core_reset_fall_time;
  realtime   core_reset_rise_time;

  // return-port hold check
  bit [255:0] held_data   [4];
  bit [7:0]   held_dest   [4];
  bit [3:0]   held_count  [4];
  bit [5:0]   held_wave   [4];
  bit [4:0]   held_pending[4];
  bit         held_known  [4];

  function automatic line_t make_line(longint tag, int set);
    line_t line;
    line = {35'(tag), 7'(set)};
    return line;
  endfunction

  function automatic bit [47:0] line_address(line_t line);
    return {line, 6'b0};
  endfunction

  // Bits below the load size are ignored, so random ones are sent.
  function automatic bit [47:0] load_address(line_t line, int dword, bit [2:0] size);
    bit [47:0] addr;
    int        junk;
    junk = $urandom;
    addr = {line, 4'(dword), 2'(junk)};
    case (size)
      3'd1: addr[2] = junk[2];
      3'd2: addr[3:2] = junk[3:2];
      3'd3: addr[4:2] = junk[4:2];
      3'd4: addr[5:2] = junk[5:2];
      default: ;
    endcase
    return addr;
  endfunction

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // dest allocation
  function automatic bit allocate_dest(int core, bit [2:0] size, output bit [7:0] dest);
    int start;
    start = $urandom_range(255);
    for (int k = 0; k < 256; k++) begin
      bit [7:0] d;
      d = 8'(start + k);
      if (!dest_busy[core][d] && (size != 4 || !dest_busy[core][8'(d + 8)])) begin
        dest_busy[core][d] = 1;
        if (size == 4)
          dest_busy[core][8'(d + 8)] = 1;
        dest = d;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void release_dest(int core, bit [2:0] size, bit [7:0] dest);
    dest_busy[core][dest] = 0;
    if (size == 4)
      dest_busy[core][8'(dest + 8)] = 0;
  endfunction

  function automatic void clear_agents();
    for (int c = 0; c < 4; c++) begin
      load_queue[c].delete();
      credit_due[c].delete();
      credit_hold[c] = 0;
      credit_edges[c].delete();
      offering[c] = 0;
      for (int d = 0; d < 256; d++)
        dest_busy[c][d] = 0;
    end
    fills.delete();
    forced_order.delete();
    fill_credit_edges.delete();
    l2_credits = 4;
    l2_prev_stalled = 0;
    l2_prev_shown = 0;
  endfunction

  function automatic void schedule_fill(bit [3:0] id, line_t line, int unsigned ver);
    fill_t first;
    fill_t second;
    bit    order;
    order = $urandom_range(1);
    first.id = id;
    first.line = line;
    first.version = ver;
    first.beat = order;
    first.due = edge_count + $urandom_range(l2_latency_max, l2_latency_min);
    second = first;
    second.beat = !order;
    second.due = first.due + $urandom_range(l2_beat_gap_max);
    fills.push_back(first);
    fills.push_back(second);
  endfunction

  function automatic bit fill_eligible(fill_t fill);
    if (fill.due > edge_count || l2_hold_all)
      return 0;
    if (hold_line.exists(fill.line) && hold_line[fill.line])
      return 0;
    return 1;
  endfunction

  // core domain: monitors first, then drivers
  always @(posedge core_clk) begin
    edge_count++;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end

    // Outputs mean nothing until the first reset has acted.
    check_reset_outputs();
    if (core_reset_seen) begin
      monitor_returns();
      model.check_outstanding_limit();
      monitor_credits();
      monitor_accepts();
      monitor_l2();
    end

    if (core_low_edges == 3)
      enter_reset();

    drive_cores();
    drive_l2();
  end

  // Outputs are quiet from the third edge that samples the reset low, and the queues
  // open on the third edge that samples it high.
  task automatic check_reset_outputs();
    int prior_low;
    prior_low = core_rst_n ? core_low_edges : core_low_edges - 1;
    if (!core_rst_n && prior_low >= 3 || core_rst_n && core_reset_seen && core_high_edges <= 3) begin
      for (int c = 0; c < 4; c++) begin
        if (req_ready[c] !== 1'b0)
          fail($sformatf("core %0d ready not low %0d edges into reset (high edges %0d)", c, prior_low,
                         core_high_edges));
        if (ret_valid[c] !== 1'b0)
          fail($sformatf("core %0d ret_valid not low in reset", c));
      end
      if (l2_req_valid !== 1'b0)
        fail("l2_req_valid not low in reset");
      if (l2_fill_credit !== 1'b0)
        fail("l2_fill_credit not low in reset");
    end
    if (core_rst_n && core_reset_seen && core_high_edges == 4) begin
      first_open_edge = edge_count;
      for (int c = 0; c < 4; c++)
        if (req_ready[c] !== 1'b1)
          fail($sformatf("core %0d ready did not rise on the third edge after reset", c));
    end
    if (core_rst_n)
      core_low_edges = 0;
  endtask

  task automatic enter_reset();
    model.reset_core_domain();
    clear_agents();
    core_reset_seen = 1;
    credits_started = 0;
    for (int c = 0; c < 4; c++) begin
      held_known[c] = 0;
      first_accept_after_reset[c] = -1;
    end
  endtask

  task automatic monitor_returns();
    for (int c = 0; c < 4; c++) begin
      if (ret_valid[c] === 1'b1) begin
        load_t done;
        // The model takes two-state values, so unknown bits would be read as 0 there.
        if ($isunknown({ret_data[c], ret_dest[c], ret_count[c], ret_wave[c], ret_pending[c]}))
          fail($sformatf("core %0d return beat with unknown bits", c));
        if (model.return_beat(c, edge_count, ret_data[c], ret_dest[c], ret_count[c], ret_wave[c],
                              ret_pending[c], done)) begin
          beats_seen[c]++;
          dwords_seen[c] += ret_count[c];
          if (window_open)
            window_dwords += ret_count[c];
          if (window_open && held_known[c])
            count_toggles(c);
          if (done.serial != 0) begin
            release_dest(c, done.size, done.dest);
            finish_edge[done.serial] = edge_count - 1;
            if (edge_count - done.accept_edge > max_load_latency[c])
              max_load_latency[c] = edge_count - done.accept_edge;
          end
          if (credits_started)
            credit_due[c].push_back(edge_count + $urandom_range(credit_delay_max[c]));
          if (model.last_beat_index == 0)
            last_latency = edge_count - 1 - model.last_beat_accept_edge;
          if (ret_wave[c] == pending_watch[c])
            pending_log[c].push_back(ret_pending[c]);
        end
        last_progress = edge_count;
        held_data[c] = ret_data[c];
        held_dest[c] = ret_dest[c];
        held_count[c] = ret_count[c];
        held_wave[c] = ret_wave[c];
        held_pending[c] = ret_pending[c];
        held_known[c] = core_rst_n;
      end else if (ret_valid[c] !== 1'b0) begin
        fail($sformatf("core %0d ret_valid unknown", c));
      end else if (held_known[c] && core_rst_n && core_low_edges == 0) begin
        if (ret_data[c] !== held_data[c] || ret_dest[c] !== held_dest[c] || ret_count[c] !== held_count[c] ||
            ret_wave[c] !== held_wave[c] || ret_pending[c] !== held_pending[c])
          fail($sformatf("core %0d return outputs changed while ret_valid was low", c));
      end
    end
    model.check_second_beats(edge_count);
  endtask

  // A beat is flat when some dword equals the same dword of the port's beat before it.
  function automatic void count_toggles(int c);
    bit [255:0] change;
    change = ret_data[c] ^ held_data[c];
    window_beats++;
    window_toggles += $countones(change);
    for (int k = 0; k < 8; k++)
      if (change[32*k +: 32] == 0) begin
        window_flat_beats++;
        break;
      end
  endfunction

  task automatic monitor_credits();
    for (int c = 0; c < 4; c++)
      if (ret_credit[c] && core_rst_n) begin
        model.credit_given(c);
        credit_edges[c].push_back(edge_count);
      end
  endtask

  // A transfer on the first two edges after the fall is legal, and the model drops it at the third.
  task automatic monitor_accepts();
    for (int c = 0; c < 4; c++) begin
      if (req_valid[c] && req_ready[c] === 1'b1) begin
        if (!core_rst_n && core_low_edges > 3) begin
          fail($sformatf("core %0d accepted a load in reset", c));
        end else if (load_queue[c].size() > 0) begin
          load_t load;
          void'(load_queue[c].pop_front());
          load = model.accept(c, req_addr[c], req_size[c], req_dest[c], req_wave[c], edge_count);
          if (first_accept_after_reset[c] < 0)
            first_accept_after_reset[c] = edge_count;
          accept_serials[c].push_back(load.serial);
          accept_edge_of[load.serial] = edge_count;
          if (window_open)
            window_accepts++;
          offering[c] = 0;
          last_progress = edge_count;
        end else begin
          fail($sformatf("core %0d accepted a load that was never offered", c));
        end
      end
    end
  endtask

  task automatic monitor_l2();
    if (l2_prev_stalled && core_rst_n && core_low_edges == 0) begin
      if (l2_req_valid !== 1'b1 || l2_req_addr !== l2_prev_addr || l2_req_id !== l2_prev_id)
        fail("l2 request changed or dropped before its transfer");
    end

    // The request register was loaded at the edge before, and it was idle at that edge if it was empty before
    // and after it.
    if (l2_req_valid === 1'b1 && !l2_prev_stalled && core_rst_n && core_low_edges == 0)
      model.request_shown(l2_req_addr, l2_req_id, edge_count - 1, l2_idle_edge);
    if (l2_req_valid !== 1'b1 && !l2_prev_shown)
      l2_idle_edge = edge_count - 1;
    l2_prev_shown = l2_req_valid === 1'b1;
    l2_prev_stalled = 0;
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      if (!core_rst_n && core_low_edges > 3) begin
        fail("l2 request transferred in reset");
      end else begin
        if ($isunknown({l2_req_addr, l2_req_id}))
          fail("l2 request with unknown address or id");
        model.line_request(l2_req_addr, l2_req_id);
        requests_of_line[l2_req_addr] = requests_of_line.exists(l2_req_addr) ?
                                        requests_of_line[l2_req_addr] + 1 : 1;
        id_of_line[l2_req_addr] = l2_req_id;
        request_edge_of[l2_req_addr] = edge_count;
        last_request_edge = edge_count;
        l2_requests_seen++;
        if (window_open)
          window_requests++;
        schedule_fill(l2_req_id, l2_req_addr, model.current_version(l2_req_addr));
        last_progress = edge_count;
      end
    end else if (l2_req_valid === 1'b1) begin
      l2_prev_stalled = 1;
      l2_prev_addr = l2_req_addr;
      l2_prev_id = l2_req_id;
    end else if (l2_req_valid !== 1'b0) begin
      fail("l2_req_valid unknown");
    end
    if (l2_fill_valid && window_open)
      window_fill_beats++;
    if (l2_credits < 4 && window_open)
      window_fill_busy++;
    if (l2_fill_credit === 1'b1 && core_rst_n && core_low_edges == 0) begin
      l2_credits++;
      fill_credit_edges.push_back(edge_count);
      if (l2_credits > 4)
        fail("fill credit returned beyond the four the L2 holds");
    end
  endtask

  task automatic drive_cores();
    for (int c = 0; c < 4; c++) begin
      bit go;
      if (!core_rst_n || core_high_edges < 3) begin
        next_req_valid[c] = probe_in_reset && core_low_edges >= 3;
        next_req_addr[c] = {$urandom, $urandom};
        next_req_size[c] = 3'($urandom_range(4));
        next_ret_credit[c] = 0;
        continue;
      end

      // credits
      if (!credits_started) begin
        model.set_credit_budget(c, credit_budget[c]);
        for (int k = 0; k < credit_budget[c]; k++)
          credit_due[c].push_back(edge_count);
      end
      if (credit_due[c].size() > 0 && credit_due[c][0] <= edge_count && !credit_hold[c]) begin
        void'(credit_due[c].pop_front());
        next_ret_credit[c] = 1;
      end else begin
        next_ret_credit[c] = 0;
      end

      // request
      go = 0;
      if (load_queue[c].size() > 0) begin
        request_t head;
        head = load_queue[c][0];
        if (edge_count + 1 >= head.not_before &&
            (head.phase < 0 || (edge_count + 1) % 2 == head.phase)) begin
          if (!offering[c]) begin
            bit [7:0] dest;
            if (allocate_dest(c, head.size, dest)) begin
              offering[c] = 1;
              offer_dest[c] = dest;
            end
          end
          if (offering[c])
            go = head.force_valid || $urandom_range(99) < valid_pct[c];
        end
        if (go) begin
          next_req_addr[c] = head.addr;
          next_req_size[c] = head.size;
          next_req_wave[c] = head.wave;
          next_req_dest[c] = offer_dest[c];
        end
      end
      next_req_valid[c] = go;
      if (!go) begin
        next_req_addr[c] = {$urandom, $urandom};
        next_req_size[c] = 3'($urandom_range(7));
        next_req_dest[c] = 8'($urandom);
        next_req_wave[c] = 6'($urandom);
      end
    end
    if (core_rst_n && core_high_edges >= 3)
      credits_started = 1;
  endtask

  task automatic drive_l2();
    if (!core_rst_n || core_high_edges < 3) begin
      next_l2_req_ready = probe_in_reset;
      next_l2_fill_valid = 0;
      return;
    end
    next_l2_req_ready = $urandom_range(99) < l2_ready_pct;

    begin
      int pick;
      pick = -1;
      if (forced_order.size() > 0) begin
        foreach (fills[f])
          if (fills[f].line == forced_order[0].line && fills[f].beat == forced_order[0].beat)
            pick = f;
      end else if ($urandom_range(99) >= l2_fill_gap_pct) begin
        int eligible[$];
        foreach (fills[f])
          if (fill_eligible(fills[f]))
            eligible.push_back(f);
        if (eligible.size() > 0)
          pick = eligible[$urandom_range(eligible.size() - 1)];
      end
      if (pick >= 0 && l2_credits > 0) begin
        fill_t fill;
        fill = fills[pick];
        fills.delete(pick);
        if (forced_order.size() > 0)
          void'(forced_order.pop_front());
        l2_credits--;
        next_l2_fill_valid = 1;
        next_l2_fill_id = fill.id;
        next_l2_fill_beat = fill.beat;
        next_l2_fill_data = model.line_half(fill.line, fill.version, fill.beat);
        model.fill_beat_sent(fill.id);
        model.replacement.note_beat(fill.id, edge_count + 1);
        beat_edge[{fill.line, fill.beat}] = edge_count + 1;
        last_progress = edge_count;
      end else begin
        next_l2_fill_valid = 0;
        next_l2_fill_id = 4'($urandom);
        next_l2_fill_beat = 1'($urandom);
        next_l2_fill_data = {8{$urandom}};
      end
    end
  endtask

  // Inputs change a little after the edge, so flops on gated clocks, which see the edge a delta later,
  // still take the old values.
  always @(posedge core_clk) begin
    #(skew);
    for (int c = 0; c < 4; c++) begin
      req_valid[c] = next_req_valid[c];
      req_addr[c] = next_req_addr[c];
      req_size[c] = next_req_size[c];
      req_dest[c] = next_req_dest[c];
      req_wave[c] = next_req_wave[c];
      ret_credit[c] = next_ret_credit[c];
    end
    l2_req_ready = next_l2_req_ready;
    l2_fill_valid = next_l2_fill_valid;
    l2_fill_id = next_l2_fill_id;
    l2_fill_beat = next_l2_fill_beat;
    l2_fill_data = next_l2_fill_data;
  end

  // register port monitor
  always @(posedge reg_clk) begin
    int prior_low;
    prior_low = reg_low_edges;
    if (!reg_rst_n)
      reg_low_edges++;
    else
      reg_low_edges = 0;
    if (!reg_rst_n && prior_low >= 2)
      reg_reset_seen = 1;
    if (!reg_reset_seen) begin
      reg_prev_ack = 0;
      reg_prev_req = reg_req;
    end else begin
      if (!reg_rst_n && prior_low >= 3 && reg_ack !== 1'b0)
        fail("reg_ack not low in register reset");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_rst_n && prior_low == 0 && edge_count > 40)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_prev_ack && !reg_prev_req && reg_rst_n && prior_low == 0)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && reg_prev_ack && reg_prev_req && reg_rst_n)
        fail("reg_ack fell while the request was still high");
      reg_prev_ack = reg_ack === 1'b1;
      reg_prev_req = reg_req;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (edge_count > edge_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));
      finish_run();
    end
    if (edge_count - last_progress > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles, %0d loads outstanding",
                     model.outstanding_loads()));
      finish_run();
    end
  end

  // test-side tasks, run on falling core edges

  task automatic tick(int n = 1);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic void push_load(int core, bit [47:0] addr, bit [2:0] size, bit [5:0] wave,
                                    longint not_before = 0, bit force_valid = 0, int phase = -1);
    request_t request;
    request.addr = addr;
    request.size = size;
    request.wave = wave;
    request.not_before = not_before;
    request.force_valid = force_valid;
    request.phase = phase;
    load_queue[core].push_back(request);
  endfunction

  function automatic int queued_loads();
    int total;
    total = 0;
    for (int c = 0; c < 4; c++)
      total += load_queue[c].size();
    return total;
  endfunction

  task automatic wait_loads(int limit = 20000);
    longint start;
    start = edge_count;
    while (queued_loads() > 0 || model.outstanding_loads() > 0) begin
      tick();
      if (edge_count - start > limit) begin
        fail($sformatf("loads did not complete in %0d cycles (%0d queued, %0d outstanding)", limit,
                       queued_loads(), model.outstanding_loads()));
        model.show_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_core(int core, int limit = 4000);
    longint start;
    start = edge_count;
    while (load_queue[core].size() > 0 || model.outstanding[core].size() > 0) begin
      tick();
      if (edge_count - start > limit) begin
        fail($sformatf("core %0d loads did not complete in %0d cycles", core, limit));
        model.show_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    wait_loads(limit);
    start = edge_count;
    while (fills.size() > 0 || model.requests_outstanding() > 0 || l2_credits != 4 || l2_req_valid) begin
      tick();
      if (edge_count - start > limit) begin
        fail($sformatf("L2 link not quiet after %0d cycles (%0d fill beats queued, %0d credits)", limit,
                       fills.size(), l2_credits));
        return;
      end
    end
    tick(4);
    model.replacement.settle(edge_count);
  endtask

  task automatic load_and_wait(int core, bit [47:0] addr, bit [2:0] size, bit [5:0] wave = 0);
    push_load(core, addr, size, wave);
    wait_loads();
  endtask

  function automatic void set_cores(int valid, int credits, int delay);
    for (int c = 0; c < 4; c++) begin
      valid_pct[c] = valid;
      credit_budget[c] = credits;
      credit_delay_max[c] = delay;
    end
  endfunction

  // Credits change only at a reset, since the cache counts what it was given.
  task automatic change_credits(int core, int budget);
    int extra;
    extra = budget - credit_budget[core];
    if (extra < 0) begin
      fail("a credit budget can only grow without a reset");
      return;
    end
    credit_budget[core] = budget;
    model.set_credit_budget(core, budget);
    for (int k = 0; k < extra; k++)
      credit_due[core].push_back(edge_count);
  endtask

  // register host

  // Writes that can change the cache's contents are told to the replacement model: invalidates with the window
  // in which they act, CTRL bit 1 with the time it may be set, and any write that a register reset abandoned.
  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata,
                            output bit error, output bit completed, input int limit_cycles = 4000);
    reg_handshake(write, address, data, rdata, error, completed, limit_cycles);
    if (!write)
      return;
    if (address == 8'h04 && data[1])
      model.replacement.note_inject(1, reg_raised_edge);
    if (!completed && (address == 8'h08 || address == 8'h0C || address == 8'h10))
      model.replacement.note_uncertain(reg_raised_edge);
    if (!completed || error)
      return;
    if (address == 8'h04 && !data[1])
      model.replacement.note_inject(0, edge_count);
    if (address == 8'h10 && (data == 32'h1 || data == 32'h2))
      model.replacement.note_command(data == 32'h1, model.invalidate_target(), reg_raised_edge, edge_count);
  endtask

  task automatic reg_handshake(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata,
                               output bit error, output bit completed, input int limit_cycles);
    int waited;
    completed = 0;
    rdata = 0;
    error = 0;
    @(posedge reg_clk);
    while (reg_ack !== 1'b0 || !reg_rst_n)
      @(posedge reg_clk);
    reg_write <= #(skew) write;
    reg_addr <= #(skew) address;
    reg_wdata <= #(skew) data;
    reg_req <= #(skew) 1;
    reg_raised_time = $realtime;
    reg_raised_edge = edge_count;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= #(skew) 0;
        return;
      end
      if (reg_ack === 1'b1) begin
        if ($isunknown({reg_rdata, reg_error}))
          fail($sformatf("register access to %h acknowledged with unknown data or error", address));
        rdata = reg_rdata;
        error = reg_error;
        break;
      end
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("register access to %h not acknowledged", address));
        reg_req <= #(skew) 0;
        return;
      end
    end
    reg_req <= #(skew) 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      waited++;
      if (waited > limit_cycles) begin
        fail("reg_ack did not fall");
        return;
      end
    end
    completed = 1;
    if (error !== 1'b0 && model.listed(address) && !write)
      fail($sformatf("read of listed register %h returned an error", address));
    if (write && rdata !== 0 && !error)
      fail($sformatf("write to %h returned read data %h", address, rdata));
  endtask

  task automatic reg_write32(bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit completed;
    reg_access(1, address, data, rdata, error, completed);
    if (completed && model.listed(address) && error)
      fail($sformatf("write to %h returned an error", address));
    if (completed && !model.listed(address) && !error)
      fail($sformatf("write to unlisted %h had no error", address));
    if (completed && !error)
      model.register_written(address, data);
  endtask

  task automatic reg_read32(bit [7:0] address, output bit [31:0] value);
    bit error;
    bit completed;
    reg_access(0, address, 0, value, error, completed);
    if (completed && !model.listed(address) && !error)
      fail($sformatf("read of unlisted %h had no error", address));
  endtask

  // Checks a register against the model, so the cache must be quiet.
  task automatic reg_expect(bit [7:0] address);
    bit [31:0] value;
    reg_read32(address, value);
    if (value !== model.expected_read(address))
      fail($sformatf("register %h read %h, expected %h", address, value, model.expected_read(address)));
  endtask

  task automatic check_counters_quiet();
    reg_expect(8'h14);
    reg_expect(8'h18);
    reg_expect(8'h1C);
  endtask

  // A counter read during traffic must lie between the counts at the start and end of the access.
  task automatic check_counters_live();
    bit [31:0] value;
    longint low;
    longint high;
    low = model.loads_completed - model.completed_at_clear;
    reg_read32(8'h14, value);
    high = model.loads_accepted - model.completed_at_clear;
    if (value < low || value > high)
      fail($sformatf("HIT_COUNT %0d outside %0d..%0d", value, low, high));
    low = model.line_requests - model.requests_at_clear;
    reg_read32(8'h18, value);
    high = model.line_requests - model.requests_at_clear + 16;
    if (value < low || value > high)
      fail($sformatf("MISS_COUNT %0d outside %0d..%0d", value, low, high));
    reg_read32(8'h1C, value);
    if (value != model.tag_errors_expected)
      fail($sformatf("TAG_ERROR_COUNT %0d, expected %0d", value, model.tag_errors_expected));
  endtask

  task automatic invalidate_line(line_t line);
    bit [47:0] addr;
    addr = line_address(line);
    reg_write32(8'h08, addr[31:0]);
    reg_write32(8'h0C, {16'h0, addr[47:32]});
    reg_write32(8'h10, 32'h2);
    model.invalidate_acknowledged(0, line);
  endtask

  task automatic invalidate_all();
    reg_write32(8'h10, 32'h1);
    model.invalidate_acknowledged(1, 0);
  endtask

  task automatic clear_counters();
    reg_write32(8'h10, 32'h4);
    model.counters_cleared();
  endtask

  // resets, placed on a falling core edge so they never meet a sampling edge

  task automatic pulse_core_reset(realtime length);
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset_fall_time = $realtime;
    #(length);
    core_rst_n = 1;
    core_reset_rise_time = $realtime;
  endtask

  task automatic pulse_reg_reset(realtime length);
    @(negedge core_clk);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  // The register side sees the end of a core reset only through its own synchronizer.
  task automatic wait_core_ready();
    while (!core_rst_n || core_high_edges < 5)
      tick();
    while ($realtime < core_reset_rise_time + 50.0)
      tick();
  endtask

  task automatic finish_run();
    $display("%s: %0d loads completed, %0d line requests, %0d cycles", test_name, model.loads_completed,
             model.line_requests, edge_count);
    $display("replacement: %0d hits and %0d line requests checked, %0d of the requests from a single state; %0d hits and %0d requests in open sets",
             model.replacement.checked_hits, model.replacement.checked_requests,
             model.replacement.single_state_requests, model.replacement.open_hits, model.replacement.open_requests);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed, first shown above, last: %s", model.errors, model.last_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // At rest no miss is outstanding, so an invalidate-all has nothing to wait for and is acknowledged within the
  // walk of the 64 rows and the two handshake crossings.
  task automatic invalidate_all_at_rest();
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    reg_access(1, 8'h10, 32'h1, rdata, error, completed, 60);
    if (completed && !error)
      model.invalidate_acknowledged(1, 0);
    else
      fail("invalidate-all at rest not acknowledged in 60 register cycles");
  endtask

  task automatic final_checks();
    wait_quiet();
    invalidate_all_at_rest();
    check_counters_quiet();
    reg_expect(8'h00);
    reg_expect(8'h04);
    if (l2_credits != 4)
      fail($sformatf("L2 holds %0d fill credits when quiet", l2_credits));
  endtask

  // settings taken before the first reset ends, since credits are handed over after it

  function automatic int plusarg_or(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  function automatic void configure_test();
    case (test_name)
      "random": begin
        for (int c = 0; c < 4; c++) begin
          valid_pct[c] = plusarg_or("valid_pct", 70);
          credit_budget[c] = $urandom_range(plusarg_or("credits_max", 31), plusarg_or("credits_min", 2));
          credit_delay_max[c] = plusarg_or("credit_delay", 6);
        end
        l2_ready_pct = plusarg_or("l2_ready_pct", 70);
        l2_latency_min = plusarg_or("l2_latency_min", 4);
        l2_latency_max = plusarg_or("l2_latency_max", 40);
        l2_fill_gap_pct = plusarg_or("fill_gap_pct", 20);
      end
      "peak": begin
        set_cores(100, 10, 0);
        l2_latency_min = 4;
        l2_latency_max = 12;
      end
      "power_virus": begin
        set_cores(100, 12, 0);
        l2_latency_min = 0;
        l2_latency_max = 0;
        model.alternate_data = 1;
      end
      "hang", "hang_a": begin
        set_cores(100, 10, 0);
      end
      "hang_b": begin
        set_cores(100, 10, 0);
        credit_budget[1] = 6;
        credit_budget[2] = 4;
        credit_budget[3] = 2;
      end
      "hang_c": begin
        set_cores(100, 16, 0);
      end
      default: begin
        set_cores(100, 16, 2);
      end
    endcase
  endfunction

  // Credit budgets take effect at a core reset.
  task automatic restart(int budget0, int budget1, int budget2, int budget3);
    wait_quiet();
    credit_budget[0] = budget0;
    credit_budget[1] = budget1;
    credit_budget[2] = budget2;
    credit_budget[3] = budget3;
    pulse_core_reset(50.0);
    wait_core_ready();
  endtask

  task automatic wait_requests(longint target, int limit = 4000);
    longint start;
    start = edge_count;
    while (l2_requests_seen < target) begin
      tick();
      if (edge_count - start > limit) begin
        fail($sformatf("expected %0d line requests, saw %0d", target, l2_requests_seen));
        return;
      end
    end
  endtask

  function automatic int requests_for(line_t line);
    return requests_of_line.exists(line) ? requests_of_line[line] : 0;
  endfunction

  function automatic void reset_latencies();
    for (int c = 0; c < 4; c++)
      max_load_latency[c] = 0;
  endfunction

  // random mix

  task automatic test_random();
    line_t  pool[$];
    int     pool_lines;
    int     pool_sets;
    int     loads_per_core;
    int     merge_gap;
    int     issued[4];
    bit     generating;
    int     sets[$];
    longint merges;

    pool_lines = plusarg_or("lines", 40);
    pool_sets = plusarg_or("sets", 8);
    loads_per_core = plusarg_or("loads", 1500);
    merge_gap = plusarg_or("merge_gap", 60);
    for (int s = 0; s < pool_sets; s++)
      sets.push_back((s * 37 + seed * 11) % 128);
    for (int i = 0; i < pool_lines; i++)
      pool.push_back(make_line(64'h1_2345_0000 + seed * 4096 + i / pool_sets + 7 * (i % 3), sets[i % pool_sets]));
    for (int c = 0; c < 4; c++)
      issued[c] = 0;
    $display("random: credits %0d %0d %0d %0d, %0d lines over %0d sets, L2 ready %0d%%, latency %0d..%0d",
             credit_budget[0], credit_budget[1], credit_budget[2], credit_budget[3], pool_lines, pool_sets,
             l2_ready_pct, l2_latency_min, l2_latency_max);
    generating = 1;
    merges = 0;

    fork
      begin
        longint next_merge;
        next_merge = edge_count + merge_gap;
        while (issued[0] + issued[1] + issued[2] + issued[3] < 4 * loads_per_core) begin
          tick();

          // Several cores to one line in one cycle.
          if (edge_count >= next_merge) begin
            line_t line;
            int    cores;
            while (queued_loads() > 0)
              tick();
            line = pool[$urandom_range(pool.size() - 1)];
            cores = $urandom_range(15) | (1 << $urandom_range(3));
            if ($countones(cores) == 1)
              cores = 15;
            for (int c = 0; c < 4; c++) begin
              if (cores[c]) begin
                bit [2:0] size;
                size = 3'($urandom_range(4));
                push_load(c, load_address(line, $urandom_range(15), size), size, 6'($urandom_range(7)),
                          edge_count + 2, 1);
                issued[c]++;
              end
            end
            merges++;
            next_merge = edge_count + merge_gap / 2 + $urandom_range(merge_gap);
            continue;
          end

          for (int c = 0; c < 4; c++) begin
            if (load_queue[c].size() < 2 && issued[c] < loads_per_core) begin
              bit [2:0] size;
              line_t    line;
              size = 3'($urandom_range(4));
              line = pool[$urandom_range(pool.size() - 1)];
              push_load(c, load_address(line, $urandom_range(15), size), size, 6'($urandom_range(7)));
              issued[c]++;
            end
          end
        end
        wait_loads();
        generating = 0;
      end

      begin
        while (generating) begin
          int action;
          #($urandom_range(600, 100) * 1.0);
          if (!generating)
            break;
          action = $urandom_range(99);
          if (action < 35) begin
            check_counters_live();
          end else if (action < 55) begin
            bit [31:0] value;
            reg_write32(8'h04, {31'h0, 1'($urandom)});
            reg_read32(8'h04, value);
            if (value !== model.ctrl)
              fail($sformatf("CTRL read %h, expected %h", value, model.ctrl));
          end else if (action < 90) begin
            line_t line;
            line = pool[$urandom_range(pool.size() - 1)];
            if (!model.line_outstanding(line))
              model.change_line(line);
            invalidate_line(line);
          end else begin
            for (int k = 0; k < 3; k++) begin
              line_t line;
              line = pool[$urandom_range(pool.size() - 1)];
              if (!model.line_outstanding(line))
                model.change_line(line);
            end
            invalidate_all();
          end
        end
      end
    join

    reg_write32(8'h04, 32'h1);
    $display("random: %0d loads, %0d line requests, %0d merge events, %0d cycles", model.loads_completed,
             model.line_requests, merges, edge_count);
    if (merges == 0)
      fail("no merge event ran");
  endtask

  // peak throughput and hit latency

  task automatic test_peak();
    longint requests_before;
    longint latency;
    real    figure;

    for (int set = 0; set < 128; set++)
      for (int c = 0; c < 4; c++)
        push_load(c, line_address(make_line(64'h40 + c, set)), 4, 6'(c));
    wait_quiet();

    // lone hits of every size, half and tag half
    latency = 0;
    for (int c = 0; c < 4; c++) begin
      for (int size = 0; size <= 4; size++) begin
        for (int place = 0; place < 4; place++) begin
          int set;
          set = 16 * c + 2 * size + place[0];
          push_load(c, load_address(make_line(64'h40 + c, set), place[1] ? 8 + $urandom_range(7) : $urandom_range(7),
                                    3'(size)), 3'(size), 6'(c));
          wait_loads();
          tick(3);
          if (last_latency > latency)
            latency = last_latency;
        end
      end
    end

    requests_before = l2_requests_seen;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 900; k++)
        push_load(c, line_address(make_line(64'h40 + c, (32 * c + k) % 128)), 4, 6'(c), 0, 1);

    tick(150);
    window_dwords = 0;
    window_open = 1;
    tick(1000);
    window_open = 0;
    figure = real'(window_dwords) / 1000.0;
    if (queued_loads() == 0)
      fail("the peak stream ran dry inside the measuring window");
    wait_loads();
    if (l2_requests_seen != requests_before)
      fail($sformatf("%0d misses in the peak stream", l2_requests_seen - requests_before));

    $display("FIGURE peak_dwords_per_cycle %0.2f", figure);
    $display("FIGURE hit_latency_cycles %0d", latency);
  endtask

  // power virus: back-to-back 16-dword hits on every bank, beside a steady stream of misses

  // Cores 0 and 1 stream through the even sets 0 to 94 and cores 2 and 3 through the odd sets 1 to 95, over the
  // four ways that the preload fills, so each tag half has two streams and every bank reads in every cycle.
  // Misses take fresh lines of sets 96 to 127 in the core's own tag half, so their fills never evict a hot line.
  function automatic line_t virus_hot_line(int core, int index);
    int slot;
    slot = 24 * (core % 2) + index;
    return make_line(64'h200 + (slot / 48 + core) % 4, 2 * (slot % 48) + core / 2);
  endfunction

  function automatic line_t virus_miss_line(int core, int fresh);
    return make_line(64'h1000 + fresh, 96 + 2 * (fresh % 16) + core / 2);
  endfunction

  task automatic test_power_virus();
    int      miss_every;
    int      window;
    int      loads[4];
    int      hits[4];
    int      fresh;
    bit      streaming;
    longint  requests_before;
    realtime start_time;
    realtime end_time;
    real     dwords_per_cycle;

    miss_every = plusarg_or("miss_every", 8);
    window = plusarg_or("window", 4000);

    for (int set = 0; set < 96; set++)
      for (int way = 0; way < 4; way++)
        push_load((set + way) % 4, line_address(make_line(64'h200 + way, set)), 4, 6'(way));
    wait_quiet();
    requests_before = l2_requests_seen;

    // Misses of the four cores are staggered by a quarter of the spacing.
    fresh = 0;
    for (int c = 0; c < 4; c++) begin
      loads[c] = 0;
      hits[c] = 0;
    end
    streaming = 1;
    fork
      while (streaming) begin
        for (int c = 0; c < 4; c++) begin
          while (load_queue[c].size() < 4) begin
            if (loads[c] % miss_every == c * miss_every / 4) begin
              push_load(c, line_address(virus_miss_line(c, fresh)), 4, 6'(loads[c] % 64), 0, 1);
              fresh++;
            end else begin
              push_load(c, line_address(virus_hot_line(c, hits[c])), 4, 6'(loads[c] % 64), 0, 1);
              hits[c]++;
            end
            loads[c]++;
          end
        end
        tick();
      end

      begin
        tick(200);
        window_dwords = 0;
        window_accepts = 0;
        window_requests = 0;
        window_fill_beats = 0;
        window_beats = 0;
        window_toggles = 0;
        window_flat_beats = 0;
        window_fill_busy = 0;
        window_open = 1;
        start_time = $realtime;
        $display("FIGURE power_virus_start_ns %0.3f", start_time);
        tick(window);
        window_open = 0;
        end_time = $realtime;
        $display("FIGURE power_virus_end_ns %0.3f", end_time);
        streaming = 0;
      end
    join
    wait_loads();

    // Every fresh line is requested once and no hot line again.
    if (l2_requests_seen - requests_before != fresh)
      fail($sformatf("%0d line requests in the virus phase for %0d misses", l2_requests_seen - requests_before,
                     fresh));
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < hits[c]; k++)
        if (requests_for(virus_hot_line(c, k)) != 1) begin
          fail($sformatf("hot line %h requested %0d times", virus_hot_line(c, k), requests_for(virus_hot_line(c, k))));
          break;
        end

    dwords_per_cycle = real'(window_dwords) / real'(window);
    $display("power_virus: window of %0d cycles, %0d loads accepted, %0d line requests, %0d fill beats, hit ratio %0.4f",
             window, window_accepts, window_requests, window_fill_beats,
             1.0 - real'(window_requests) / real'(window_accepts));
    $display("power_virus: %0d beats, %0.1f%% of data bits toggled against the port's beat before, %0d beats with an unchanged dword",
             window_beats, 100.0 * real'(window_toggles) / (256.0 * real'(window_beats)), window_flat_beats);
    $display("power_virus: fill buffer holds a beat in %0.1f%% of the window's cycles",
             100.0 * real'(window_fill_busy) / real'(window));
    $display("FIGURE power_virus_dwords_per_cycle %0.2f", dwords_per_cycle);
    $display("FIGURE power_virus_line_requests %0d", window_requests);
    $display("FIGURE power_virus_fill_beats %0d", window_fill_beats);
    $display("FIGURE power_virus_fill_beats_per_cycle %0.3f", real'(window_fill_beats) / real'(window));
  endtask

  // resets

  bit background_on;

  task automatic background_traffic(line_t pool[$]);
    while (background_on) begin
      tick();
      if (!core_rst_n || core_high_edges < 3)
        continue;
      for (int c = 0; c < 4; c++) begin
        if (load_queue[c].size() < 2 && credit_budget[c] >= 2) begin
          bit [2:0] size;
          line_t    line;
          size = 3'($urandom_range(4));
          line = pool[$urandom_range(pool.size() - 1)];
          push_load(c, load_address(line, $urandom_range(15), size), size, 6'($urandom_range(3)));
        end
      end
    end
  endtask

  // Activity before the fall makes the checks of the edges after it meaningful.
  task automatic core_reset_mid_traffic(realtime length);
    longint beats_before;
    beats_before = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
    tick($urandom_range(60, 20));
    if (beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3] == beats_before)
      fail("no return traffic before the core reset");
    probe_in_reset = 1;
    pulse_core_reset(length);
    while (core_high_edges < 2)
      tick();
    probe_in_reset = 0;
  endtask

  // A load offered from the first cycle after the reset must transfer on the fourth edge.
  task automatic first_load_after_core_reset(line_t line);
    while (core_low_edges < 4)
      tick();
    for (int c = 0; c < 4; c++)
      push_load(c, line_address(line), 3'(c), 6'(60 + c), 0, 1);
    while (core_high_edges < 6)
      tick();
    for (int c = 0; c < 4; c++)
      if (first_accept_after_reset[c] != first_open_edge)
        fail($sformatf("core %0d: first load after reset accepted at edge %0d, queues opened at %0d", c,
                       first_accept_after_reset[c], first_open_edge));
  endtask

  // Write CTRL=0 around a core reset and judge the outcome by when the acknowledge came.
  // A negative offset starts the access that many register cycles after the reset falls.
  task automatic ctrl_write_around_core_reset(int offset, realtime length, int sub_phase);
    bit [31:0] rdata;
    bit [31:0] value;
    bit        error;
    bit        completed;
    realtime   raised;
    realtime   acked;
    fork
      begin
        if (offset < 0) begin
          @(negedge core_rst_n);
          repeat (-offset) @(posedge reg_clk);
        end
        reg_access(1, 8'h04, 32'h0, rdata, error, completed, 20000);
        raised = reg_raised_time;
        acked = $realtime;
      end
      begin
        if (offset >= 0) begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          repeat (sub_phase) @(negedge core_clk);
        end
        pulse_core_reset(length);
      end
    join
    wait_core_ready();
    reg_read32(8'h04, value);
    if (!completed) begin
      fail($sformatf("CTRL write around a core reset (offset %0d) did not complete", offset));
    end else if (error) begin
      if (raised < core_reset_fall_time)
        fail($sformatf("access raised before the core reset ended with an error (offset %0d)", offset));
      if (value !== 32'h1)
        fail($sformatf("access that ended with an error took effect (offset %0d, CTRL %h)", offset, value));
    end else begin
      if (raised >= core_reset_fall_time + 40.0 && raised < core_reset_rise_time)
        fail($sformatf("access started inside the core reset had no error (offset %0d)", offset));
      if (acked < core_reset_rise_time - 5.0 && value !== 32'h1)
        fail($sformatf("CTRL %h after a write acknowledged before the reset ended (offset %0d)", value, offset));
      if (acked > core_reset_rise_time + 10.0 && value !== 32'h0)
        fail($sformatf("CTRL %h after a write acknowledged after the reset (offset %0d)", value, offset));
    end
    model.ctrl = value;
    reg_write32(8'h04, 32'h1);
  endtask

  // With test_mode high the reset ports reach the flops directly, so each reset acts on the first edge that
  // samples it. test_mode changes only while the reset port and its synchronizer agree, so it never makes a
  // reset edge of its own.
  task automatic reset_bypass_in_test_mode();
    int waited;

    // core domain
    wait_quiet();
    @(negedge core_clk);
    test_mode = 1;
    tick(2);
    core_rst_n = 0;
    core_reset_fall_time = $realtime;
    @(posedge core_clk);
    @(negedge core_clk);
    for (int c = 0; c < 4; c++)
      if (req_ready[c] !== 1'b0)
        fail($sformatf("core %0d ready still high one edge into a core reset in test mode", c));
    if (l2_req_valid !== 1'b0 || l2_fill_credit !== 1'b0)
      fail("L2 outputs not quiet one edge into a core reset in test mode");
    while ($realtime < core_reset_fall_time + 40.0)
      tick();
    test_mode = 0;
    tick();
    core_rst_n = 1;
    core_reset_rise_time = $realtime;
    wait_core_ready();

    // register domain, with the acknowledge of an ID read still high
    @(posedge reg_clk);
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
    reg_write <= #(skew) 0;
    reg_addr <= #(skew) 8'h00;
    reg_req <= #(skew) 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("ID read before the register reset in test mode not acknowledged");
    @(negedge reg_clk);
    test_mode = 1;
    @(posedge reg_clk);
    #(skew);
    reg_rst_n = 0;
    @(posedge reg_clk);
    #(skew);
    if (reg_ack !== 1'b0)
      fail("reg_ack still high one edge into a register reset in test mode");
    reg_req = 0;
    #(40.0);
    test_mode = 0;
    #(skew);
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
    reg_expect(8'h00);
  endtask

  task automatic test_resets();
    line_t pool[$];
    bit [31:0] value;
    bit [31:0] rdata;
    bit        error;
    bit        completed;

    for (int i = 0; i < 24; i++)
      pool.push_back(make_line(64'h7700 + i / 6, (i * 13) % 128));
    background_on = 1;
    fork
      background_traffic(pool);
      begin
        // core reset alone, mid-traffic, minimum length
        tick(300);
        fork
          core_reset_mid_traffic(40.0);
          first_load_after_core_reset(pool[0]);
        join
        tick(200);

        // register access in the first register cycle after a core reset
        fork
          pulse_core_reset(40.0);
          begin
            @(posedge core_rst_n);
            @(posedge reg_clk);
            reg_access(1, 8'h04, 32'h0, rdata, error, completed);
          end
        join
        reg_read32(8'h04, value);
        if (!completed)
          fail("access in the first cycle after a core reset did not complete");
        else if (error && value !== 32'h1 || !error && value !== 32'h0)
          fail($sformatf("access after a core reset: error %0d, CTRL %h", error, value));
        model.ctrl = value;
        reg_write32(8'h04, 32'h1);
        tick(200);

        // register reset alone, mid-traffic, in each cycle of a read
        for (int offset = 0; offset < 8; offset++) begin
          fork
            reg_access(0, 8'h00, 0, rdata, error, completed, 200);
            begin
              repeat (offset + 1) @(posedge reg_clk);
              pulse_reg_reset(40.0);
            end
          join
          if (completed && (error || rdata !== 32'h5DC0_0100))
            fail($sformatf("ID read around a register reset (offset %0d): error %0d data %h", offset, error, rdata));
          @(posedge reg_clk);
          reg_access(0, 8'h00, 0, rdata, error, completed);
          if (!completed || error || rdata !== 32'h5DC0_0100)
            fail($sformatf("first read after a register reset (offset %0d): error %0d data %h", offset, error, rdata));
          reg_write32(8'h04, offset[0] ? 32'h0 : 32'h1);
          reg_expect(8'h04);
        end
        reg_write32(8'h04, 32'h1);

        // both resets together, mid-traffic, then a load and an access at once
        fork
          begin
            tick(40);
            probe_in_reset = 1;
            fork
              pulse_core_reset(40.0);
              pulse_reg_reset(40.0);
            join
            while (core_high_edges < 2)
              tick();
            probe_in_reset = 0;
          end
          first_load_after_core_reset(pool[1]);
          begin
            @(negedge reg_rst_n);
            @(posedge reg_rst_n);
            @(posedge reg_clk);
            reg_access(0, 8'h00, 0, rdata, error, completed);
            if (!completed || (!error && rdata !== 32'h5DC0_0100))
              fail("ID read right after both resets failed");
          end
        join
        tick(200);

        background_on = 0;
      end
    join
    wait_quiet();

    // reset bypass in scan test mode
    reset_bypass_in_test_mode();

    // core reset in each cycle of a register write
    for (int offset = 0; offset < 10; offset++)
      ctrl_write_around_core_reset(offset, 40.0, offset % 3);

    // accesses that start inside a long core reset fail without effect
    for (int offset = 0; offset < 8; offset++)
      ctrl_write_around_core_reset(-1 - offset, 100.0, 0);

    // credits restart at zero after a reset
    restart(16, 16, 16, 0);
    push_load(3, line_address(pool[2]), 0, 0);
    tick(150);
    if (model.outstanding[3].size() != 1)
      fail("load of core 3 not accepted or already returned with no credits");
    change_credits(3, 2);
    wait_loads();
  endtask

  // directed tests of the lookup, miss and fill ordering

  task automatic preload(line_t lines[$]);
    foreach (lines[i])
      push_load(i % 4, line_address(lines[i]), 4, 6'(i % 64));
    wait_quiet();
  endtask

  // one return and the right counters for a lone load of each size
  task automatic test_lone_loads();
    clear_counters();
    for (int size = 0; size <= 4; size++) begin
      for (int c = 0; c < 4; c++) begin
        line_t line;
        line = make_line(64'h5000 + size, 16 * c + size);
        for (int pass = 0; pass < 2; pass++) begin
          push_load(c, load_address(line, $urandom_range(15), 3'(size)), 3'(size), 6'(9));
          wait_quiet();
          tick(16);
          reg_expect(8'h14);
        end
      end
    end
    check_counters_quiet();
  endtask

  // a hit stream on line B while a miss takes B's way
  task automatic test_victim_under_hits();
    int evicted;
    evicted = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      int    set;
      line_t lines[$];
      line_t victim;
      line_t newcomer;
      int    earlier;
      longint start;
      set = 20 + 2 * (offset + 6) + (offset & 1);
      lines.delete();
      for (int way = 0; way < 3; way++)
        lines.push_back(make_line(64'h5100 + way, set));
      victim = make_line(64'h5103, set);
      newcomer = make_line(64'h5104, set);
      lines.push_back(victim);
      preload(lines);
      for (int way = 0; way < 3; way++)
        load_and_wait(way, line_address(lines[way]), 0);
      wait_quiet();

      earlier = requests_for(victim);
      start = edge_count + 4;
      push_load(0, line_address(newcomer), 4, 6'(20), start, 1);
      for (int c = 1; c < 4; c++)
        for (int j = 0; j < 3; j++) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(victim, $urandom_range(15), size), size, 6'(21), start + offset + c - 1 + 3 * j, 1);
        end
      wait_quiet();
      if (requests_for(victim) > earlier)
        evicted++;
      load_and_wait(1, line_address(victim), 4);
    end
    if (evicted == 0)
      fail("the victim line was never evicted while it was being hit");
  endtask

  // Lookups of a filling line in every cycle around its fill. With a blocker, a held miss in tag half 0 takes the
  // lowest miss-table entry, so the swept lines of half 0 sit in an odd entry as those of half 1 already do.
  task automatic test_lookups_around_fill(bit blocked);
    line_t blocker;
    blocker = make_line(64'h5280, 2);
    if (blocked) begin
      hold_line[blocker] = 1;
      push_load(0, line_address(blocker), 4, 6'(1));
      while (requests_for(blocker) == 0)
        tick();
    end

    for (int offset = -4; offset <= 12; offset++) begin
      line_t  line;
      longint release_edge;
      longint start;
      bit     first_beat;
      line = make_line(64'h5200 + 32 * blocked + offset + 4, 64 + offset + 4);
      hold_line[line] = 1;
      push_load(0, line_address(line), 4, 6'(1));
      while (requests_for(line) == 0)
        tick();
      tick(5);
      release_edge = edge_count + 1;
      first_beat = $urandom_range(1);
      forced_order.push_back('{id: 0, beat: first_beat, line: line, version: 0, due: 0});
      forced_order.push_back('{id: 0, beat: !first_beat, line: line, version: 0, due: 0});
      hold_line[line] = 0;
      for (int c = 1; c < 4; c++)
        for (int j = 0; j < 2 + 2 * blocked; j++) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(line, $urandom_range(15), size), size, 6'(2), release_edge + offset + c - 1 + 3 * j, 1);
        end

      // The blocker's load and fill stay outstanding, so we wait for everything else.
      start = edge_count;
      while (queued_loads() > 0 || model.outstanding_loads() > blocked || fills.size() > 2 * blocked ||
             forced_order.size() > 0 || l2_credits != 4) begin
        tick();
        if (edge_count - start > 20000) begin
          fail($sformatf("loads around a fill did not complete (offset %0d)", offset));
          model.show_outstanding();
          break;
        end
      end
      tick(4);
      if (requests_for(line) != 1)
        fail($sformatf("line filled around lookups was requested %0d times (offset %0d)", requests_for(line), offset));
    end

    if (blocked) begin
      hold_line[blocker] = 0;
      wait_quiet();
    end
  endtask

  // two fills to one set with interleaved beats
  task automatic test_interleaved_fills();
    int orders[4][4] = '{'{0, 2, 1, 3}, '{1, 2, 3, 0}, '{2, 1, 0, 3}, '{0, 3, 2, 1}};
    for (int pattern = 0; pattern < 4; pattern++) begin
      int    set;
      line_t residents[$];
      line_t first;
      line_t second;
      longint earlier;
      set = 100 + pattern;
      residents.delete();
      for (int way = 0; way < 4; way++)
        residents.push_back(make_line(64'h5300 + way, set));
      preload(residents);
      first = make_line(64'h5310, set);
      second = make_line(64'h5311, set);
      hold_line[first] = 1;
      hold_line[second] = 1;
      earlier = l2_requests_seen;
      push_load(0, line_address(first), 4, 6'(3));
      push_load(1, line_address(second), 4, 6'(3));
      wait_requests(earlier + 2);
      tick(3);
      for (int k = 0; k < 4; k++) begin
        int code;
        code = orders[pattern][k];
        forced_order.push_back('{id: 0, beat: code[0], line: code[1] ? second : first, version: 0, due: 0});
      end
      hold_line[first] = 0;
      hold_line[second] = 0;
      wait_quiet();
      residents.push_back(first);
      residents.push_back(second);
      for (int c = 0; c < 4; c++)
        foreach (residents[i]) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(residents[(i + c) % residents.size()], $urandom_range(15), size), size, 6'(4));
        end
      wait_quiet();
    end
  endtask

  // five lines in one set from all cores, then seventeen misses at once
  task automatic test_set_pressure();
    longint earlier;
    for (int half = 0; half < 2; half++) begin
      line_t lines[5];
      for (int i = 0; i < 5; i++)
        lines[i] = make_line(64'h5400 + i, 90 + half);
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < 25; j++) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(lines[(c + j) % 5], $urandom_range(15), size), size, 6'(5 + c), 0, 1);
        end
      wait_loads(8000);
    end
    wait_quiet();

    l2_hold_all = 1;
    earlier = l2_requests_seen;
    for (int i = 0; i < 17; i++)
      push_load(i % 4, line_address(make_line(64'h5500 + i, 3 * i)), 3'(i % 5), 6'(6));
    wait_requests(earlier + 16);
    tick(100);
    if (l2_requests_seen != earlier + 16)
      fail($sformatf("%0d line requests with sixteen fills held", l2_requests_seen - earlier));
    l2_hold_all = 0;
    wait_quiet();
    if (l2_requests_seen != earlier + 17)
      fail($sformatf("seventeen misses made %0d line requests", l2_requests_seen - earlier));
  endtask

  // A beat of line B against a hit of line A in the same bank. Beat 1 of B reaches the fill port from 8 edges
  // before to 2 edges after core 1's load of 0x1020 is accepted, with beat 0 sent before or after the sweep.
  // An invalidate of B clears the whole set, so A is loaded after it.
  task automatic test_fill_against_hit();
    line_t resident;
    line_t filling;
    resident = make_line(0, 64);
    filling = make_line(1, 64);
    for (int offset = -8; offset <= 2; offset++) begin
      for (int beat0_first = 0; beat0_first < 2; beat0_first++) begin
        int          resident_requests;
        int          filling_requests;
        longint      accept_edge;
        longint      beat_edge;
        int unsigned serial;
        wait_quiet();
        model.change_line(filling);
        invalidate_line(filling);
        load_and_wait(1, line_address(resident), 4);
        resident_requests = requests_for(resident);
        filling_requests = requests_for(filling);

        hold_line[filling] = 1;
        push_load(0, line_address(filling), 4, 6'(25), 0, 1);
        while (requests_for(filling) == filling_requests)
          tick();
        tick(30);
        if (beat0_first) begin
          forced_order.push_back('{id: 0, beat: 0, line: filling, version: 0, due: 0});
          while (forced_order.size() > 0)
            tick();
          tick(20);
        end

        // The forced beat is taken by the agent at the next edge and sampled one edge later.
        accept_serials[1].delete();
        accept_edge = edge_count + 12;
        push_load(1, {resident, 6'h20}, 2, 6'(26), accept_edge, 1);
        while (edge_count < accept_edge + offset - 2)
          tick();
        forced_order.push_back('{id: 0, beat: 1, line: filling, version: 0, due: 0});
        while (forced_order.size() > 0)
          tick();
        beat_edge = edge_count + 1;
        while (accept_serials[1].size() == 0)
          tick();
        serial = accept_serials[1][0];
        if (accept_edge_of[serial] != accept_edge || beat_edge != accept_edge + offset)
          fail($sformatf("fill against a hit: load accepted at edge %0d, beat at %0d, wanted offset %0d",
                         accept_edge_of[serial], beat_edge, offset));
        wait_core(1);
        hold_line[filling] = 0;
        wait_quiet();
        if (requests_for(resident) != resident_requests)
          fail($sformatf("line A missed beside the fill of line B (offset %0d)", offset));
        if (requests_for(filling) != filling_requests + 1)
          fail($sformatf("line B requested %0d times for one miss (offset %0d)",
                         requests_for(filling) - filling_requests, offset));
      end
    end
  endtask

  // Two misses to a full set accepted in one cycle, the first answered 20 cycles after its request and the second
  // only once the first has returned.
  task automatic test_paired_misses();
    for (int half = 0; half < 2; half++) begin
      line_t  residents[$];
      line_t  pair[2];
      longint start;
      int     first;
      residents.delete();
      for (int way = 0; way < 4; way++)
        residents.push_back(make_line(64'h5600 + way, 64 + half));
      preload(residents);
      for (int k = 0; k < 2; k++) begin
        pair[k] = make_line(64'h5610 + k, 64 + half);
        hold_line[pair[k]] = 1;
        accept_serials[k].delete();
      end
      start = edge_count + 4;
      push_load(0, line_address(pair[0]), 4, 6'(24), start, 1);
      push_load(1, line_address(pair[1]), 4, 6'(24), start, 1);
      while (requests_for(pair[0]) == 0 && requests_for(pair[1]) == 0)
        tick();
      first = requests_for(pair[0]) > 0 ? 0 : 1;
      tick(18);
      hold_line[pair[first]] = 0;
      wait_core(first);
      hold_line[pair[1 - first]] = 0;
      wait_quiet();
      if (accept_edge_of[accept_serials[0][0]] != start || accept_edge_of[accept_serials[1][0]] != start)
        fail($sformatf("paired misses accepted at edges %0d and %0d, wanted %0d", accept_edge_of[accept_serials[0][0]],
                       accept_edge_of[accept_serials[1][0]], start));

      // Nothing else missed in the set, so both new lines must still be present in ways of their own.
      for (int k = 0; k < 2; k++)
        load_and_wait(2 + k, line_address(pair[k]), 4);
      for (int k = 0; k < 2; k++)
        if (requests_for(pair[k]) != 1)
          fail($sformatf("line %0d of a paired miss requested %0d times (half %0d)", k, requests_for(pair[k]), half));
      foreach (residents[i])
        load_and_wait(i, line_address(residents[i]), 4);
    end
  endtask

  function automatic void run_step(string name);
    $display("%0t ns: %s, %0d checks failed so far", $realtime, name, model.errors);
  endfunction

  task automatic test_directed_a();
    run_step("lone_loads");
    test_lone_loads();
    run_step("victim_under_hits");
    test_victim_under_hits();
    run_step("lookups_around_fill");
    test_lookups_around_fill(0);
    run_step("lookups_around_fill_odd_entry");
    test_lookups_around_fill(1);
    run_step("interleaved_fills");
    test_interleaved_fills();
    run_step("set_pressure");
    test_set_pressure();
    run_step("paired_misses");
    test_paired_misses();
    run_step("fill_against_hit");
    test_fill_against_hit();
  endtask

  // error injection: a line filled with a bad check bit misses again
  task automatic test_tag_error_injection();
    line_t line;
    int    earlier;
    int    after;
    bit [31:0] value;
    wait_quiet();
    clear_counters();
    line = make_line(64'h6100, 77);
    reg_write32(8'h04, 32'h3);
    earlier = requests_for(line);
    push_load(0, line_address(line), 2, 6'(3));
    wait_requests(l2_requests_seen + 2);
    if (requests_for(line) < earlier + 2)
      fail("a line filled with a bad check bit did not miss again");
    reg_read32(8'h1C, value);
    if (value == 0)
      fail("TAG_ERROR_COUNT stayed 0 while error injection was on");
    reg_write32(8'h04, 32'h1);
    wait_quiet();
    model.tag_errors_expected = requests_for(line) - earlier - 1;
    check_counters_quiet();
    after = requests_for(line);
    load_and_wait(1, line_address(line), 4);
    if (requests_for(line) != after)
      fail("line did not hit after a good fill");
    wait_quiet();
    check_counters_quiet();
  endtask

  // misses complete under a full stream of 16-dword hits
  task automatic test_fills_under_hits();
    line_t lines[$];
    lines.delete();
    for (int set = 0; set < 64; set++)
      for (int c = 1; c < 4; c++)
        lines.push_back(make_line(64'h6200 + c, set));
    preload(lines);
    reset_latencies();
    for (int c = 1; c < 4; c++)
      for (int k = 0; k < 500; k++)
        push_load(c, line_address(make_line(64'h6200 + c, (k + 20 * c) % 64)), 4, 6'(c), 0, 1);
    for (int k = 0; k < 60; k++) begin
      line_t line;
      line = (k % 3 == 0) ? make_line(64'h6300 + k, (7 * k) % 128) : make_line(64'h6201 + k % 3, k % 64);
      push_load(0, line_address(line), 4, 6'(0), 0, 1);
    end
    wait_loads(10000);
    if (max_load_latency[0] > 400)
      fail($sformatf("a load waited %0d cycles under the hit stream", max_load_latency[0]));
  endtask

  // Fairness: a lone one-dword hit in the bank that 16-dword streams keep busy.
  task automatic test_fairness_banks();
    line_t lines[$];
    line_t lone;
    int unsigned serial;
    lines.delete();
    for (int set = 0; set < 64; set += 2)
      lines.push_back(make_line(64'h6400, set));
    lone = make_line(64'h6401, 70);
    lines.push_back(lone);
    preload(lines);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 400; k++)
        push_load(c, line_address(lines[(k + 16 * c) % 32]), 4, 6'(c), 0, 1, c);
    tick(60);
    accept_serials[2].delete();
    push_load(2, {lone, 6'h24}, 0, 6'(2), 0, 1);
    while (accept_serials[2].size() == 0)
      tick();
    serial = accept_serials[2][0];
    while (!finish_edge.exists(serial) && edge_count - accept_edge_of[serial] < 2000)
      tick();
    if (!finish_edge.exists(serial) || finish_edge[serial] - accept_edge_of[serial] > 200)
      fail("one-dword hit starved by two 16-dword streams in its tag half");
    if (load_queue[0].size() == 0 || load_queue[1].size() == 0)
      fail("the streams ended before the lone hit completed");
    wait_loads();
  endtask

  // Fairness: a 16-dword load of a core whose credits come back one at a time.
  task automatic test_fairness_credits();
    line_t lines[$];
    line_t wide;
    int unsigned serial;
    restart(16, 16, 16, 2);
    lines.delete();
    for (int set = 0; set < 16; set += 2)
      lines.push_back(make_line(64'h6500, set));
    wide = make_line(64'h6501, 33);
    lines.push_back(wide);
    preload(lines);
    credit_delay_max[3] = 3;
    accept_serials[3].delete();
    for (int k = 0; k < 6; k++)
      push_load(3, load_address(lines[k % 8], $urandom_range(15), 0), 0, 6'(8), 0, 1);
    push_load(3, line_address(wide), 4, 6'(8), 0, 1);
    for (int k = 0; k < 300; k++)
      push_load(3, load_address(lines[k % 8], $urandom_range(15), 0), 0, 6'(8), 0, 1);
    while (accept_serials[3].size() < 7)
      tick();
    serial = accept_serials[3][6];
    while (!finish_edge.exists(serial) && edge_count - accept_edge_of[serial] < 2000)
      tick();
    if (!finish_edge.exists(serial) || finish_edge[serial] - accept_edge_of[serial] > 400)
      fail("16-dword load starved by one-beat loads taking each returned credit");
    if (load_queue[3].size() == 0)
      fail("the one-beat stream ended before the 16-dword load completed");
    wait_loads();
  endtask

  // 300 one-dword hits of core 3 over the given lines, in edges from the first acceptance to the last return
  task automatic hit_stream_span(line_t lines[$], output longint span);
    accept_serials[3].delete();
    for (int k = 0; k < 300; k++)
      push_load(3, load_address(lines[k % lines.size()], $urandom_range(7), 0), 0, 6'(23), 0, 1);
    wait_core(3);
    span = finish_edge[accept_serials[3][299]] - accept_edge_of[accept_serials[3][0]];
  endtask

  // Loads parked on a held fill take no lookups, so a stream of one-dword hits of core 3 keeps its rate while the
  // request queues of the other cores are full of loads of that line in the same tag half.
  task automatic test_hits_beside_waiting_loads();
    restart(16, 16, 16, 16);
    for (int half = 0; half < 2; half++) begin
      line_t  lines[$];
      line_t  held;
      longint alone;
      longint beside;
      lines.delete();
      for (int k = 0; k < 8; k++)
        lines.push_back(make_line(64'h6800, 80 + 2 * k + half));
      held = make_line(64'h6801, 110 + half);
      preload(lines);
      hit_stream_span(lines, alone);

      hold_line[held] = 1;
      push_load(0, line_address(held), 4, 6'(22));
      while (requests_for(held) == 0)
        tick();
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 4 - (c == 0); k++) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(held, $urandom_range(15), size), size, 6'(22), 0, 1);
        end
      while (queued_loads() > 0)
        tick();
      tick(20);
      hit_stream_span(lines, beside);
      $display("hits beside waiting loads, half %0d: 300 hits in %0d cycles, %0d alone", half, beside, alone);
      if (beside > alone + alone / 8)
        fail($sformatf("300 hits took %0d cycles beside loads waiting on a fill, %0d alone (half %0d)", beside,
                       alone, half));
      if (requests_for(held) != 1)
        fail("a line with a held fill was requested again");
      hold_line[held] = 0;
      wait_quiet();
    end
  endtask

  // a core with one credit and a stream of misses
  task automatic test_one_credit_misses();
    restart(1, 16, 16, 2);
    for (int k = 0; k < 30; k++) begin
      bit [2:0] size;
      size = 3'(k % 4);
      push_load(0, load_address(make_line(64'h6600 + k, k), $urandom_range(15), size), size, 6'(k % 4), 0, 1);
    end
    for (int k = 0; k < 10; k++)
      push_load(3, line_address(make_line(64'h6700 + k, 40 + k)), 4, 6'(1), 0, 1);
    wait_loads(10000);
  endtask

  task automatic test_directed_b();
    run_step("tag_error_injection");
    test_tag_error_injection();
    run_step("fills_under_hits");
    test_fills_under_hits();
    run_step("fairness_banks");
    test_fairness_banks();
    run_step("fairness_credits");
    test_fairness_credits();
    run_step("one_credit_misses");
    test_one_credit_misses();
    run_step("hits_beside_waiting_loads");
    test_hits_beside_waiting_loads();
  endtask

  // register map

  task automatic test_register_map();
    bit [31:0] rdata;
    bit [31:0] value;
    bit        error;
    bit        completed;
    bit [7:0]  unlisted[5] = '{8'h20, 8'h40, 8'h80, 8'hFC, 8'h06};
    line_t     line;
    longint    earlier;

    reg_expect(8'h00);
    reg_expect(8'h04);
    reg_expect(8'h08);
    reg_expect(8'h0C);
    reg_expect(8'h10);
    reg_write32(8'h04, 32'hFFFF_FFFF);
    reg_expect(8'h04);
    reg_write32(8'h08, 32'hFFFF_FFFF);
    reg_expect(8'h08);
    reg_write32(8'h0C, 32'hFFFF_FFFF);
    reg_expect(8'h0C);
    reg_write32(8'h04, 32'h1);
    reg_access(1, 8'h00, 32'h0, rdata, error, completed);
    reg_expect(8'h00);
    foreach (unlisted[i]) begin
      reg_access(0, unlisted[i], 0, rdata, error, completed);
      if (!completed || error !== 1'b1)
        fail($sformatf("read of unlisted address %h had no error", unlisted[i]));
      reg_access(1, unlisted[i], 32'h0, rdata, error, completed);
      if (!completed || error !== 1'b1)
        fail($sformatf("write to unlisted address %h had no error", unlisted[i]));
    end
    reg_expect(8'h04);
    reg_expect(8'h08);
    reg_expect(8'h0C);

    // values other than 1, 2 and 4 do nothing, and a repeated command acts once
    line = make_line(64'h7000, 5);
    load_and_wait(0, line_address(line), 4);
    reg_write32(8'h08, {line[25:0], 6'h0});
    reg_write32(8'h0C, {16'h0, line[41:26]});
    earlier = requests_for(line);
    reg_write32(8'h10, 32'h0);
    reg_write32(8'h10, 32'h3);
    reg_write32(8'h10, 32'h8);
    load_and_wait(1, line_address(line), 4);
    if (requests_for(line) != earlier)
      fail("a COMMAND value that does nothing invalidated a line");
    model.change_line(line);
    reg_write32(8'h10, 32'h2);
    reg_write32(8'h10, 32'h2);
    model.invalidate_acknowledged(0, line);
    load_and_wait(2, line_address(line), 4);
    load_and_wait(3, line_address(line), 4);
    if (requests_for(line) != earlier + 1)
      fail($sformatf("repeated invalidate-by-address gave %0d requests, expected 1", requests_for(line) - earlier));

    // counters clear on command and not on read
    wait_quiet();
    check_counters_quiet();
    check_counters_quiet();
    clear_counters();
    check_counters_quiet();
  endtask

  // Invalidate by address while the line's miss is outstanding and memory has already changed. With
  // reverse_beats the held fill is sent as beat 1 and then beat 0.
  task automatic test_invalidate_outstanding(bit reverse_beats);
    line_t       line;
    longint      ack_edge;
    longint      release_edge;
    int unsigned waiters[$];
    waiters.delete();
    line = make_line(64'h7100 + reverse_beats, 90);
    wait_quiet();
    hold_line[line] = 1;
    accept_serials[0].delete();
    accept_serials[2].delete();
    push_load(0, line_address(line), 4, 6'(11));
    while (requests_for(line) == 0)
      tick();
    model.change_line(line);
    push_load(2, load_address(line, 9, 1), 1, 6'(12));
    tick(20);
    waiters.push_back(accept_serials[0][0]);
    waiters.push_back(accept_serials[2][0]);
    fork
      begin
        invalidate_line(line);
        ack_edge = edge_count;
      end
      begin
        @(posedge reg_req iff reg_addr == 8'h10);
        tick(40);
        push_load(3, line_address(line), 4, 6'(13));
        tick(120);
        release_edge = edge_count;
        if (reverse_beats) begin
          forced_order.push_back('{id: 0, beat: 1, line: line, version: 0, due: 0});
          forced_order.push_back('{id: 0, beat: 0, line: line, version: 0, due: 0});
        end
        hold_line[line] = 0;
      end
    join
    if (ack_edge <= release_edge)
      fail("invalidate acknowledged before the outstanding fill arrived");
    foreach (waiters[i])
      if (!finish_edge.exists(waiters[i]) || finish_edge[waiters[i]] >= ack_edge)
        fail("invalidate acknowledged before the waiting loads were served");
    push_load(1, line_address(line), 4, 6'(14), 0, 1);
    wait_quiet();
    if (requests_for(line) < 2)
      fail("load after the invalidate did not miss");
  endtask

  // Invalidate-all while all sixteen miss-table entries wait on held fills, eight lines in each tag half.
  task automatic test_invalidate_all_outstanding();
    line_t       lines[16];
    int          earlier[16];
    int unsigned waiters[$];
    longint      ack_edge;
    longint      release_edge;
    longint      requests_before;

    wait_quiet();
    for (int c = 0; c < 4; c++)
      accept_serials[c].delete();
    l2_hold_all = 1;
    requests_before = l2_requests_seen;
    for (int i = 0; i < 16; i++) begin
      lines[i] = make_line(64'h7400 + i, 48 + i);
      push_load(i % 4, load_address(lines[i], $urandom_range(15), 3'(i % 5)), 3'(i % 5), 6'(18));
    end
    wait_requests(requests_before + 16);
    tick(10);
    for (int c = 0; c < 4; c++)
      foreach (accept_serials[c][k])
        waiters.push_back(accept_serials[c][k]);

    fork
      begin
        invalidate_all();
        ack_edge = edge_count;
      end
      begin
        @(posedge reg_req iff reg_addr == 8'h10);
        tick(150);
        release_edge = edge_count;
        l2_hold_all = 0;
      end
    join
    if (ack_edge <= release_edge)
      fail("invalidate-all acknowledged while fills were held");
    foreach (waiters[i])
      if (!finish_edge.exists(waiters[i]) || finish_edge[waiters[i]] >= ack_edge)
        fail("invalidate-all acknowledged before the waiting loads were served");

    for (int i = 0; i < 16; i++) begin
      earlier[i] = requests_for(lines[i]);
      push_load(3 - i % 4, line_address(lines[i]), 4, 6'(19));
    end
    wait_quiet();
    for (int i = 0; i < 16; i++)
      if (requests_for(lines[i]) != earlier[i] + 1)
        fail($sformatf("line %0d, outstanding at an invalidate-all, hit after its acknowledge", i));
  endtask

  // ret_pending counts a load accepted on the edge that loads the last beat, and not one edge later.
  task automatic test_pending_cutoff();
    line_t first;
    line_t second;
    bit    on_load_edge[2];
    bit    on_sample_edge[2];
    first = make_line(64'h7200, 12);
    second = make_line(64'h7201, 13);
    load_and_wait(0, line_address(first), 4);
    load_and_wait(0, line_address(second), 4);
    for (int round = 0; round < 2; round++) begin
      on_load_edge[round] = 0;
      on_sample_edge[round] = 0;
      for (int offset = 1; offset <= 16; offset++) begin
        longint start;
        int unsigned a;
        int unsigned b;
        wait_quiet();
        accept_serials[0].delete();
        start = edge_count + 4;
        push_load(0, load_address(first, 3, round ? 4 : 2), round ? 3'd4 : 3'd2, 6'(5), start, 1);
        push_load(0, load_address(second, 5, 0), 0, 6'(5), start + offset, 1);
        wait_loads();
        a = accept_serials[0][0];
        b = accept_serials[0][1];
        if (accept_edge_of[b] == finish_edge[a])
          on_load_edge[round] = 1;
        if (accept_edge_of[b] == finish_edge[a] + 1)
          on_sample_edge[round] = 1;
      end
      if (!on_load_edge[round] || !on_sample_edge[round])
        fail($sformatf("pending cut-off not reached (round %0d: load edge %0d, sampling edge %0d)", round,
                       on_load_edge[round], on_sample_edge[round]));
    end
  endtask

  // After a register reset abandons a waiting invalidate-all, a new command must not take its acknowledge.
  task automatic test_abandoned_command();
    line_t     outstanding_line;
    line_t     target;
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    longint    ack_edge;
    longint    release_edge;
    longint    earlier;
    wait_quiet();
    outstanding_line = make_line(64'h7300, 40);
    target = make_line(64'h7301, 41);
    reg_write32(8'h08, {target[25:0], 6'h0});
    reg_write32(8'h0C, {16'h0, target[41:26]});
    hold_line[outstanding_line] = 1;
    push_load(0, line_address(outstanding_line), 4, 6'(15));
    while (requests_for(outstanding_line) == 0)
      tick();

    fork
      reg_access(1, 8'h10, 32'h1, rdata, error, completed);
      begin
        #300;
        push_load(1, line_address(target), 4, 6'(17));
        wait_core(1);
        push_load(2, load_address(target, 4, 2), 2, 6'(17));
        wait_core(2);
        pulse_reg_reset(40.0);
      end
    join
    if (completed)
      fail("invalidate-all waiting on a held fill was acknowledged");
    earlier = requests_for(target);
    if (earlier != 1)
      fail($sformatf("target line requested %0d times before the new command", earlier));

    model.change_line(target);
    fork
      begin
        reg_write32(8'h10, 32'h2);
        ack_edge = edge_count;
        model.invalidate_acknowledged(0, target);
        push_load(1, line_address(target), 4, 6'(16), 0, 1);
      end
      begin
        tick(300);
        release_edge = edge_count;
        hold_line[outstanding_line] = 0;
      end
    join
    wait_quiet();
    if (ack_edge <= release_edge)
      fail("command after a register reset was acknowledged before the abandoned one cleared");
    if (requests_for(target) != earlier + 1)
      fail("invalidate-by-address after a register reset had no effect");
  endtask

  // A register reset during an invalidate of line A, starting at each register edge from the one that raises
  // reg_req to the one that samples reg_ack, then an invalidate-all in the first register cycle after it. Line
  // 0x3080 changes too, and it lies in another set because an invalidate by address clears A's whole set. So
  // only an invalidate-all that has really run makes both lines miss.
  task automatic test_reset_in_invalidate();
    line_t     lines[2];
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    int        span;
    lines[0] = make_line(0, 64);
    lines[1] = make_line(1, 66);
    wait_quiet();
    foreach (lines[k])
      load_and_wait(k, line_address(lines[k]), 4);
    reg_write32(8'h08, {lines[0][25:0], 6'h0});
    reg_write32(8'h0C, {16'h0, lines[0][41:26]});

    // register edges from the raise to the sampling of reg_ack, undisturbed
    span = 0;
    fork
      reg_write32(8'h10, 32'h2);
      begin
        @(posedge reg_req iff reg_addr == 8'h10);
        do begin
          @(posedge reg_clk);
          span++;
        end while (reg_ack !== 1'b1);
      end
    join
    model.invalidate_acknowledged(0, lines[0]);

    for (int offset = 0; offset <= span; offset++) begin
      int earlier[2];
      wait_quiet();
      foreach (lines[k]) begin
        load_and_wait(k, line_address(lines[k]), 4);
        model.change_line(lines[k]);
      end
      fork
        reg_access(1, 8'h10, 32'h2, rdata, error, completed);
        begin
          @(posedge reg_req iff reg_addr == 8'h10);
          if (offset > 0) begin
            repeat (offset) @(posedge reg_clk);
            #(skew);
          end
          reg_rst_n = 0;
          #(40.0);
          reg_rst_n = 1;
        end
      join
      if (completed && !error)
        model.invalidate_acknowledged(0, lines[0]);
      invalidate_all();
      foreach (lines[k]) begin
        earlier[k] = requests_for(lines[k]);
        push_load(0, line_address(lines[k]), 4, 6'(27), 0, 1);
      end
      wait_quiet();
      foreach (lines[k])
        if (requests_for(lines[k]) != earlier[k] + 1)
          fail($sformatf("line %h hit after an invalidate-all that followed a register reset (offset %0d)",
                         lines[k], offset));
    end
  endtask

  // Line A's miss holds an invalidate of A, which a register reset abandons. The fill is released 0 to 12 edges
  // after the reset ends while the host at once sets INV_ADDR to the target and writes COMMAND = 2. The target is
  // 0x3080 in set 66, since the invalidate of A clears all of set 64 and would hide a command that never ran.
  task automatic test_stale_acknowledge();
    line_t     held;
    line_t     target;
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    held = make_line(0, 64);
    target = make_line(1, 66);
    for (int offset = 0; offset <= 12; offset++) begin
      longint      first_ack_edge;
      int          earlier;
      int unsigned waiter;
      wait_quiet();
      load_and_wait(1, line_address(target), 4);
      invalidate_line(held);
      hold_line[held] = 1;
      accept_serials[0].delete();
      push_load(0, line_address(held), 4, 6'(28));
      while (requests_for(held) == 0 || accept_serials[0].size() == 0)
        tick();
      waiter = accept_serials[0][0];
      model.change_line(target);
      earlier = requests_for(target);

      fork
        begin
          reg_access(1, 8'h10, 32'h2, rdata, error, completed);
          wait (reg_rst_n);
          reg_write32(8'h08, {target[25:0], 6'h0});
          first_ack_edge = edge_count;
          reg_write32(8'h0C, {16'h0, target[41:26]});
          reg_write32(8'h10, 32'h2);
          model.invalidate_acknowledged(0, target);
          push_load(2, line_address(target), 4, 6'(29), 0, 1);
        end
        begin
          @(posedge reg_req iff reg_addr == 8'h10);
          repeat (10) @(posedge reg_clk);
          pulse_reg_reset(40.0);
          tick(offset);
          hold_line[held] = 0;
        end
      join
      wait_quiet();
      if (completed)
        fail($sformatf("invalidate waiting on a held fill was acknowledged (offset %0d)", offset));
      if (!finish_edge.exists(waiter) || first_ack_edge <= finish_edge[waiter])
        fail($sformatf("access after a register reset acknowledged at edge %0d, before the held load returned (offset %0d)",
                       first_ack_edge, offset));
      if (requests_for(target) != earlier + 1)
        fail($sformatf("target line did not miss after its invalidate (offset %0d)", offset));
    end
  endtask

  task automatic test_directed_c();
    run_step("register_map");
    test_register_map();
    run_step("invalidate_outstanding");
    test_invalidate_outstanding(0);
    run_step("invalidate_outstanding_reversed");
    test_invalidate_outstanding(1);
    run_step("invalidate_all_outstanding");
    test_invalidate_all_outstanding();
    run_step("pending_cutoff");
    test_pending_cutoff();
    run_step("abandoned_command");
    test_abandoned_command();
    run_step("reset_in_invalidate");
    test_reset_in_invalidate();
    run_step("stale_acknowledge");
    test_stale_acknowledge();
  endtask

  // waking entries, bounded waits and 16-dword loads on two credits

  // Ends the run at once when loads hang, so a later step does not wait on the same loads again.
  task automatic settle_or_stop(string step, int limit);
    int errors_before;
    errors_before = model.errors;
    wait_quiet(limit);
    if (model.errors != errors_before) begin
      fail($sformatf("%s: loads or fills did not settle in %0d cycles", step, limit));
      model.show_outstanding();
      finish_run();
    end
  endtask

  // A half 0 miss of core 1 that finds no free miss-table entry parks while entry 1's own tag write lands. Fourteen
  // held misses of tag half 1 take entries 15 to 2, line L of half 1 takes entry 1 and the probe's line X of half 0
  // takes entry 0. Both fills are written with a bad check bit, so the probe misses again once X has filled. X's
  // beats go at edge T and T + 1, L's at T + d and T + d + 1. Whatever d, the probe must take the first entry that
  // frees (its own entry 0 or L's entry 1), so X is requested again before the held fills are released.
  task automatic parked_miss_round(int slot, int d, line_t resident, output bit early);
    line_t  odd_line;
    line_t  probe_line;
    longint start;
    int     held;
    int     round;
    round = 16 * slot + d;
    wait_quiet();
    l2_hold_all = 1;
    start = l2_requests_seen;

    // Core 1 takes four loads on consecutive edges into queue entries 0 to 3. The one in entry `slot` hits and
    // leaves it free for the probe, which is accepted last, since a load takes the lowest free entry.
    held = 0;
    for (int k = 0; k < 4; k++) begin
      if (k == slot) begin
        push_load(1, load_address(resident, $urandom_range(15), 0), 0, 6'(30), edge_count + 4, 1);
      end else begin
        push_load(1, load_address(make_line(64'h8000 + 16 * round + held, 2 * held + 1), $urandom_range(15), 0), 0,
                  6'(30), edge_count + 4, 1);
        held++;
      end
    end
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 4 && c != 1 && held < 14; k++) begin
        push_load(c, load_address(make_line(64'h8000 + 16 * round + held, 2 * held + 1), $urandom_range(15), 0), 0,
                  6'(30), 0, 1);
        held++;
      end
    wait_requests(start + 14);
    while (model.outstanding[1].size() > 3)
      tick();

    odd_line = make_line(64'h8800 + round, 31);
    probe_line = make_line(64'h9000 + round, 40);
    reg_write32(8'h04, 32'h3);
    push_load(3, load_address(odd_line, $urandom_range(15), 0), 0, 6'(31), 0, 1);
    wait_requests(start + 15);
    push_load(1, load_address(probe_line, $urandom_range(15), 0), 0, 6'(32), 0, 1);
    wait_requests(start + 16);
    tick(10);
    if (id_of_line[odd_line] != 1 || id_of_line[probe_line] != 0)
      fail($sformatf("parked miss (entry %0d, d %0d): line L took id %0d and line X id %0d, wanted 1 and 0", slot, d,
                     id_of_line[odd_line], id_of_line[probe_line]));

    // beats at T, T + 1, T + d and T + d + 1
    start = edge_count + 2;
    forced_order.push_back('{id: 0, beat: 0, line: probe_line, version: 0, due: 0});
    forced_order.push_back('{id: 0, beat: 1, line: probe_line, version: 0, due: 0});
    while (edge_count < start + d - 2)
      tick();
    forced_order.push_back('{id: 0, beat: 0, line: odd_line, version: 0, due: 0});
    forced_order.push_back('{id: 0, beat: 1, line: odd_line, version: 0, due: 0});
    while (forced_order.size() > 0)
      tick();
    if (beat_edge[{probe_line, 1'b1}] != start + 1 || beat_edge[{odd_line, 1'b1}] != start + d + 1)
      fail($sformatf("parked miss (entry %0d, d %0d): last beats at edges %0d and %0d, wanted %0d and %0d", slot, d,
                     beat_edge[{probe_line, 1'b1}], beat_edge[{odd_line, 1'b1}], start + 1, start + d + 1));
    tick(80);
    early = requests_for(probe_line) >= 2;
    if (early)
      $display("parked miss, queue entry %0d, d %0d: line X requested again before the release", slot, d);
    else
      $display("parked miss, queue entry %0d, d %0d: line X requested again after the release", slot, d);

    // Fills written after CTRL is back at 1 are good, and each bad fill is seen by exactly one lookup.
    reg_write32(8'h04, 32'h1);
    l2_hold_all = 0;
    settle_or_stop($sformatf("parked miss (entry %0d, d %0d)", slot, d), 3000);
    model.tag_errors_expected += 2;
    if (requests_for(probe_line) != 2)
      fail($sformatf("parked miss (entry %0d, d %0d): line X requested %0d times, wanted 2", slot, d,
                     requests_for(probe_line)));
  endtask

  // d runs from 2 to 7 with the probe in queue entry 0, and 4 and 5 with the probe in each other entry of core 1's
  // queue.
  task automatic test_parked_miss_waking_entry();
    line_t resident;
    bit    early;
    resident = make_line(64'h8F00, 42);
    load_and_wait(0, line_address(resident), 4);
    for (int slot = 0; slot < 4; slot++)
      for (int d = slot == 0 ? 2 : 4; d <= (slot == 0 ? 7 : 5); d++) begin
        parked_miss_round(slot, d, resident, early);
        if (!early)
          fail($sformatf("parked miss: queue entry %0d at d %0d: X waited for the held fills", slot, d));
      end
    reg_expect(8'h1C);
  endtask

  // Waits beside two 16-dword streams in one tag half, against the bounds derived in the test plan: a one-dword
  // hit of bank 1 reaches the port register at most 13 edges after its acceptance and one of bank 0 at most 10, and
  // a bank 1 fill beat gives its fill credit back at most 7 edges after it was sampled. Cores a and b stream on even
  // and odd edges, and the lone core is accepted at four phases against them.
  task automatic test_waits_beside_streams();
    int     groups[2][3] = '{'{0, 1, 2}, '{2, 3, 0}};
    line_t  streamed[2][$];
    line_t  lone[2];
    longint longest[3] = '{0, 0, 0};
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 32; k++)
        streamed[half].push_back(make_line(64'h6A00, 2 * k + half));
      lone[half] = make_line(64'h6A01, 70 + half);
      streamed[half].push_back(lone[half]);
      preload(streamed[half]);
      void'(streamed[half].pop_back());
    end

    for (int half = 0; half < 2; half++) begin
      for (int g = 0; g < 2; g++) begin
        int a;
        int b;
        int c;
        a = groups[g][0];
        b = groups[g][1];
        c = groups[g][2];
        for (int k = 0; k < 300; k++) begin
          push_load(a, line_address(streamed[half][k % 32]), 4, 6'(a), 0, 1, 0);
          push_load(b, line_address(streamed[half][(k + 16) % 32]), 4, 6'(b), 0, 1, 1);
        end
        tick(30);

        // one-dword hits of the lone core
        for (int bank = 0; bank < 2; bank++)
          for (int phase = 0; phase < 4; phase++) begin
            int unsigned serial;
            longint      latency;
            accept_serials[c].delete();
            push_load(c, {lone[half], bank[0], 5'(4 * $urandom_range(7))}, 0, 6'(c), edge_count + 3 + phase, 1);
            while (accept_serials[c].size() == 0)
              tick();
            serial = accept_serials[c][0];
            while (!finish_edge.exists(serial) && edge_count - accept_edge_of[serial] < 400)
              tick();
            latency = finish_edge.exists(serial) ? finish_edge[serial] - accept_edge_of[serial] : -1;
            if (latency > longest[bank])
              longest[bank] = latency;
            if (latency < 0 || latency > (bank ? 13 : 10))
              fail($sformatf("hit of bank %0d beside streams of cores %0d and %0d in half %0d: %0d edges, bound %0d",
                             bank, a, b, half, latency, bank ? 13 : 10));
            tick(5);
          end

        // bank 1 fill beats of the lone core's misses
        for (int phase = 0; phase < 4; phase++) begin
          line_t  missing;
          longint sent;
          missing = make_line(64'h6B00 + 8 * half + 4 * g + phase, 72 + 2 * phase + half);
          hold_line[missing] = 1;
          push_load(c, line_address(missing), 0, 6'(c), 0, 1);
          while (requests_for(missing) == 0)
            tick();
          tick(4);
          forced_order.push_back('{id: 0, beat: 0, line: missing, version: 0, due: 0});
          while (forced_order.size() > 0)
            tick();
          tick(12 + phase);
          fill_credit_edges.delete();
          forced_order.push_back('{id: 0, beat: 1, line: missing, version: 0, due: 0});
          while (forced_order.size() > 0)
            tick();
          sent = beat_edge[{missing, 1'b1}];
          while (fill_credit_edges.size() == 0 && edge_count - sent < 400)
            tick();
          if (fill_credit_edges.size() > 0 && fill_credit_edges[0] - sent > longest[2])
            longest[2] = fill_credit_edges[0] - sent;
          if (fill_credit_edges.size() == 0 || fill_credit_edges[0] - sent > 7)
            fail($sformatf("bank 1 fill beat beside streams of cores %0d and %0d in half %0d: credit at %0d edges, bound 7",
                           a, b, half, fill_credit_edges.size() ? fill_credit_edges[0] - sent : -1));
          hold_line[missing] = 0;
          wait_core(c);
        end

        if (load_queue[a].size() == 0 || load_queue[b].size() == 0)
          fail($sformatf("the streams of cores %0d and %0d ended before the waits were measured", a, b));
        wait_loads();
      end
    end
    $display("waits beside streams: bank 0 hits at most %0d edges, bank 1 hits %0d, bank 1 fill credits %0d",
             longest[0], longest[1], longest[2]);
  endtask

  // 16-dword loads of a core that gives exactly 2 credits. A lone one is a hit of 8 edges, and a stream gets a
  // grant every 10 cycles when each credit comes back at the earliest. One sent while a one-dword load holds the
  // other credit waits for that credit, which the core keeps for 0 to 40 cycles, and has its first beat in the port
  // register 7 edges after the edge that counts it.
  task automatic test_wide_loads_two_credits();
    line_t  lines[$];
    longint firsts[$];
    int     hold_lengths[5] = '{0, 1, 2, 6, 40};
    restart(2, 16, 16, 16);
    credit_delay_max[0] = 0;
    lines.delete();
    for (int k = 0; k < 8; k++)
      lines.push_back(make_line(64'h6C00, 100 + k));
    preload(lines);

    // lone loads
    foreach (lines[k]) begin
      int unsigned serial;
      accept_serials[0].delete();
      push_load(0, line_address(lines[k]), 4, 6'(33), 0, 1);
      wait_core(0);
      serial = accept_serials[0][0];
      if (finish_edge[serial] - 1 - accept_edge_of[serial] > 8)
        fail($sformatf("lone 16-dword hit with two credits took %0d edges to its first beat",
                       finish_edge[serial] - 1 - accept_edge_of[serial]));
    end

    // a stream, in first-beat order since the two tag halves take turns
    accept_serials[0].delete();
    for (int k = 0; k < 12; k++)
      push_load(0, line_address(lines[k % 8]), 4, 6'(34), 0, 1);
    wait_core(0);
    firsts.delete();
    foreach (accept_serials[0][k])
      firsts.push_back(finish_edge[accept_serials[0][k]] - 1);
    firsts.sort();
    for (int k = 1; k < firsts.size(); k++)
      if (firsts[k] - firsts[k - 1] != 10)
        fail($sformatf("16-dword stream with two credits: first beats %0d edges apart, expected 10",
                       firsts[k] - firsts[k - 1]));

    // the second credit comes back late
    foreach (hold_lengths[i]) begin
      int unsigned short_load;
      int unsigned long_load;
      longint      counted;
      accept_serials[0].delete();
      credit_edges[0].delete();
      credit_hold[0] = hold_lengths[i] > 0;
      push_load(0, load_address(lines[i], $urandom_range(15), 0), 0, 6'(35), 0, 1);
      push_load(0, line_address(lines[i + 1]), 4, 6'(35), 0, 1);
      while (accept_serials[0].size() < 2)
        tick();
      short_load = accept_serials[0][0];
      long_load = accept_serials[0][1];
      while (!finish_edge.exists(short_load))
        tick();
      tick(hold_lengths[i]);
      credit_hold[0] = 0;
      wait_core(0);
      counted = -1;
      foreach (credit_edges[0][k])
        if (counted < 0 && credit_edges[0][k] > finish_edge[short_load])
          counted = credit_edges[0][k];
      if (counted < 0 || finish_edge[long_load] - 1 != counted + 7)
        fail($sformatf("16-dword load waiting for a credit held %0d cycles: credit at edge %0d, first beat at %0d",
                       hold_lengths[i], counted, finish_edge[long_load] - 1));
    end
  endtask


  // Seven loads of one wave outstanding, the most that a core can have. Core c waits on a held miss, then takes a
  // 16-dword hit at edge E - 8 and two one-dword hits in line half 1 at E - 7 and E - 6, which join the 16-dword
  // loads of cores a and b as second-beat members, so all three hits leave the queue with their beats still to
  // come. Misses refill the three freed entries at E - 2, E - 1 and E, and the first beat of the 16-dword hit, at
  // edge E, must show 7. The held fills are then released one at a time, down to 0.
  task automatic test_largest_wave_count();
    for (int c = 0; c < 4; c++) begin
      int          a;
      int          b;
      bit [5:0]    wave;
      line_t       wide;
      line_t       joined[2];
      line_t       missing[4];
      longint      target;
      bit [4:0]    expected[$];
      a = (c + 1) % 4;
      b = (c + 2) % 4;
      wave = 6'(40 + c);
      wide = make_line(64'hA000 + c, 2 * c);
      joined[0] = make_line(64'hA010 + c, 2 * c + 1);
      joined[1] = make_line(64'hA020 + c, 2 * c + 8);
      for (int k = 0; k < 4; k++) begin
        missing[k] = make_line(64'hA100 + 4 * c + k, 16 + 2 * k + (k & 1));
        hold_line[missing[k]] = 1;
      end
      preload('{wide, joined[0], joined[1]});

      pending_watch[c] = wave;
      pending_log[c].delete();
      push_load(c, line_address(missing[0]), 0, wave, 0, 1);
      while (requests_for(missing[0]) == 0)
        tick();
      tick(10);

      target = edge_count + 20;
      push_load(c, line_address(wide), 4, wave, target - 8, 1);
      push_load(c, {joined[0], 6'h20}, 0, wave, target - 7, 1);
      push_load(c, {joined[1], 6'h24}, 0, wave, target - 6, 1);
      push_load(a, line_address(joined[0]), 4, 6'(50), target - 7, 1);
      push_load(b, line_address(joined[1]), 4, 6'(50), target - 6, 1);
      for (int k = 1; k < 4; k++)
        push_load(c, line_address(missing[k]), 0, wave, target - 3 + k, 1);
      while (model.outstanding[c].size() > 4 || queued_loads() > 0)
        tick();
      wait_core(a);
      wait_core(b);

      for (int k = 0; k < 4; k++) begin
        hold_line[missing[k]] = 0;
        while (model.outstanding[c].size() > 3 - k)
          tick();
      end
      wait_quiet();
      pending_watch[c] = -1;

      for (int k = 7; k >= 0; k--)
        expected.push_back(5'(k));
      if (pending_log[c] != expected)
        fail($sformatf("core %0d: wave %0d pending %p over its beats, expected %p", c, wave, pending_log[c],
                       expected));
    end
  endtask

  task automatic test_directed_d();
    run_step("parked_miss_waking_entry");
    test_parked_miss_waking_entry();
    run_step("waits_beside_streams");
    test_waits_beside_streams();
    run_step("wide_loads_two_credits");
    test_wide_loads_two_credits();
  endtask


  // One load of a set on a quiet cache, checked against the replacement model: a predicted hit makes no line
  // request, a predicted miss exactly one. With partner >= 0 a second core loads the same line on the same edge,
  // so both are served by one lookup.
  task automatic policy_load(int core, line_t line, int partner = -1);
    int     predicted;
    bit     evicts;
    line_t  victim;
    longint requests_before;
    int     line_before;
    longint start;
    bit [2:0] size;
    wait_quiet();
    tick(20);
    predicted = model.replacement.predict(line, edge_count, evicts, victim);
    if (predicted < 0) begin
      fail($sformatf("replacement policy: the model holds %0d states for the set of line %h",
                     model.replacement.state_count(line), line));
      return;
    end
    requests_before = l2_requests_seen;
    line_before = requests_for(line);
    start = edge_count + 4;
    size = 3'($urandom_range(4));
    push_load(core, load_address(line, $urandom_range(15), size), size, 6'(36), start, 1);
    if (partner >= 0)
      push_load(partner, line_address(line), 4, 6'(37), start, 1);
    wait_quiet();
    if (l2_requests_seen - requests_before != (predicted ? 0 : 1) || requests_for(line) - line_before != (predicted ? 0 : 1)) begin
      string expected;
      expected = predicted ? "a hit" : evicts ? $sformatf("a miss evicting %h", victim) : "a miss into an invalid way";
      fail($sformatf("replacement policy: load of line %h made %0d line requests (%0d of the line), predicted %s", line,
                     l2_requests_seen - requests_before, requests_for(line) - line_before, expected));
    end
  endtask

  // In each tag half, four lines fill the four ways of a cleared set, they are touched in one of the 24 orders,
  // a fifth line misses, and all five are loaded again. Every load is checked against the model's prediction.
  task automatic test_replacement_policy();
    for (int half = 0; half < 2; half++) begin
      int set;
      set = 96 + half;
      for (int order = 0; order < 24; order++) begin
        line_t lines[5];
        int    touch[4];
        int    left[$];
        int    pick;
        pick = order;
        left = '{0, 1, 2, 3};
        for (int k = 0; k < 4; k++) begin
          touch[k] = left[pick % left.size()];
          left.delete(pick % left.size());
          pick = pick / (4 - k);
        end
        for (int k = 0; k < 5; k++)
          lines[k] = make_line(64'hD000 + 8 * order + k, set);
        invalidate_line(lines[0]);
        for (int k = 0; k < 4; k++)
          policy_load(k, lines[k]);
        for (int k = 0; k < 4; k++)
          policy_load((k + order) % 4, lines[touch[k]], k == 2 ? (k + order + 1) % 4 : -1);
        policy_load(order % 4, lines[4]);
        for (int k = 0; k < 5; k++)
          policy_load((k + 1) % 4, lines[(k + order) % 5]);
      end
    end
  endtask


  // With CTRL = 3 every fill carries a bad check bit. A load whose tag read comes right after the tag write still
  // matches the entry, now filled, and is sent back to its queue to look up again, where it misses on the failing
  // way and the line is requested anew. Three cores load the line from 2 to 9 edges after its last beat, so one
  // of them reads at that edge. The loads complete once CTRL is back at 1.
  task automatic test_replay_after_fill();
    wait_quiet();
    for (int half = 0; half < 2; half++) begin
      for (int offset = 2; offset <= 9; offset++) begin
        line_t  line;
        longint release_edge;
        line = make_line(64'hE000 + 16 * half + offset, 100 + 2 * offset + half);
        reg_write32(8'h04, 32'h3);
        hold_line[line] = 1;
        push_load(0, line_address(line), 0, 6'(38));
        while (requests_for(line) == 0)
          tick();
        tick(5);
        release_edge = edge_count + 2;
        forced_order.push_back('{id: 0, beat: 0, line: line, version: 0, due: 0});
        forced_order.push_back('{id: 0, beat: 1, line: line, version: 0, due: 0});
        hold_line[line] = 0;
        for (int c = 1; c < 4; c++)
          push_load(c, load_address(line, $urandom_range(15), 0), 0, 6'(38), release_edge + offset + c - 1, 1);
        tick(80);
        reg_write32(8'h04, 32'h1);
        wait_quiet();
      end
    end
    invalidate_all();
    clear_counters();
  endtask

  task automatic test_directed_e();
    run_step("replacement_policy");
    test_replacement_policy();
    run_step("largest_wave_count");
    test_largest_wave_count();
    run_step("replay_after_fill");
    test_replay_after_fill();
  endtask

  // hangs

  // Every load of a hang case must return within this many cycles of the case's last input. A working cache
  // needs a few hundred at most, since each case leaves at most a queue's worth of misses per core.
  localparam int HANG_BOUND = 3000;

  // Waits for every load that the case sent from edge first_input on to return, and fails naming the loads
  // left over once HANG_BOUND cycles have passed since its last input. Edges in the message count from
  // first_input.
  task automatic expect_returns(string name, longint first_input, longint last_input, longint accepted_before,
                                int sent, output bit returned);
    returned = 1;
    while (queued_loads() > 0 || model.outstanding_loads() > 0) begin
      tick();
      if (edge_count - last_input > HANG_BOUND) begin
        longint last_return;
        last_return = first_input;
        foreach (finish_edge[serial])
          if (finish_edge[serial] > last_return)
            last_return = finish_edge[serial];
        fail({$sformatf("%s: %0d loads not returned %0d cycles after the last input at edge %0d ", name,
                        model.outstanding_loads() + queued_loads(), HANG_BOUND, last_input - first_input),
              $sformatf("(%0d outstanding, %0d not accepted); last return at edge %0d, ", model.outstanding_loads(),
                        queued_loads(), last_return - first_input),
              $sformatf("last line request at edge %0d, %0d requests outstanding, the L2 holds %0d fill credits",
                        last_request_edge - first_input, model.requests_outstanding(), l2_credits)});
        model.show_outstanding();
        returned = 0;
        return;
      end
    end
    if (model.loads_accepted - accepted_before != sent)
      fail($sformatf("%s: %0d loads accepted, %0d sent", name, model.loads_accepted - accepted_before, sent));
    $display("%s: %0d loads returned by edge %0d, %0d cycles after the last input", name, sent,
             edge_count - first_input, edge_count - last_input);
  endtask

  // A core reset ends a case whose loads did not return, so the next case starts on an idle cache.
  task automatic hang_restart(int budget0, int budget1, int budget2, int budget3);
    foreach (hold_line[line])
      hold_line[line] = 0;
    l2_hold_all = 0;
    l2_ready_pct = 100;
    credit_budget[0] = budget0;
    credit_budget[1] = budget1;
    credit_budget[2] = budget2;
    credit_budget[3] = budget3;
    pulse_core_reset(50.0);
    wait_core_ready();
  endtask

  // Case A: core 0 misses on lines A to D of set 0x46 with their fills held, which takes every way of the set.
  // Cores 1 to 3 then load lines E and F of the set and lines A to D again, and the fills are released. Each
  // row gives the edge from the first acceptance, the core, the line (0 to 5 for A to F), the dwords and the
  // first dword in the line. The beats go at edges 48 to 51, which the L2's four credits allow, and then every
  // second edge. A credit comes back within 7 edges of its beat, so every beat finds one on time.
  task automatic hang_case_a(output bit returned);
    line_t  lines[6];
    int     rows[16][5];
    int     beat_edges[8];
    longint expected_edge[4][$];
    int     first[4];
    longint base;
    longint accepted_before;
    lines = '{42'h177e3bfedc6, 42'h216a440de46, 42'h1bef0ca03c6, 42'h09ccfc7a546, 42'h20701bb53c6,
              42'h14af8733fc6};
    rows = '{'{0, 0, 0, 4, 4}, '{1, 0, 1, 2, 14}, '{2, 0, 2, 8, 8}, '{3, 0, 3, 4, 8},
             '{15, 1, 4, 4, 8}, '{15, 2, 5, 1, 7}, '{15, 3, 4, 1, 5},
             '{16, 1, 5, 8, 8}, '{16, 2, 4, 4, 4}, '{16, 3, 5, 16, 0},
             '{20, 1, 3, 16, 0}, '{20, 2, 1, 16, 0}, '{20, 3, 1, 16, 0},
             '{21, 1, 2, 8, 0}, '{21, 2, 0, 1, 8}, '{21, 3, 3, 2, 2}};
    beat_edges = '{48, 49, 50, 51, 55, 57, 59, 61};
    wait_quiet();
    l2_ready_pct = 100;
    l2_latency_min = 0;
    l2_latency_max = 0;
    l2_beat_gap_max = 0;
    for (int k = 0; k < 4; k++)
      hold_line[lines[k]] = 1;
    for (int c = 0; c < 4; c++)
      first[c] = accept_serials[c].size();
    accepted_before = model.loads_accepted;

    base = edge_count + 4;
    foreach (rows[k]) begin
      int core;
      core = rows[k][1];
      push_load(core, line_address(lines[rows[k][2]]) + 4 * rows[k][4], 3'($clog2(rows[k][3])), 6'(40 + core),
                base + rows[k][0], 1);
      expected_edge[core].push_back(base + rows[k][0]);
    end

    // beat 0 and then beat 1 of each line, A to D
    for (int b = 0; b < 8; b++) begin
      while (edge_count < base + beat_edges[b] - 2)
        tick();
      if (requests_for(lines[b / 2]) == 0) begin
        fail($sformatf("hang_a: line %0d (%h) was not requested before its fill", b / 2, lines[b / 2]));
        continue;
      end
      forced_order.push_back('{id: 0, beat: b[0], line: lines[b / 2], version: 0, due: 0});
    end
    $display("hang_a: line requests of A to D at edges %0d %0d %0d %0d", request_edge_of[lines[0]] - base,
             request_edge_of[lines[1]] - base, request_edge_of[lines[2]] - base, request_edge_of[lines[3]] - base);

    expect_returns("hang_a", base, base + 61, accepted_before, 16, returned);

    // The table must have been driven as given.
    for (int c = 0; c < 4; c++)
      foreach (expected_edge[c][j]) begin
        longint edge_number;
        edge_number = first[c] + j < accept_serials[c].size() ? accept_edge_of[accept_serials[c][first[c] + j]] : -1;
        if (edge_number != expected_edge[c][j])
          fail($sformatf("hang_a: load %0d of core %0d accepted at edge %0d, wanted %0d", j, c, edge_number - base,
                         expected_edge[c][j] - base));
      end
    for (int k = 0; k < 4; k++)
      for (int beat = 0; beat < 2; beat++) begin
        longint edge_number;
        edge_number = beat_edge.exists({lines[k], 1'(beat)}) ? beat_edge[{lines[k], 1'(beat)}] - base : -1;
        if (edge_number != beat_edges[2 * k + beat])
          fail($sformatf("hang_a: beat %0d of line %0d sampled at edge %0d, wanted %0d", beat, k, edge_number,
                         beat_edges[2 * k + beat]));
      end
    for (int k = 0; k < 4; k++)
      hold_line[lines[k]] = 0;
  endtask

  // Case B: sixteen loads of two lines of an empty set wait on their line requests, which the L2 does not take.
  // CTRL = 2 turns merging off and error injection on before the L2 takes the requests, so every fill is bad
  // and the loads refetch, and CTRL = 0 then ends the injection.
  task automatic hang_case_b(output bit returned);
    line_t  lines[2];
    int     set;
    longint accepted_before;
    longint first_input;
    longint start;
    wait_quiet();
    set = $urandom_range(127);
    lines[0] = make_line(64'h6_0000 + $urandom_range(4095), set);
    lines[1] = make_line(64'h7_0000 + $urandom_range(4095), set);
    $display("hang_b: lines %h and %h in set %0d", lines[0], lines[1], set);
    invalidate_line(lines[0]);
    accepted_before = model.loads_accepted;

    l2_ready_pct = 0;
    first_input = edge_count + 1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 4; k++) begin
        bit [2:0] size;
        size = 3'($urandom_range(4));
        push_load(c, load_address(lines[$urandom_range(1)], $urandom_range(15), size), size, 6'(44 + c), 0, 1);
      end
    start = edge_count;
    while (queued_loads() > 0 && edge_count - start < HANG_BOUND)
      tick();
    if (queued_loads() > 0)
      fail($sformatf("hang_b: %0d loads not accepted while the line requests waited", queued_loads()));

    tick(150);
    reg_write32(8'h04, 32'h2);
    l2_latency_min = 0;
    l2_latency_max = 0;
    l2_beat_gap_max = 0;
    l2_ready_pct = 100;
    tick(300);
    reg_write32(8'h04, 32'h0);
    $display("hang_b: CTRL = 0 acknowledged at edge %0d, %0d line requests of the two lines",
             edge_count - first_input, requests_for(lines[0]) + requests_for(lines[1]));

    expect_returns("hang_b", first_input, edge_count, accepted_before, 16, returned);

    // The count of failing lookups depends on the timing of the writes, so it is cleared here.
    if (returned) begin
      wait_quiet();
      clear_counters();
    end
  endtask

  // Case C: every core offers a load in every cycle, each to a new line with consecutive line addresses, of
  // random size and wave, for +cycles= cycles, and the L2 answers every request at once.
  task automatic hang_case_c(output bit returned);
    line_t  next_line;
    int     window;
    int     sent;
    longint stop_edge;
    longint first_input;
    longint accepted_before;
    wait_quiet();
    window = plusarg_or("cycles", 4000);
    next_line = make_line(64'h10_0000 + 64'h1000 * seed, 0);
    l2_ready_pct = 100;
    l2_latency_min = 0;
    l2_latency_max = 0;
    l2_beat_gap_max = 0;
    accepted_before = model.loads_accepted;
    sent = 0;
    first_input = edge_count + 1;
    stop_edge = edge_count + window;
    while (edge_count < stop_edge) begin
      for (int c = 0; c < 4; c++)
        while (load_queue[c].size() < 2) begin
          bit [2:0] size;
          size = 3'($urandom_range(4));
          push_load(c, load_address(next_line, $urandom_range(15), size), size, 6'($urandom_range(63)), 0, 1);
          next_line++;
          sent++;
        end
      tick();
    end
    $display("hang_c: queue depth %0d, %0d loads offered in %0d cycles, %0d returned", REQ_QUEUE_DEPTH, sent,
             window, model.loads_accepted - accepted_before - model.outstanding_loads());
    expect_returns("hang_c", first_input, edge_count, accepted_before, sent, returned);
  endtask

  task automatic test_hang(string name);
    bit returned;
    case (name)
      "hang_a": hang_case_a(returned);
      "hang_b": hang_case_b(returned);
      default:  hang_case_c(returned);
    endcase
    if (!returned)
      finish_run();
  endtask

  // All three cases in one run, each from a core reset with its own credits
  task automatic test_hangs();
    bit returned;
    run_step("hang_a");
    hang_case_a(returned);
    if (returned)
      wait_quiet();
    hang_restart(10, 6, 4, 2);
    run_step("hang_b");
    hang_case_b(returned);
    if (returned)
      wait_quiet();
    hang_restart(16, 16, 16, 16);
    run_step("hang_c");
    hang_case_c(returned);
    if (!returned)
      finish_run();
  endtask

  initial begin
    model = new();
    model.outstanding_limit = REQ_QUEUE_DEPTH + 3;
    edge_count = 0;
    last_progress = 0;
    edge_limit = 400000;
    core_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    probe_in_reset = 0;
    core_reset_seen = 0;
    credits_started = 0;
    window_open = 0;
    window_dwords = 0;
    l2_hold_all = 0;
    l2_ready_pct = 100;
    l2_latency_min = 4;
    l2_latency_max = 20;
    l2_fill_gap_pct = 0;
    l2_beat_gap_max = 3;
    l2_requests_seen = 0;
    last_request_edge = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_prev_ack = 0;
    reg_prev_req = 0;
    reg_low_edges = 0;
    reg_reset_seen = 0;
    core_reset_fall_time = 0;
    core_reset_rise_time = 0;
    reg_raised_time = 0;
    last_latency = 0;
    background_on = 0;
    for (int c = 0; c < 4; c++)
      max_load_latency[c] = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    l2_req_ready = 0;
    l2_fill_valid = 0;
    next_l2_req_ready = 0;
    next_l2_fill_valid = 0;
    next_l2_fill_id = 0;
    next_l2_fill_beat = 0;
    next_l2_fill_data = 0;
    l2_fill_id = 0;
    l2_fill_beat = 0;
    l2_fill_data = 0;
    for (int c = 0; c < 4; c++) begin
      req_valid[c] = 0;
      req_addr[c] = 0;
      req_size[c] = 0;
      req_dest[c] = 0;
      req_wave[c] = 0;
      ret_credit[c] = 0;
      next_req_valid[c] = 0;
      next_req_addr[c] = 0;
      next_req_size[c] = 0;
      next_req_dest[c] = 0;
      next_req_wave[c] = 0;
      next_ret_credit[c] = 0;
      held_known[c] = 0;
      beats_seen[c] = 0;
      dwords_seen[c] = 0;
      pending_watch[c] = -1;
    end
    set_cores(80, 16, 4);
    clear_agents();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    configure_test();
`ifndef QUEUE_DEPTH_OVERRIDE
    if (REQ_QUEUE_DEPTH != 4)
      fail($sformatf("the bench's depth is %0d, but the design keeps its own without QUEUE_DEPTH_OVERRIDE",
                     REQ_QUEUE_DEPTH));
`endif

    #50;
    reg_rst_n = 1;
    #3;
    core_rst_n = 1;
    wait_core_ready();

    case (test_name)
      "random":      test_random();
      "peak":        test_peak();
      "power_virus": test_power_virus();
      "resets":      test_resets();
      "directed_a":  test_directed_a();
      "directed_b":  test_directed_b();
      "directed_c":  test_directed_c();
      "directed_d":  test_directed_d();
      "directed_e":  test_directed_e();
      "hang":        test_hangs();
      "hang_a", "hang_b", "hang_c":
                     test_hang(test_name);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    finish_run();
  end

endmodule
