// Arbiter of both tag halves.
//
// Each cycle every half grants at most one lookup. Its primary pick is chosen round robin over the cores among the
// picks whose bank read, return slot and credits are free, and the other cores' picks of the same line that read no
// other bank are merged into it. Half 0 decides first and half 1 takes only cores that half 0 left alone, so a core never gets two
// grants in one cycle. Fill bank writes and tag read-modify-writes take slots ahead of lookups, and a pick that
// loses its turn four times in a row for want of a resource holds that resource back from everything else.
module sdc_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  merge_enable,
  input  logic [3:0]            credit_in,

  input  logic [3:0][1:0]       pick_valid,
  input  logic [3:0][1:0][3:0]  pick_index,
  input  logic [3:0][1:0][41:0] pick_line,
  input  logic [3:0][1:0]       pick_half,
  input  logic [3:0][1:0][2:0]  pick_offset,
  input  logic [3:0][1:0][2:0]  pick_size,
  input  logic [3:0][1:0][7:0]  pick_dest,
  input  logic [3:0][1:0][5:0]  pick_wave,
  input  logic [3:0][1:0]       pick_counted,
  input  logic [3:0][1:0][3:0]  pick_wait_entry,
  output logic [3:0][1:0]       grant,

  input  logic [1:0][3:0][1:0]  credit_return,

  input  logic [1:0]            fill_bank_request,
  input  logic [1:0]            fill_bank_select,
  output logic [1:0]            fill_bank_grant,
  input  logic [1:0]            fill_tag_request,
  input  logic [1:0][41:0]      fill_tag_line,
  input  logic [1:0][1:0]       fill_tag_way,
  input  logic [1:0][3:0]       fill_tag_entry,
  output logic [1:0]            fill_tag_grant,

  output logic [1:0]            lookup_valid,
  output logic [1:0]            lookup_fill,
  output logic [1:0][41:0]      lookup_line,
  output logic [1:0][1:0]       lookup_fill_way,
  output logic [1:0][3:0]       lookup_fill_entry,
  output logic [1:0]            lookup_first,
  output logic [1:0]            lookup_second,
  output logic [1:0][3:0]       member_valid,
  output logic [1:0][3:0][3:0]  member_index,
  output logic [1:0][3:0]       member_at0,
  output logic [1:0][3:0]       member_at1,
  output logic [1:0][3:0][2:0]  member_offset,
  output logic [1:0][3:0][3:0]  member_count,
  output logic [1:0][3:0]       member_long,
  output logic [1:0][3:0][7:0]  member_dest,
  output logic [1:0][3:0][5:0]  member_wave,
  output logic [1:0][3:0]       member_counted,
  output logic [1:0][3:0][3:0]  member_wait_entry
);

  // state
  logic [3:0][4:0]      credit;
  logic [3:0]           slot_busy;
  logic [1:0]           bank1_reserved;
  logic [1:0][1:0]      turn;
  logic [3:0][1:0][2:0] lost;
  logic [3:0][1:0]      last_grant;
  logic [3:0][1:0][3:0] last_index;
  logic [1:0]           tag_write_slot;

  // picks in terms of resources
  logic [3:0][1:0] valid;
  logic [3:0][1:0] long_read;
  logic [3:0][1:0] first;
  logic [3:0][1:0] starving;
  logic [3:0][1:0][3:0] count;
  logic [1:0][3:0][3:0] same_line;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        // The pick registered before our own grant still shows that entry ready, so we drop it.
        valid[c][h] = pick_valid[c][h] & ~(last_grant[c][h] & last_index[c][h] == pick_index[c][h]);
        long_read[c][h] = pick_size[c][h] == 3'd4;
        first[c][h] = pick_half[c][h];
        starving[c][h] = lost[c][h][2];
        case (pick_size[c][h])
          3'd0:    count[c][h] = 4'd1;
          3'd1:    count[c][h] = 4'd2;
          3'd2:    count[c][h] = 4'd4;
          default: count[c][h] = 4'd8;
        endcase
      end
    end

    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          same_line[h][a][b] = pick_line[a][h] == pick_line[b][h];
        end
      end
    end
  end

  // fill slots
  logic [1:0] starving_any;
  logic [1:0] fill_tag_take;
  logic [1:0] fill_bank_live;
  logic [1:0] fill_bank_take;
  logic [1:0] fill_hold_long;
  logic [1:0] closed;
  logic [1:0][1:0] bank_free;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      starving_any[h] = starving[0][h] | starving[1][h] | starving[2][h] | starving[3][h];
      fill_tag_take[h] = fill_tag_request[h] & ~tag_write_slot[h] & ~starving_any[h];
      fill_bank_live[h] = fill_bank_request[h] & ~fill_bank_grant[h] & ~starving_any[h];
      fill_bank_take[h] = fill_bank_live[h] & ~(fill_bank_select[h] & bank1_reserved[h]);
      // A waiting bank 1 write keeps long reads back for a cycle, since each of them reserves bank 1 again.
      fill_hold_long[h] = fill_bank_live[h] & fill_bank_select[h] & bank1_reserved[h];
      closed[h] = fill_tag_take[h] | tag_write_slot[h];
      bank_free[h][0] = ~(fill_bank_take[h] & ~fill_bank_select[h]);
      bank_free[h][1] = ~bank1_reserved[h] & ~(fill_bank_take[h] & fill_bank_select[h]);
    end
  end

  // resources held for starving picks
  logic [3:0][1:0] blocked;
  logic [3:0][1:0] withheld;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic need0;
      logic need1;

      need0 = 1'b0;
      need1 = 1'b0;
      for (int s = 0; s < 4; s++) begin
        need0 = need0 | (starving[s][h] & ~first[s][h]);
        need1 = need1 | (starving[s][h] & first[s][h]);
      end
      for (int c = 0; c < 4; c++) begin
        blocked[c][h] = ~starving[c][h] & ((need0 & ~first[c][h]) | (need1 & (first[c][h] | long_read[c][h])));
      end
    end

    // When both picks of a core starve, one half yields to the other: half 1 only for a 16-dword pick
    // against a shorter one, which would otherwise never find two credits.
    for (int c = 0; c < 4; c++) begin
      logic prefer_high;

      prefer_high = long_read[c][1] & ~long_read[c][0];
      withheld[c][0] = starving[c][1] & (~starving[c][0] | prefer_high);
      withheld[c][1] = starving[c][0] & (~starving[c][1] | ~prefer_high);
    end
  end

  // primary and members of each half, half 0 first
  logic [3:0][1:0] primary;
  logic [3:0][1:0] member;
  logic [3:0][1:0] member_early;
  logic [3:0][1:0] member_late;
  logic [3:0][1:0] feasible;
  logic [1:0]      primary_any;
  logic [1:0]      primary_first;
  logic [1:0]      primary_second;

  always_comb begin
    logic [3:0] taken;

    taken = '0;
    primary = '0;
    member = '0;
    member_early = '0;
    member_late = '0;
    primary_any = '0;
    primary_first = '0;
    primary_second = '0;

    for (int h = 0; h < 2; h++) begin
      logic [3:0] normal_ok;
      logic [3:0] primary_onehot;
      logic       found;

      for (int c = 0; c < 4; c++) begin
        logic common;

        common = valid[c][h] & ~closed[h] & ~withheld[c][h] & ~slot_busy[c] & ~taken[c];
        normal_ok[c] = common & bank_free[h][first[c][h]] & ~blocked[c][h]
                     & ~(long_read[c][h] & fill_hold_long[h])
                     & (long_read[c][h] ? credit[c] >= 5'd2 : credit[c] != 5'd0);
        feasible[c][h] = normal_ok[c];
      end

      // round robin from the turn pointer
      primary_onehot = '0;
      found = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] c;

        c = turn[h] + 2'(k);
        if (feasible[c][h] && !found) begin
          primary_onehot[c] = 1'b1;
          found = 1'b1;
        end
      end

      primary_any[h] = found;
      for (int c = 0; c < 4; c++) begin
        primary[c][h] = primary_onehot[c];
        if (primary_onehot[c]) begin
          primary_first[h] = first[c][h];
          primary_second[h] = long_read[c][h];
        end
      end

      // merge picks of the same line whose reads the primary already makes
      for (int c = 0; c < 4; c++) begin
        logic line_match;
        logic early;
        logic late;
        logic ok;

        line_match = 1'b0;
        for (int a = 0; a < 4; a++) begin
          line_match = line_match | (primary_onehot[a] & same_line[h][a][c]);
        end
        if (long_read[c][h]) begin
          early = primary_second[h];
          late = primary_second[h];
        end else begin
          early = first[c][h] == primary_first[h];
          late = first[c][h] & ~primary_first[h] & primary_second[h];
        end
        ok = merge_enable & found & ~primary_onehot[c] & line_match & valid[c][h] & ~withheld[c][h] & ~taken[c]
           & (early | late) & ~(early & slot_busy[c])
           & (long_read[c][h] ? credit[c] >= 5'd2 : credit[c] != 5'd0);
        member[c][h] = ok;
        member_early[c][h] = ok & early;
        member_late[c][h] = ok & late;
      end

      for (int c = 0; c < 4; c++) begin
        taken[c] = taken[c] | primary[c][h] | member[c][h];
      end
    end
  end

  // credits spent and returned
  logic [3:0][4:0] credit_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] spent;
      logic [2:0] returned;

      spent = '0;
      returned = 3'(credit_return[0][c]) + 3'(credit_return[1][c]);
      for (int h = 0; h < 2; h++) begin
        if (grant[c][h]) begin
          spent = long_read[c][h] ? 3'd2 : 3'd1;
        end
      end
      credit_next[c] = credit[c] + 5'(credit_in[c]) + 5'(returned) - 5'(spent);
    end
  end

  // arbitration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      slot_busy <= '0;
      bank1_reserved <= '0;
      turn <= '0;
      lost <= '0;
      last_grant <= '0;
      tag_write_slot <= '0;
      fill_bank_grant <= '0;
      fill_tag_grant <= '0;
    end else begin
      credit <= credit_next;
      for (int c = 0; c < 4; c++) begin
        slot_busy[c] <= (primary[c][0] & primary_second[0]) | (primary[c][1] & primary_second[1])
                      | member_late[c][0] | member_late[c][1];
        for (int h = 0; h < 2; h++) begin
          if (!valid[c][h] || grant[c][h]) begin
            lost[c][h] <= '0;
          end else if (!feasible[c][h] && !starving[c][h]) begin
            lost[c][h] <= lost[c][h] + 3'd1;
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        bank1_reserved[h] <= primary_any[h] & primary_second[h];
        for (int c = 0; c < 4; c++) begin
          if (primary[c][h]) begin
            turn[h] <= 2'(c + 1);
          end
        end
      end
      last_grant <= grant;
      tag_write_slot <= fill_tag_take;
      fill_bank_grant <= fill_bank_take;
      fill_tag_grant <= fill_tag_take;
    end
  end

  always_ff @(posedge clk) begin
    last_index <= pick_index;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        grant[c][h] = primary[c][h] | member[c][h];
      end
    end
  end

  // grant register, one per half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_fill <= '0;
      member_valid <= '0;
    end else begin
      lookup_valid <= primary_any;
      lookup_fill <= fill_tag_take;
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 4; c++) begin
          member_valid[h][c] <= grant[c][h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [41:0] line;

      line = '0;
      for (int c = 0; c < 4; c++) begin
        line = line | (primary[c][h] ? pick_line[c][h] : 42'd0);
      end
      lookup_line[h] <= fill_tag_take[h] ? fill_tag_line[h] : line;
      lookup_fill_way[h] <= fill_tag_way[h];
      lookup_fill_entry[h] <= fill_tag_entry[h];
      lookup_first[h] <= primary_first[h];
      lookup_second[h] <= primary_second[h];

      for (int c = 0; c < 4; c++) begin
        member_index[h][c] <= pick_index[c][h];
        member_at0[h][c] <= primary[c][h] | member_early[c][h];
        member_at1[h][c] <= (primary[c][h] & primary_second[h]) | member_late[c][h];
        member_offset[h][c] <= pick_offset[c][h];
        member_count[h][c] <= count[c][h];
        member_long[h][c] <= long_read[c][h];
        member_dest[h][c] <= pick_dest[c][h];
        member_wave[h][c] <= pick_wave[c][h];
        member_counted[h][c] <= pick_counted[c][h];
        member_wait_entry[h][c] <= pick_wait_entry[c][h];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(grant[c][0] && grant[c][1]));
        assert (32'(credit[c]) + 32'(credit_in[c]) + 32'(credit_return[0][c]) + 32'(credit_return[1][c]) <= 32'd31);
      end
      for (int h = 0; h < 2; h++) begin
        assert (!(primary_any[h] && closed[h]));
      end
    end
  end

endmodule
