// Arbiter of both tag halves.
//
// Each cycle every half grants at most one lookup. Both halves choose their primary pick at once, round robin over
// the cores among the picks whose bank read, return slot and credits are free, and half 1 falls back to its next
// choice when it would take the core that half 0 takes. Other cores' picks of the same line that read no other bank
// are then merged into each primary, so a core never gets two grants in one cycle. Fill bank writes and tag
// read-modify-writes take slots ahead of lookups, and a pick that loses its turn four times in a row for want of a
// resource holds that resource back from everything else.
module sdc_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  merge_enable,
  input  logic [3:0]            credit_in,

  input  logic [3:0][1:0]       pick_valid,
  input  logic [3:0][1:0]       pick_repeat,
  input  logic [3:0][1:0]       pick_long,
  input  logic [3:0][1:0][3:0]  pick_index,
  input  logic [3:0][1:0][41:0] pick_line,
  input  logic [3:0][1:0]       pick_half,
  input  logic [3:0][1:0][2:0]  pick_offset,
  input  logic [3:0][1:0][2:0]  pick_size,
  input  logic [3:0][1:0][7:0]  pick_dest,
  input  logic [3:0][1:0][5:0]  pick_wave,
  input  logic [3:0][1:0]       pick_counted,
  input  logic [3:0][1:0][3:0]  pick_wait_entry,
  input  logic [3:0][1:0]       pick_owner,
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
  output logic [1:0][3:0][3:0]  member_wait_entry,
  output logic [1:0][3:0]       member_owner
);

  // state
  logic [3:0][4:0]      credit;
  logic [3:0][4:1]      credit_least;
  logic [3:0][1:0]      last_spent;
  logic [3:0]           slot_busy;
  logic [1:0]           bank1_reserved;
  logic [1:0][1:0]      turn;
  logic [3:0][1:0][2:0] lost;
  logic [3:0][1:0]      starving_held;
  logic [3:0][1:0]      last_grant;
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
        valid[c][h] = pick_valid[c][h] & ~(last_grant[c][h] & pick_repeat[c][h]);
        long_read[c][h] = pick_long[c][h];
        first[c][h] = pick_half[c][h];
        starving[c][h] = starving_held[c][h];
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

  // Credits left for this cycle's grant
  // The counter takes a grant's beats off one edge after the grant, so the beats of the previous cycle's
  // grant are taken off here, from flags that tell whether the counter holds at least 1 to 4 credits.
  logic [3:0] credit_one;
  logic [3:0] credit_two;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (last_spent[c])
        2'd0: begin
          credit_one[c] = credit_least[c][1];
          credit_two[c] = credit_least[c][2];
        end
        2'd1: begin
          credit_one[c] = credit_least[c][2];
          credit_two[c] = credit_least[c][3];
        end
        default: begin
          credit_one[c] = credit_least[c][3];
          credit_two[c] = credit_least[c][4];
        end
      endcase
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
  logic [1:0]      need0;
  logic [1:0]      need1;
  logic [3:0][1:0] withheld;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      need0[h] = 1'b0;
      need1[h] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        need0[h] = need0[h] | (starving[s][h] & ~first[s][h]);
        need1[h] = need1[h] | (starving[s][h] & first[s][h]);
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

  // Feasible picks
  // Each pick is checked for both of its half's banks at once, and its own bank selects the answer.
  logic [3:0][1:0] credit_ok;
  logic [3:0][1:0] open_common;
  logic [3:0][1:0] open_bank0;
  logic [3:0][1:0] open_bank1;
  logic [3:0][1:0] feasible;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) begin
        credit_ok[c][h] = long_read[c][h] ? credit_two[c] : credit_one[c];
        open_common[c][h] = valid[c][h] & ~closed[h] & ~withheld[c][h] & ~slot_busy[c] & credit_ok[c][h];
        open_bank0[c][h] = bank_free[h][0] & ~(need0[h] & ~starving[c][h])
                         & ~(long_read[c][h] & (fill_hold_long[h] | (need1[h] & ~starving[c][h])));
        open_bank1[c][h] = bank_free[h][1] & ~(need1[h] & ~starving[c][h]) & ~(long_read[c][h] & fill_hold_long[h]);
        feasible[c][h] = open_common[c][h] & (first[c][h] ? open_bank1[c][h] : open_bank0[c][h]);
      end
    end
  end

  // Round robin choices
  // The turn pointer gives the order of the cores, so a core is chosen when no feasible core comes before it.
  // Half 1 also finds its second choice, which it takes when its first is the core that half 0 chose.
  logic [1:0][3:0][3:0] ahead;
  logic [1:0][3:0]      choice_one;
  logic [3:0]           choice_two;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 4; c++) begin
          ahead[h][j][c] = 2'(j - turn[h]) < 2'(c - turn[h]);
        end
      end
    end

    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) begin
        logic [3:0] earlier;

        for (int j = 0; j < 4; j++) begin
          earlier[j] = feasible[j][h] & ahead[h][j][c];
        end
        choice_one[h][c] = feasible[c][h] & ~|earlier;
      end
    end

    for (int c = 0; c < 4; c++) begin
      logic [3:0] earlier;

      for (int j = 0; j < 4; j++) begin
        earlier[j] = feasible[j][1] & ahead[1][j][c];
      end
      choice_two[c] = feasible[c][1] & |earlier & ~|(earlier & (earlier - 4'd1));
    end
  end

  // primaries
  logic [3:0][1:0] primary;
  logic [1:0]      primary_any;
  logic [1:0]      primary_first;
  logic [1:0]      primary_second;
  logic            conflict;

  always_comb begin
    conflict = |(choice_one[0] & choice_one[1]);
    for (int c = 0; c < 4; c++) begin
      primary[c][0] = choice_one[0][c];
      primary[c][1] = conflict ? choice_two[c] : choice_one[1][c];
    end

    primary_first = '0;
    primary_second = '0;
    for (int h = 0; h < 2; h++) begin
      primary_any[h] = primary[0][h] | primary[1][h] | primary[2][h] | primary[3][h];
      for (int c = 0; c < 4; c++) begin
        primary_first[h] = primary_first[h] | (primary[c][h] & first[c][h]);
        primary_second[h] = primary_second[h] | (primary[c][h] & long_read[c][h]);
      end
    end
  end

  // Merges
  // Whether core c can join core a is known earlier the primary is, so the primary only selects the answer.
  // A core that is primary in one half is no member in the other, and a member of half 0 is none in half 1.
  logic [1:0][3:0][3:0] join_early;
  logic [1:0][3:0][3:0] join_late;
  logic [1:0][3:0][3:0] join_ok;
  logic [3:0][1:0]      mergeable;
  logic [3:0][1:0]      early;
  logic [3:0][1:0]      late;
  logic [3:0][1:0]      member;
  logic [3:0][1:0]      member_early;
  logic [3:0][1:0]      member_late;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        for (int c = 0; c < 4; c++) begin
          if (long_read[c][h]) begin
            join_early[h][a][c] = long_read[a][h];
            join_late[h][a][c] = long_read[a][h];
          end else begin
            join_early[h][a][c] = first[c][h] == first[a][h];
            join_late[h][a][c] = first[c][h] & ~first[a][h] & long_read[a][h];
          end
          join_ok[h][a][c] = a != c && merge_enable && same_line[h][a][c] && valid[c][h] && !withheld[c][h]
                          && (join_early[h][a][c] || join_late[h][a][c])
                          && !(join_early[h][a][c] && slot_busy[c]) && credit_ok[c][h];
        end
      end
    end

    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) begin
        mergeable[c][h] = 1'b0;
        early[c][h] = 1'b0;
        late[c][h] = 1'b0;
        for (int a = 0; a < 4; a++) begin
          mergeable[c][h] = mergeable[c][h] | (primary[a][h] & join_ok[h][a][c]);
          early[c][h] = early[c][h] | (primary[a][h] & join_early[h][a][c]);
          late[c][h] = late[c][h] | (primary[a][h] & join_ok[h][a][c] & join_late[h][a][c]);
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      logic [1:0] excluded;

      excluded[0] = primary[c][1];
      excluded[1] = primary[c][0] | mergeable[c][0];
      for (int h = 0; h < 2; h++) begin
        member[c][h] = mergeable[c][h] & ~excluded[h];
        member_early[c][h] = member[c][h] & early[c][h];
        member_late[c][h] = late[c][h] & ~excluded[h];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        grant[c][h] = primary[c][h] | member[c][h];
      end
    end
  end

  // Credits
  // The count gains the credits that the core returns and those of missed beats, and loses the beats of the
  // previous cycle's grant. The credit port comes late, so it only chooses between two sums formed without it.
  logic [3:0][1:0] spent;
  logic [3:0][4:0] credit_kept;
  logic [3:0][4:0] credit_next;
  logic [3:0][4:1] credit_least_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      spent[c] = '0;
      for (int h = 0; h < 2; h++) begin
        if (grant[c][h]) begin
          spent[c] = long_read[c][h] ? 2'd2 : 2'd1;
        end
      end
      credit_kept[c] = credit[c] + 5'(credit_return[0][c]) + 5'(credit_return[1][c]) - 5'(last_spent[c]);
      credit_next[c] = credit_in[c] ? credit_kept[c] + 5'd1 : credit_kept[c];
      for (int k = 1; k <= 4; k++) begin
        credit_least_next[c][k] = credit_in[c] ? credit_kept[c] >= 5'(k - 1) : credit_kept[c] >= 5'(k);
      end
    end
  end

  // Turns lost
  // The count of a granted pick is cleared through last_grant at the next edge, which gives the same counts as
  // clearing it at the grant but keeps the grant off the count. Only the starving flag, which the grant clears
  // at once, waits for the grant.
  logic [3:0][1:0]      lose;
  logic [3:0][1:0][2:0] lost_held;
  logic [3:0][1:0][2:0] lost_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lose[c][0] = ~feasible[c][0];
      lose[c][1] = ~feasible[c][1] | primary[c][0];
      for (int h = 0; h < 2; h++) begin
        lost_held[c][h] = last_grant[c][h] ? 3'd0 : lost[c][h];
        if (!valid[c][h]) begin
          lost_next[c][h] = '0;
        end else if (lose[c][h] && !starving[c][h]) begin
          lost_next[c][h] = lost_held[c][h] + 3'd1;
        end else begin
          lost_next[c][h] = lost_held[c][h];
        end
      end
    end
  end

  // arbitration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_least <= '0;
      last_spent <= '0;
      slot_busy <= '0;
      bank1_reserved <= '0;
      turn <= '0;
      lost <= '0;
      starving_held <= '0;
      last_grant <= '0;
      tag_write_slot <= '0;
      fill_bank_grant <= '0;
      fill_tag_grant <= '0;
    end else begin
      credit <= credit_next;
      last_spent <= spent;
      for (int c = 0; c < 4; c++) begin
        credit_least[c] <= credit_least_next[c];
        slot_busy[c] <= (primary[c][0] & long_read[c][0]) | (primary[c][1] & long_read[c][1])
                      | member_late[c][0] | member_late[c][1];
        for (int h = 0; h < 2; h++) begin
          lost[c][h] <= lost_next[c][h];
          starving_held[c][h] <= lost_next[c][h][2] & ~grant[c][h];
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
        member_at1[h][c] <= (primary[c][h] & long_read[c][h]) | member_late[c][h];
        member_offset[h][c] <= pick_offset[c][h];
        member_count[h][c] <= count[c][h];
        member_long[h][c] <= long_read[c][h];
        member_dest[h][c] <= pick_dest[c][h];
        member_wave[h][c] <= pick_wave[c][h];
        member_counted[h][c] <= pick_counted[c][h];
        member_wait_entry[h][c] <= pick_wait_entry[c][h];
        member_owner[h][c] <= pick_owner[c][h];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(grant[c][0] && grant[c][1]));
        assert (credit[c] >= 5'(last_spent[c]));
        assert (6'(credit[c]) + 6'(credit_in[c]) + 6'(credit_return[0][c]) + 6'(credit_return[1][c])
                - 6'(last_spent[c]) <= 6'd31);
      end
      for (int h = 0; h < 2; h++) begin
        assert (!(primary_any[h] && closed[h]));
      end
    end
  end

endmodule
