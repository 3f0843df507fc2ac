// Tag pipeline of one tag half (64 sets).
//
// A grant drives the tag macro, which is read at the next edge, and the compare stage checks and compares the
// valid ways of the row and registers hit, way and failing ways. A hit then reads its banks from that register
// and walks down to the return paths as beat descriptors, a fixed number of cycles after its grant. The fill's
// tag write is a read of the row in one slot and a write of the modified row in the next, straight from the
// macro output, so no other access of the half can come between them.
module sdc_tag_pipeline (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,
  input  logic                  inject_error,

  input  logic                  lookup_valid,
  input  logic                  lookup_fill,
  input  logic [41:0]           lookup_line,
  input  logic [1:0]            lookup_fill_way,
  input  logic [3:0]            lookup_fill_entry,
  input  logic                  lookup_first,
  input  logic                  lookup_second,
  input  logic [3:0]            member_valid,
  input  logic [3:0][3:0]       member_index,
  input  logic [3:0]            member_at0,
  input  logic [3:0]            member_at1,
  input  logic [3:0][2:0]       member_offset,
  input  logic [3:0][3:0]       member_count,
  input  logic [3:0]            member_long,
  input  logic [3:0][7:0]       member_dest,
  input  logic [3:0][5:0]       member_wave,
  input  logic [3:0]            member_counted,
  input  logic [3:0][3:0]       member_wait_entry,
  input  logic [3:0]            member_owner,

  output logic [41:0]           read_line,
  output logic [3:0]            read_valid_ways,
  output logic [2:0]            read_lru,

  output logic                  compare_lookup,
  output logic                  compare_hit,
  output logic [41:0]           compare_line,
  output logic [3:0]            compare_member,
  output logic [3:0][3:0]       compare_index,
  output logic [3:0]            compare_counted,
  output logic [3:0][3:0]       compare_wait_entry,
  output logic [3:0]            compare_owner,
  output logic [3:0][1:0]       credit_return,
  output logic [2:0]            hit_count,
  output logic [2:0]            error_count,

  input  logic                  victim_clear,
  input  logic [1:0]            victim_way,
  input  logic                  release_valid,
  input  logic [5:0]            release_set,
  input  logic [1:0]            release_way,
  input  logic                  walk_valid,
  input  logic [5:0]            walk_set,
  input  logic [3:0]            walk_keep,
  output logic                  install_valid,
  output logic [3:0]            install_entry,

  input  logic [1:0]            fill_write,
  input  logic [7:0]            fill_row,
  output logic [1:0]            bank_read,
  output logic [1:0]            bank_write,
  output logic [1:0][7:0]       bank_row,

  output logic [3:0]            beat_valid,
  output logic [3:0]            beat_bank,
  output logic [3:0][2:0]       beat_offset,
  output logic [3:0][3:0]       beat_count,
  output logic [3:0][7:0]       beat_dest,
  output logic [3:0][5:0]       beat_wave,
  output logic [3:0]            beat_last
);

  // check bits of a tag: six Hamming bits and the overall parity
  function automatic logic [6:0] check_bits(input logic [34:0] tag);
    logic [6:0] check;

    check[0] = ^(tag & 35'h556aaad5b);
    check[1] = ^(tag & 35'h19b33366d);
    check[2] = ^(tag & 35'h1e3c3c78e);
    check[3] = ^(tag & 35'h603fc07f0);
    check[4] = ^(tag & 35'h003fff800);
    check[5] = ^(tag & 35'h7fc000000);
    check[6] = ^tag ^ ^check[5:0];
    return check;
  endfunction

  // valid and pseudo-LRU bits
  localparam int GroupSets = 8;
  localparam int SetGroups = 64 / GroupSets;

  logic [63:0][3:0] valid;
  logic [63:0][2:0] lru;

  // tag read stage
  logic            read_lookup;
  logic            read_fill;
  logic [5:0]      read_set;
  logic [3:0]      read_valid_held;
  logic [6:0]      read_check;
  logic [2:0]      read_lru_held;
  logic [1:0]      read_fill_way;
  logic [3:0]      read_fill_entry;
  logic            read_first;
  logic            read_second;
  logic [3:0]      read_member;
  logic [3:0][3:0] read_index;
  logic [3:0]      read_at0;
  logic [3:0]      read_at1;
  logic [3:0][2:0] read_offset;
  logic [3:0][3:0] read_count;
  logic [3:0]      read_long;
  logic [3:0][7:0] read_dest;
  logic [3:0][5:0] read_wave;
  logic [3:0]      read_counted;
  logic [3:0][3:0] read_wait_entry;
  logic [3:0]      read_owner;

  // compare stage
  logic [1:0]      compare_way;
  logic [3:0]      compare_errors;
  logic            compare_first;
  logic            compare_second;
  logic [3:0]      compare_at0;
  logic [3:0]      compare_at1;
  logic [3:0][2:0] compare_offset;
  logic [3:0][3:0] compare_count;
  logic [3:0]      compare_long;
  logic [3:0][7:0] compare_dest;
  logic [3:0][5:0] compare_wave;

  // tag macro
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  logic [63:0]  fill_word;

  assign macro_enable = lookup_valid | lookup_fill | read_fill;
  assign macro_write = read_fill;
  assign macro_address = read_fill ? read_line[6:1] : lookup_line[6:1];

  // fill tag word, check bit 0 flipped on request
  always_comb begin
    fill_word = {22'd0, read_check[6:1], read_check[0] ^ inject_error, read_line[41:7]};
    macro_write_data = macro_read_data;
    // The way is chosen by a compare per way. Synthesis turns a variable part-select into a shift whose Verilog
    // form indexes out of range, and the simulator then drops the word.
    for (int w = 0; w < 4; w++) begin
      if (read_fill_way == 2'(w)) begin
        macro_write_data[64 * w +: 64] = fill_word;
      end
    end
  end

  sdc_sram_64x256 u_tag_sram (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // tag read stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_fill <= 1'b0;
    end else begin
      read_lookup <= lookup_valid;
      read_fill <= lookup_fill;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= lookup_line;
    read_set <= lookup_line[6:1];
    read_check <= check_bits(lookup_line[41:7]);
    read_valid_held <= valid[lookup_line[6:1]] & ~early_clear;
    read_lru_held <= lru[lookup_line[6:1]];
    read_fill_way <= lookup_fill_way;
    read_fill_entry <= lookup_fill_entry;
    read_first <= lookup_first;
    read_second <= lookup_second;
    read_member <= member_valid;
    read_index <= member_index;
    read_at0 <= member_at0;
    read_at1 <= member_at1;
    read_offset <= member_offset;
    read_count <= member_count;
    read_long <= member_long;
    read_dest <= member_dest;
    read_wave <= member_wave;
    read_counted <= member_counted;
    read_wait_entry <= member_wait_entry;
    read_owner <= member_owner;
  end

  // Bypass: a lookup's victim and failing ways are cleared at the edge after its compare. The valid bits are
  // read at the tag read edge, beside the macro, so the clears of the lookup two ahead are masked there and those
  // of the lookup one ahead in the compare cycle, when it has the same set. This makes them invalid from the
  // compare edge of that lookup on.
  logic [3:0] clear_ways;
  logic [3:0] early_clear;
  logic [3:0] pending_clear;

  always_comb begin
    clear_ways = compare_lookup ? compare_errors : 4'd0;
    if (victim_clear) begin
      clear_ways[victim_way] = 1'b1;
    end
    early_clear = compare_line[6:1] == lookup_line[6:1] ? clear_ways : 4'd0;
    pending_clear = compare_line[6:1] == read_line[6:1] ? clear_ways : 4'd0;
    read_valid_ways = read_valid_held & ~pending_clear;
    read_lru = read_lru_held;
  end

  // compare
  logic [3:0] way_hit;
  logic [3:0] way_error;
  logic [1:0] hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      logic        fault;

      word = macro_read_data[64 * w +: 64];
      fault = |(check_bits(word[34:0]) ^ word[41:35]);
      way_hit[w] = read_valid_ways[w] & ~fault & (word[34:0] == read_line[41:7]);
      way_error[w] = read_valid_ways[w] & fault;
    end

    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
      compare_hit <= 1'b0;
      compare_errors <= '0;
    end else begin
      compare_lookup <= read_lookup;
      compare_hit <= read_lookup & |way_hit;
      compare_errors <= read_lookup ? way_error : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    compare_way <= hit_way;
    compare_line <= read_line;
    compare_first <= read_first;
    compare_second <= read_second;
    compare_member <= read_member;
    compare_index <= read_index;
    compare_at0 <= read_at0;
    compare_at1 <= read_at1;
    compare_offset <= read_offset;
    compare_count <= read_count;
    compare_long <= read_long;
    compare_dest <= read_dest;
    compare_wave <= read_wave;
    compare_counted <= read_counted;
    compare_wait_entry <= read_wait_entry;
    compare_owner <= read_owner;
  end

  // outcome counts and credits given back on a miss
  always_comb begin
    hit_count = '0;
    error_count = '0;
    for (int c = 0; c < 4; c++) begin
      logic completed;

      completed = compare_hit & compare_member[c];
      hit_count = hit_count + {2'd0, completed};
      credit_return[c] = (compare_lookup & ~compare_hit & compare_member[c]) ?
                         2'(compare_at0[c]) + 2'(compare_at1[c]) : 2'd0;
    end
    for (int w = 0; w < 4; w++) begin
      error_count = error_count + {2'd0, compare_errors[w]};
    end
  end

  // valid and pseudo-LRU updates
  logic [63:0][3:0] valid_next;
  logic [63:0][2:0] lru_next;

  always_comb begin
    valid_next = valid;
    lru_next = lru;

    if (compare_hit) begin
      lru_next[compare_line[6:1]][0] = ~compare_way[1];
      if (compare_way[1]) begin
        lru_next[compare_line[6:1]][2] = ~compare_way[0];
      end else begin
        lru_next[compare_line[6:1]][1] = ~compare_way[0];
      end
    end

    if (read_fill) begin
      valid_next[read_set][read_fill_way] = 1'b1;
      lru_next[read_set][0] = ~read_fill_way[1];
      if (read_fill_way[1]) begin
        lru_next[read_set][2] = ~read_fill_way[0];
      end else begin
        lru_next[read_set][1] = ~read_fill_way[0];
      end
    end

    if (compare_lookup) begin
      for (int w = 0; w < 4; w++) begin
        if (compare_errors[w]) begin
          valid_next[compare_line[6:1]][w] = 1'b0;
        end
      end
    end

    if (victim_clear) begin
      valid_next[compare_line[6:1]][victim_way] = 1'b0;
    end

    if (release_valid) begin
      valid_next[release_set][release_way] = 1'b0;
    end

    if (walk_valid) begin
      for (int w = 0; w < 4; w++) begin
        if (!walk_keep[w]) begin
          valid_next[walk_set][w] = 1'b0;
        end
      end
    end
  end

  // Set groups
  // Each group of eight sets has a clock gate, open on reset and whenever a write may address the group. The
  // compare term opens on every lookup, which covers the hit update, the failing ways and a miss's victim clear,
  // since all three come only with a lookup. It stays off the victim clear, which comes late from the miss table.
  for (genvar g = 0; g < SetGroups; g++) begin : g_set_group
    logic                      gated_clk;
    logic                      group_enable;
    logic [GroupSets-1:0][3:0] group_valid;
    logic [GroupSets-1:0][2:0] group_lru;

    assign group_enable = !rst_n
                       || compare_lookup && compare_line[6:4] == 3'(g)
                       || read_fill && read_set[5:3] == 3'(g)
                       || release_valid && release_set[5:3] == 3'(g)
                       || walk_valid && walk_set[5:3] == 3'(g);

    sdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        group_valid <= '0;
        group_lru <= '0;
      end else begin
        group_valid <= valid_next[GroupSets * g +: GroupSets];
        group_lru <= lru_next[GroupSets * g +: GroupSets];
      end
    end

    assign valid[GroupSets * g +: GroupSets] = group_valid;
    assign lru[GroupSets * g +: GroupSets] = group_lru;
  end

  assign install_valid = read_fill;
  assign install_entry = read_fill_entry;

  // bank read stage: the first half's bank from the compare register, bank 1 of a long read a cycle later
  logic            bank_hit;
  logic [5:0]      bank_set;
  logic [1:0]      bank_way;
  logic            bank_first;
  logic            bank_second;
  logic [3:0]      bank_at0;
  logic [3:0]      bank_at1;
  logic [3:0][2:0] bank_offset;
  logic [3:0][3:0] bank_count;
  logic [3:0]      bank_long;
  logic [3:0][7:0] bank_dest;
  logic [3:0][5:0] bank_wave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hit <= 1'b0;
      bank_at0 <= '0;
      bank_at1 <= '0;
    end else begin
      bank_hit <= compare_hit;
      bank_at0 <= compare_hit ? compare_member & compare_at0 : 4'd0;
      bank_at1 <= compare_hit ? compare_member & compare_at1 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_set <= compare_line[6:1];
    bank_way <= compare_way;
    bank_first <= compare_first;
    bank_second <= compare_second;
    bank_offset <= compare_offset;
    bank_count <= compare_count;
    bank_long <= compare_long;
    bank_dest <= compare_dest;
    bank_wave <= compare_wave;
  end

  always_comb begin
    logic read_first_bank0;
    logic read_first_bank1;
    logic read_late_bank1;

    read_first_bank0 = compare_hit & ~compare_first;
    read_first_bank1 = compare_hit & compare_first;
    read_late_bank1 = bank_hit & bank_second;

    bank_read[0] = read_first_bank0;
    bank_read[1] = read_first_bank1 | read_late_bank1;
    bank_write = fill_write;

    bank_row[0] = fill_write[0] ? fill_row : {compare_line[6:1], compare_way};
    if (fill_write[1]) begin
      bank_row[1] = fill_row;
    end else if (read_late_bank1) begin
      bank_row[1] = {bank_set, bank_way};
    end else begin
      bank_row[1] = {compare_line[6:1], compare_way};
    end
  end

  // descriptor stages: first beats from the bank output stage, second beats a cycle later
  logic [3:0]      early_valid;
  logic            early_first;
  logic [3:0][2:0] early_offset;
  logic [3:0][3:0] early_count;
  logic [3:0]      early_long;
  logic [3:0][7:0] early_dest;
  logic [3:0][5:0] early_wave;
  logic [3:0]      early_late;

  logic [3:0]      late_valid;
  logic [3:0][2:0] late_offset;
  logic [3:0][3:0] late_count;
  logic [3:0]      late_long;
  logic [3:0][7:0] late_dest;
  logic [3:0][5:0] late_wave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
      early_late <= '0;
      late_valid <= '0;
    end else begin
      early_valid <= bank_at0;
      early_late <= bank_at1;
      late_valid <= early_late;
    end
  end

  always_ff @(posedge clk) begin
    early_first <= bank_first;
    early_offset <= bank_offset;
    early_count <= bank_count;
    early_long <= bank_long;
    early_dest <= bank_dest;
    early_wave <= bank_wave;
    late_offset <= early_offset;
    late_count <= early_count;
    late_long <= early_long;
    late_dest <= early_dest;
    late_wave <= early_wave;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_valid[c] = early_valid[c] | late_valid[c];
      if (early_valid[c]) begin
        beat_bank[c] = early_first;
        beat_offset[c] = early_offset[c];
        beat_count[c] = early_count[c];
        beat_dest[c] = early_dest[c];
        beat_wave[c] = early_wave[c];
        beat_last[c] = ~early_long[c];
      end else if (late_valid[c]) begin
        beat_bank[c] = 1'b1;
        beat_offset[c] = late_offset[c];
        beat_count[c] = late_count[c];
        beat_dest[c] = late_dest[c] + (late_long[c] ? 8'd8 : 8'd0);
        beat_wave[c] = late_wave[c];
        beat_last[c] = 1'b1;
      end else begin
        beat_bank[c] = 1'b0;
        beat_offset[c] = '0;
        beat_count[c] = '0;
        beat_dest[c] = '0;
        beat_wave[c] = '0;
        beat_last[c] = 1'b0;
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(lookup_valid && (lookup_fill || read_fill)));
      assert (!(bank_read[0] && bank_write[0]));
      assert (!(bank_read[1] && bank_write[1]));
      assert (!(compare_hit && compare_first && bank_hit && bank_second));
      assert (!victim_clear || compare_lookup);
      for (int c = 0; c < 4; c++) begin
        assert (!(early_valid[c] && late_valid[c]));
      end
    end
  end

endmodule
