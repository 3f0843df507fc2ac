// Fill path: four-beat buffer behind the L2 fill credits.
//
// Each arriving beat takes a free slot and asks its tag half's arbiter for a bank write slot. A granted write
// drives the bank two cycles later, in the cycle the arbiter kept free, and the slot's credit goes back to the
// L2 when the beat has left. Once both beats of a line are written we ask for the tag read-modify-write, one
// line at a time in each half.
module sdc_fill_path (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,

  input  logic                  l2_fill_valid,
  input  logic [3:0]            l2_fill_id,
  input  logic                  l2_fill_beat,
  input  logic [255:0]          l2_fill_data,
  output logic                  l2_fill_credit,

  input  logic [15:0][41:0]     entry_line,
  input  logic [15:0][1:0]      entry_way,

  output logic [1:0]            bank_request,
  output logic [1:0]            bank_select,
  input  logic [1:0]            bank_grant,

  output logic [1:0]            tag_request,
  output logic [1:0][41:0]      tag_line,
  output logic [1:0][1:0]       tag_way,
  output logic [1:0][3:0]       tag_entry,
  input  logic [1:0]            tag_grant,

  output logic [1:0][1:0]       bank_write,
  output logic [1:0][7:0]       bank_row,
  output logic [1:0][255:0]     bank_data
);

  // buffer slots
  logic [3:0]         slot_valid;
  logic [3:0]         slot_granted;
  logic [3:0][3:0]    slot_entry;
  logic [3:0]         slot_beat;
  logic [3:0]         slot_half;
  logic [3:0][255:0]  slot_data;

  // Arrival into the lowest free slot
  // The slot's clock gate opens from slot_valid alone, because l2_fill_valid is too late for the gate's early
  // clock. A free slot's data may change, and only an arriving beat marks the slot valid.
  logic [3:0] next_slot;
  logic [3:0] arrive;

  always_comb begin
    logic found;

    found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      next_slot[s] = ~slot_valid[s] & ~found;
      found = found | ~slot_valid[s];
    end
  end

  assign arrive = {4{l2_fill_valid}} & next_slot;

  for (genvar s = 0; s < 4; s++) begin : g_slot_data
    logic         gated_clk;
    logic [255:0] data;

    sdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(next_slot[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= l2_fill_data;
    end

    assign slot_data[s] = data;
  end

  logic [1:0][1:0] bank_select_slot;

  // write stages, two per half
  logic [1:0]      stage_one;
  logic [1:0][1:0] stage_one_slot;
  logic [1:0]      stage_two;
  logic [1:0][1:0] stage_two_slot;
  logic [1:0]      stage_two_beat;
  logic [1:0][7:0] stage_two_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= bank_grant;
      stage_two <= stage_one;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [3:0] entry;

      entry = slot_entry[stage_one_slot[h]];
      stage_one_slot[h] <= bank_select_slot[h];
      stage_two_slot[h] <= stage_one_slot[h];
      stage_two_beat[h] <= slot_beat[stage_one_slot[h]];
      stage_two_row[h] <= {entry_line[entry][6:1], entry_way[entry]};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bank_write[h][0] = stage_two[h] & ~stage_two_beat[h];
      bank_write[h][1] = stage_two[h] & stage_two_beat[h];
      bank_row[h] = stage_two_row[h];
      bank_data[h] = slot_data[stage_two_slot[h]];
    end
  end

  // bank write requests, one held per half until granted

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!bank_request[h] || bank_grant[h]) begin
          logic [3:0] waiting;

          for (int s = 0; s < 4; s++) begin
            waiting[s] = slot_valid[s] & ~slot_granted[s] & (slot_half[s] == h[0]);
          end
          if (bank_grant[h]) begin
            waiting[bank_select_slot[h]] = 1'b0;
          end
          bank_request[h] <= |waiting;
          for (int s = 3; s >= 0; s--) begin
            if (waiting[s]) begin
              bank_select_slot[h] <= 2'(s);
              bank_select[h] <= slot_beat[s];
            end
          end
        end
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_granted <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (bank_grant[h]) begin
          slot_granted[bank_select_slot[h]] <= 1'b1;
        end
        if (stage_two[h]) begin
          slot_valid[stage_two_slot[h]] <= 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (arrive[s]) begin
          slot_valid[s] <= 1'b1;
          slot_granted[s] <= 1'b0;
        end
      end
    end
  end

  // The fill port's ID and beat are stored as they come, and the slot's half and row are looked up from the
  // stored ID, because the L2 ports leave too little of the cycle for the lookup.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (arrive[s]) begin
        slot_entry[s] <= l2_fill_id;
        slot_beat[s] <= l2_fill_beat;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_half[s] = entry_line[slot_entry[s]][0];
    end
  end

  // fill credits, one pulse a cycle
  logic [2:0] credit_pending;
  logic [2:0] credit_total;

  assign credit_total = credit_pending + 3'(stage_two[0]) + 3'(stage_two[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= credit_total != 3'd0;
      credit_pending <= credit_total - 3'(credit_total != 3'd0);
    end
  end

  // beats written per entry
  logic [15:0][1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tag_grant[h]) begin
          written[tag_entry[h]] <= 2'b00;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (bank_grant[h]) begin
          written[slot_entry[bank_select_slot[h]]][slot_beat[bank_select_slot[h]]] <= 1'b1;
        end
      end
    end
  end

  // tag requests, one line at a time per half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_request <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!tag_request[h] || tag_grant[h]) begin
          logic [15:0] complete;

          for (int e = 0; e < 16; e++) begin
            complete[e] = written[e] == 2'b11 && entry_line[e][0] == h[0];
          end
          if (tag_grant[h]) begin
            complete[tag_entry[h]] = 1'b0;
          end
          tag_request[h] <= |complete;
          for (int e = 15; e >= 0; e--) begin
            if (complete[e]) begin
              tag_entry[h] <= 4'(e);
            end
          end
        end
      end
    end
  end

  // The line and way of a tag request are read from its entry, which holds them until it is freed.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      tag_line[h] = entry_line[tag_entry[h]];
      tag_way[h] = entry_way[tag_entry[h]];
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!l2_fill_valid || !(&slot_valid));
      for (int h = 0; h < 2; h++) begin
        assert (!bank_grant[h] || bank_request[h]);
        assert (!tag_grant[h] || tag_request[h]);
      end
    end
  end

endmodule
