// algedi-sdc: scalar data cache of four compute cores.
module algedi_sdc #(
  parameter int REQ_QUEUE_DEPTH = 4
) (
  input  logic         core0_req_valid,
  input  logic [47:0]  core0_req_addr,
  input  logic [2:0]   core0_req_size,
  input  logic [7:0]   core0_req_dest,
  input  logic [5:0]   core0_req_wave,
  output logic         core0_req_ready,
  output logic         core0_ret_valid,
  output logic [255:0] core0_ret_data,
  output logic [7:0]   core0_ret_dest,
  output logic [3:0]   core0_ret_count,
  output logic [5:0]   core0_ret_wave,
  output logic [4:0]   core0_ret_pending,
  input  logic         core0_ret_credit,
  input  logic         core1_req_valid,
  input  logic [47:0]  core1_req_addr,
  input  logic [2:0]   core1_req_size,
  input  logic [7:0]   core1_req_dest,
  input  logic [5:0]   core1_req_wave,
  output logic         core1_req_ready,
  output logic         core1_ret_valid,
  output logic [255:0] core1_ret_data,
  output logic [7:0]   core1_ret_dest,
  output logic [3:0]   core1_ret_count,
  output logic [5:0]   core1_ret_wave,
  output logic [4:0]   core1_ret_pending,
  input  logic         core1_ret_credit,
  input  logic         core2_req_valid,
  input  logic [47:0]  core2_req_addr,
  input  logic [2:0]   core2_req_size,
  input  logic [7:0]   core2_req_dest,
  input  logic [5:0]   core2_req_wave,
  output logic         core2_req_ready,
  output logic         core2_ret_valid,
  output logic [255:0] core2_ret_data,
  output logic [7:0]   core2_ret_dest,
  output logic [3:0]   core2_ret_count,
  output logic [5:0]   core2_ret_wave,
  output logic [4:0]   core2_ret_pending,
  input  logic         core2_ret_credit,
  input  logic         core3_req_valid,
  input  logic [47:0]  core3_req_addr,
  input  logic [2:0]   core3_req_size,
  input  logic [7:0]   core3_req_dest,
  input  logic [5:0]   core3_req_wave,
  output logic         core3_req_ready,
  output logic         core3_ret_valid,
  output logic [255:0] core3_ret_data,
  output logic [7:0]   core3_ret_dest,
  output logic [3:0]   core3_ret_count,
  output logic [5:0]   core3_ret_wave,
  output logic [4:0]   core3_ret_pending,
  input  logic         core3_ret_credit,
  output logic         l2_req_valid,
  output logic [41:0]  l2_req_addr,
  output logic [3:0]   l2_req_id,
  input  logic         l2_req_ready,
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  output logic         l2_fill_credit,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n
);

  // Scan chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic reg_rst_n_sync;

  sdc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n)
  );

  sdc_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_async(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reg_rst_n_sync)
  );

  // The synchronizer holds no known value before its second edge, so the assertions also wait for the port reset.
  logic check_enable;

  assign check_enable = rst_n & core_rst_n;

  // core request ports as vectors
  logic [3:0]        req_valid;
  logic [3:0][47:0]  req_addr;
  logic [3:0][2:0]   req_size;
  logic [3:0][7:0]   req_dest;
  logic [3:0][5:0]   req_wave;
  logic [3:0]        req_ready;
  logic [3:0]        accepted;
  logic [3:0]        ret_credit;

  assign req_valid[0] = core0_req_valid;
  assign req_addr[0] = core0_req_addr;
  assign req_size[0] = core0_req_size;
  assign req_dest[0] = core0_req_dest;
  assign req_wave[0] = core0_req_wave;
  assign core0_req_ready = req_ready[0];
  assign ret_credit[0] = core0_ret_credit;
  assign req_valid[1] = core1_req_valid;
  assign req_addr[1] = core1_req_addr;
  assign req_size[1] = core1_req_size;
  assign req_dest[1] = core1_req_dest;
  assign req_wave[1] = core1_req_wave;
  assign core1_req_ready = req_ready[1];
  assign ret_credit[1] = core1_ret_credit;
  assign req_valid[2] = core2_req_valid;
  assign req_addr[2] = core2_req_addr;
  assign req_size[2] = core2_req_size;
  assign req_dest[2] = core2_req_dest;
  assign req_wave[2] = core2_req_wave;
  assign core2_req_ready = req_ready[2];
  assign ret_credit[2] = core2_ret_credit;
  assign req_valid[3] = core3_req_valid;
  assign req_addr[3] = core3_req_addr;
  assign req_size[3] = core3_req_size;
  assign req_dest[3] = core3_req_dest;
  assign req_wave[3] = core3_req_wave;
  assign core3_req_ready = req_ready[3];
  assign ret_credit[3] = core3_ret_credit;

  // picks and grants
  logic [3:0][1:0]       pick_valid;
  logic [3:0][1:0]       pick_repeat;
  logic [3:0][1:0]       pick_long;
  logic [3:0][1:0][3:0]  pick_index;
  logic [3:0][1:0][41:0] pick_line;
  logic [3:0][1:0]       pick_half;
  logic [3:0][1:0][2:0]  pick_offset;
  logic [3:0][1:0][2:0]  pick_size;
  logic [3:0][1:0][7:0]  pick_dest;
  logic [3:0][1:0][5:0]  pick_wave;
  logic [3:0][1:0]       pick_counted;
  logic [3:0][1:0][3:0]  pick_wait_entry;
  logic [3:0][1:0]       pick_owner;
  logic [3:0][1:0]       grant;

  // outcomes
  logic [3:0][1:0]       outcome_valid;
  logic [1:0][1:0]       outcome_kind;
  logic [1:0][3:0]       outcome_entry;
  logic [15:0]           wake;
  logic [3:0]            token;
  logic [3:0]            starved;

  // grant registers
  logic [1:0]            lookup_valid;
  logic [1:0]            lookup_fill;
  logic [1:0][41:0]      lookup_line;
  logic [1:0][1:0]       lookup_fill_way;
  logic [1:0][3:0]       lookup_fill_entry;
  logic [1:0]            lookup_first;
  logic [1:0]            lookup_second;
  logic [1:0][3:0]       member_valid;
  logic [1:0][3:0][3:0]  member_index;
  logic [1:0][3:0]       member_at0;
  logic [1:0][3:0]       member_at1;
  logic [1:0][3:0][2:0]  member_offset;
  logic [1:0][3:0][3:0]  member_count;
  logic [1:0][3:0]       member_long;
  logic [1:0][3:0][7:0]  member_dest;
  logic [1:0][3:0][5:0]  member_wave;
  logic [1:0][3:0]       member_counted;
  logic [1:0][3:0][3:0]  member_wait_entry;
  logic [1:0][3:0]       member_owner;

  // tag pipelines toward the miss table
  logic [1:0][41:0]      read_line;
  logic [1:0][3:0]       read_valid_ways;
  logic [1:0][2:0]       read_lru;
  logic [1:0]            compare_lookup;
  logic [1:0]            compare_hit;
  logic [1:0][41:0]      compare_line;
  logic [1:0][3:0]       compare_member;
  logic [1:0][3:0][3:0]  compare_index;
  logic [1:0][3:0]       compare_counted;
  logic [1:0][3:0][3:0]  compare_wait_entry;
  logic [1:0][3:0]       compare_owner;
  logic [1:0][3:0][1:0]  credit_return;
  logic [1:0][2:0]       hit_count;
  logic [1:0][2:0]       error_count;
  logic [1:0]            victim_clear;
  logic [1:0][1:0]       victim_way;
  logic [1:0]            release_valid;
  logic [1:0][5:0]       release_set;
  logic [1:0][1:0]       release_way;
  logic [1:0]            walk_valid;
  logic [5:0]            walk_set;
  logic [1:0][3:0]       walk_keep;
  logic [1:0]            install_valid;
  logic [1:0][3:0]       install_entry;

  // fills
  logic [15:0][41:0]     entry_line;
  logic [15:0][1:0]      entry_way;
  logic [1:0]            fill_bank_request;
  logic [1:0]            fill_bank_select;
  logic [1:0]            fill_bank_grant;
  logic [1:0]            fill_tag_request;
  logic [1:0][41:0]      fill_tag_line;
  logic [1:0][1:0]       fill_tag_way;
  logic [1:0][3:0]       fill_tag_entry;
  logic [1:0]            fill_tag_grant;
  logic [1:0][1:0]       fill_write;
  logic [1:0][7:0]       fill_row;
  logic [1:0][255:0]     fill_data;

  // banks and beats
  logic [1:0][1:0]       bank_read;
  logic [1:0][1:0]       bank_write;
  logic [1:0][1:0][7:0]  bank_row;
  logic [3:0][255:0]     bank_data;
  logic [1:0][3:0]       beat_valid;
  logic [1:0][3:0]       beat_bank;
  logic [1:0][3:0][2:0]  beat_offset;
  logic [1:0][3:0][3:0]  beat_count;
  logic [1:0][3:0][7:0]  beat_dest;
  logic [1:0][3:0][5:0]  beat_wave;
  logic [1:0][3:0]       beat_last;

  // configuration and commands
  logic        merge_enable;
  logic        inject_error;
  logic        command_valid;
  logic        command_all;
  logic [41:0] command_line;
  logic        command_ready;
  logic        command_done;
  logic [3:0]  hit_add;
  logic        miss_add;
  logic [3:0]  tag_error_add;

  sdc_request_queue #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)
  ) u_request_queue_0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .req_valid(req_valid[0]),
    .req_addr(req_addr[0]),
    .req_size(req_size[0]),
    .req_dest(req_dest[0]),
    .req_wave(req_wave[0]),
    .req_ready(req_ready[0]),
    .accepted(accepted[0]),
    .pick_valid(pick_valid[0]),
    .pick_repeat(pick_repeat[0]),
    .pick_long(pick_long[0]),
    .pick_index(pick_index[0]),
    .pick_line(pick_line[0]),
    .pick_half(pick_half[0]),
    .pick_offset(pick_offset[0]),
    .pick_size(pick_size[0]),
    .pick_dest(pick_dest[0]),
    .pick_wave(pick_wave[0]),
    .pick_counted(pick_counted[0]),
    .pick_wait_entry(pick_wait_entry[0]),
    .pick_owner(pick_owner[0]),
    .grant(grant[0]),
    .outcome_valid(outcome_valid[0]),
    .outcome_index({compare_index[1][0], compare_index[0][0]}),
    .outcome_kind(outcome_kind),
    .outcome_entry(outcome_entry),
    .wake(wake),
    .token(token[0]),
    .starved(starved[0])
  );

  sdc_request_queue #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)
  ) u_request_queue_1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .req_valid(req_valid[1]),
    .req_addr(req_addr[1]),
    .req_size(req_size[1]),
    .req_dest(req_dest[1]),
    .req_wave(req_wave[1]),
    .req_ready(req_ready[1]),
    .accepted(accepted[1]),
    .pick_valid(pick_valid[1]),
    .pick_repeat(pick_repeat[1]),
    .pick_long(pick_long[1]),
    .pick_index(pick_index[1]),
    .pick_line(pick_line[1]),
    .pick_half(pick_half[1]),
    .pick_offset(pick_offset[1]),
    .pick_size(pick_size[1]),
    .pick_dest(pick_dest[1]),
    .pick_wave(pick_wave[1]),
    .pick_counted(pick_counted[1]),
    .pick_wait_entry(pick_wait_entry[1]),
    .pick_owner(pick_owner[1]),
    .grant(grant[1]),
    .outcome_valid(outcome_valid[1]),
    .outcome_index({compare_index[1][1], compare_index[0][1]}),
    .outcome_kind(outcome_kind),
    .outcome_entry(outcome_entry),
    .wake(wake),
    .token(token[1]),
    .starved(starved[1])
  );

  sdc_request_queue #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)
  ) u_request_queue_2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .req_valid(req_valid[2]),
    .req_addr(req_addr[2]),
    .req_size(req_size[2]),
    .req_dest(req_dest[2]),
    .req_wave(req_wave[2]),
    .req_ready(req_ready[2]),
    .accepted(accepted[2]),
    .pick_valid(pick_valid[2]),
    .pick_repeat(pick_repeat[2]),
    .pick_long(pick_long[2]),
    .pick_index(pick_index[2]),
    .pick_line(pick_line[2]),
    .pick_half(pick_half[2]),
    .pick_offset(pick_offset[2]),
    .pick_size(pick_size[2]),
    .pick_dest(pick_dest[2]),
    .pick_wave(pick_wave[2]),
    .pick_counted(pick_counted[2]),
    .pick_wait_entry(pick_wait_entry[2]),
    .pick_owner(pick_owner[2]),
    .grant(grant[2]),
    .outcome_valid(outcome_valid[2]),
    .outcome_index({compare_index[1][2], compare_index[0][2]}),
    .outcome_kind(outcome_kind),
    .outcome_entry(outcome_entry),
    .wake(wake),
    .token(token[2]),
    .starved(starved[2])
  );

  sdc_request_queue #(
    .REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)
  ) u_request_queue_3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .req_valid(req_valid[3]),
    .req_addr(req_addr[3]),
    .req_size(req_size[3]),
    .req_dest(req_dest[3]),
    .req_wave(req_wave[3]),
    .req_ready(req_ready[3]),
    .accepted(accepted[3]),
    .pick_valid(pick_valid[3]),
    .pick_repeat(pick_repeat[3]),
    .pick_long(pick_long[3]),
    .pick_index(pick_index[3]),
    .pick_line(pick_line[3]),
    .pick_half(pick_half[3]),
    .pick_offset(pick_offset[3]),
    .pick_size(pick_size[3]),
    .pick_dest(pick_dest[3]),
    .pick_wave(pick_wave[3]),
    .pick_counted(pick_counted[3]),
    .pick_wait_entry(pick_wait_entry[3]),
    .pick_owner(pick_owner[3]),
    .grant(grant[3]),
    .outcome_valid(outcome_valid[3]),
    .outcome_index({compare_index[1][3], compare_index[0][3]}),
    .outcome_kind(outcome_kind),
    .outcome_entry(outcome_entry),
    .wake(wake),
    .token(token[3]),
    .starved(starved[3])
  );

  sdc_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .merge_enable(merge_enable),
    .credit_in(ret_credit),
    .pick_valid(pick_valid),
    .pick_repeat(pick_repeat),
    .pick_long(pick_long),
    .pick_index(pick_index),
    .pick_line(pick_line),
    .pick_half(pick_half),
    .pick_offset(pick_offset),
    .pick_size(pick_size),
    .pick_dest(pick_dest),
    .pick_wave(pick_wave),
    .pick_counted(pick_counted),
    .pick_wait_entry(pick_wait_entry),
    .pick_owner(pick_owner),
    .grant(grant),
    .credit_return(credit_return),
    .fill_bank_request(fill_bank_request),
    .fill_bank_select(fill_bank_select),
    .fill_bank_grant(fill_bank_grant),
    .fill_tag_request(fill_tag_request),
    .fill_tag_line(fill_tag_line),
    .fill_tag_way(fill_tag_way),
    .fill_tag_entry(fill_tag_entry),
    .fill_tag_grant(fill_tag_grant),
    .lookup_valid(lookup_valid),
    .lookup_fill(lookup_fill),
    .lookup_line(lookup_line),
    .lookup_fill_way(lookup_fill_way),
    .lookup_fill_entry(lookup_fill_entry),
    .lookup_first(lookup_first),
    .lookup_second(lookup_second),
    .member_valid(member_valid),
    .member_index(member_index),
    .member_at0(member_at0),
    .member_at1(member_at1),
    .member_offset(member_offset),
    .member_count(member_count),
    .member_long(member_long),
    .member_dest(member_dest),
    .member_wave(member_wave),
    .member_counted(member_counted),
    .member_wait_entry(member_wait_entry),
    .member_owner(member_owner)
  );

  sdc_tag_pipeline u_tag_pipe_0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .inject_error(inject_error),
    .lookup_valid(lookup_valid[0]),
    .lookup_fill(lookup_fill[0]),
    .lookup_line(lookup_line[0]),
    .lookup_fill_way(lookup_fill_way[0]),
    .lookup_fill_entry(lookup_fill_entry[0]),
    .lookup_first(lookup_first[0]),
    .lookup_second(lookup_second[0]),
    .member_valid(member_valid[0]),
    .member_index(member_index[0]),
    .member_at0(member_at0[0]),
    .member_at1(member_at1[0]),
    .member_offset(member_offset[0]),
    .member_count(member_count[0]),
    .member_long(member_long[0]),
    .member_dest(member_dest[0]),
    .member_wave(member_wave[0]),
    .member_counted(member_counted[0]),
    .member_wait_entry(member_wait_entry[0]),
    .member_owner(member_owner[0]),
    .read_line(read_line[0]),
    .read_valid_ways(read_valid_ways[0]),
    .read_lru(read_lru[0]),
    .compare_lookup(compare_lookup[0]),
    .compare_hit(compare_hit[0]),
    .compare_line(compare_line[0]),
    .compare_member(compare_member[0]),
    .compare_index(compare_index[0]),
    .compare_counted(compare_counted[0]),
    .compare_wait_entry(compare_wait_entry[0]),
    .compare_owner(compare_owner[0]),
    .credit_return(credit_return[0]),
    .hit_count(hit_count[0]),
    .error_count(error_count[0]),
    .victim_clear(victim_clear[0]),
    .victim_way(victim_way[0]),
    .release_valid(release_valid[0]),
    .release_set(release_set[0]),
    .release_way(release_way[0]),
    .walk_valid(walk_valid[0]),
    .walk_set(walk_set),
    .walk_keep(walk_keep[0]),
    .install_valid(install_valid[0]),
    .install_entry(install_entry[0]),
    .fill_write(fill_write[0]),
    .fill_row(fill_row[0]),
    .bank_read(bank_read[0]),
    .bank_write(bank_write[0]),
    .bank_row(bank_row[0]),
    .beat_valid(beat_valid[0]),
    .beat_bank(beat_bank[0]),
    .beat_offset(beat_offset[0]),
    .beat_count(beat_count[0]),
    .beat_dest(beat_dest[0]),
    .beat_wave(beat_wave[0]),
    .beat_last(beat_last[0])
  );

  sdc_tag_pipeline u_tag_pipe_1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .inject_error(inject_error),
    .lookup_valid(lookup_valid[1]),
    .lookup_fill(lookup_fill[1]),
    .lookup_line(lookup_line[1]),
    .lookup_fill_way(lookup_fill_way[1]),
    .lookup_fill_entry(lookup_fill_entry[1]),
    .lookup_first(lookup_first[1]),
    .lookup_second(lookup_second[1]),
    .member_valid(member_valid[1]),
    .member_index(member_index[1]),
    .member_at0(member_at0[1]),
    .member_at1(member_at1[1]),
    .member_offset(member_offset[1]),
    .member_count(member_count[1]),
    .member_long(member_long[1]),
    .member_dest(member_dest[1]),
    .member_wave(member_wave[1]),
    .member_counted(member_counted[1]),
    .member_wait_entry(member_wait_entry[1]),
    .member_owner(member_owner[1]),
    .read_line(read_line[1]),
    .read_valid_ways(read_valid_ways[1]),
    .read_lru(read_lru[1]),
    .compare_lookup(compare_lookup[1]),
    .compare_hit(compare_hit[1]),
    .compare_line(compare_line[1]),
    .compare_member(compare_member[1]),
    .compare_index(compare_index[1]),
    .compare_counted(compare_counted[1]),
    .compare_wait_entry(compare_wait_entry[1]),
    .compare_owner(compare_owner[1]),
    .credit_return(credit_return[1]),
    .hit_count(hit_count[1]),
    .error_count(error_count[1]),
    .victim_clear(victim_clear[1]),
    .victim_way(victim_way[1]),
    .release_valid(release_valid[1]),
    .release_set(release_set[1]),
    .release_way(release_way[1]),
    .walk_valid(walk_valid[1]),
    .walk_set(walk_set),
    .walk_keep(walk_keep[1]),
    .install_valid(install_valid[1]),
    .install_entry(install_entry[1]),
    .fill_write(fill_write[1]),
    .fill_row(fill_row[1]),
    .bank_read(bank_read[1]),
    .bank_write(bank_write[1]),
    .bank_row(bank_row[1]),
    .beat_valid(beat_valid[1]),
    .beat_bank(beat_bank[1]),
    .beat_offset(beat_offset[1]),
    .beat_count(beat_count[1]),
    .beat_dest(beat_dest[1]),
    .beat_wave(beat_wave[1]),
    .beat_last(beat_last[1])
  );

  sdc_miss_table u_miss_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .read_line(read_line),
    .read_valid_ways(read_valid_ways),
    .read_lru(read_lru),
    .compare_lookup(compare_lookup),
    .compare_hit(compare_hit),
    .compare_line(compare_line),
    .compare_member(compare_member),
    .compare_counted(compare_counted),
    .compare_wait_entry(compare_wait_entry),
    .compare_owner(compare_owner),
    .hit_count(hit_count),
    .error_count(error_count),
    .outcome_valid(outcome_valid),
    .outcome_kind(outcome_kind),
    .outcome_entry(outcome_entry),
    .victim_clear(victim_clear),
    .victim_way(victim_way),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_way(release_way),
    .walk_valid(walk_valid),
    .walk_set(walk_set),
    .walk_keep(walk_keep),
    .install_valid(install_valid),
    .install_entry(install_entry),
    .wake(wake),
    .token(token),
    .starved(starved),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_req_ready(l2_req_ready),
    .entry_line(entry_line),
    .entry_way(entry_way),
    .command_valid(command_valid),
    .command_all(command_all),
    .command_line(command_line),
    .command_ready(command_ready),
    .command_done(command_done),
    .hit_add(hit_add),
    .miss_add(miss_add),
    .tag_error_add(tag_error_add)
  );

  sdc_fill_path u_fill_path (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .entry_line(entry_line),
    .entry_way(entry_way),
    .bank_request(fill_bank_request),
    .bank_select(fill_bank_select),
    .bank_grant(fill_bank_grant),
    .tag_request(fill_tag_request),
    .tag_line(fill_tag_line),
    .tag_way(fill_tag_way),
    .tag_entry(fill_tag_entry),
    .tag_grant(fill_tag_grant),
    .bank_write(fill_write),
    .bank_row(fill_row),
    .bank_data(fill_data)
  );

  sdc_data_bank u_data_bank_0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[0][0]),
    .write_enable(bank_write[0][0]),
    .row(bank_row[0][0]),
    .write_data(fill_data[0]),
    .read_data(bank_data[0])
  );

  sdc_data_bank u_data_bank_1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[0][1]),
    .write_enable(bank_write[0][1]),
    .row(bank_row[0][1]),
    .write_data(fill_data[0]),
    .read_data(bank_data[1])
  );

  sdc_data_bank u_data_bank_2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[1][0]),
    .write_enable(bank_write[1][0]),
    .row(bank_row[1][0]),
    .write_data(fill_data[1]),
    .read_data(bank_data[2])
  );

  sdc_data_bank u_data_bank_3 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[1][1]),
    .write_enable(bank_write[1][1]),
    .row(bank_row[1][1]),
    .write_data(fill_data[1]),
    .read_data(bank_data[3])
  );

  // Each core takes at most one beat a cycle, so the two halves' descriptors never overlap and are merged by OR.
  logic [3:0]      merged_valid;
  logic [3:0][1:0] merged_bank;
  logic [3:0][2:0] merged_offset;
  logic [3:0][3:0] merged_count;
  logic [3:0][7:0] merged_dest;
  logic [3:0][5:0] merged_wave;
  logic [3:0]      merged_last;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      merged_valid[c] = beat_valid[0][c] | beat_valid[1][c];
      merged_bank[c] = {beat_valid[1][c], beat_bank[0][c] | beat_bank[1][c]};
      merged_offset[c] = beat_offset[0][c] | beat_offset[1][c];
      merged_count[c] = beat_count[0][c] | beat_count[1][c];
      merged_dest[c] = beat_dest[0][c] | beat_dest[1][c];
      merged_wave[c] = beat_wave[0][c] | beat_wave[1][c];
      merged_last[c] = beat_last[0][c] | beat_last[1][c];
    end
  end

  sdc_return_path u_return_path_0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .bank_data_0(bank_data[0]),
    .bank_data_1(bank_data[1]),
    .bank_data_2(bank_data[2]),
    .bank_data_3(bank_data[3]),
    .beat_valid(merged_valid[0]),
    .beat_bank(merged_bank[0]),
    .beat_offset(merged_offset[0]),
    .beat_count(merged_count[0]),
    .beat_dest(merged_dest[0]),
    .beat_wave(merged_wave[0]),
    .beat_last(merged_last[0]),
    .accept_valid(accepted[0]),
    .accept_wave(req_wave[0]),
    .ret_valid(core0_ret_valid),
    .ret_data(core0_ret_data),
    .ret_dest(core0_ret_dest),
    .ret_count(core0_ret_count),
    .ret_wave(core0_ret_wave),
    .ret_pending(core0_ret_pending)
  );

  sdc_return_path u_return_path_1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .bank_data_0(bank_data[0]),
    .bank_data_1(bank_data[1]),
    .bank_data_2(bank_data[2]),
    .bank_data_3(bank_data[3]),
    .beat_valid(merged_valid[1]),
    .beat_bank(merged_bank[1]),
    .beat_offset(merged_offset[1]),
    .beat_count(merged_count[1]),
    .beat_dest(merged_dest[1]),
    .beat_wave(merged_wave[1]),
    .beat_last(merged_last[1]),
    .accept_valid(accepted[1]),
    .accept_wave(req_wave[1]),
    .ret_valid(core1_ret_valid),
    .ret_data(core1_ret_data),
    .ret_dest(core1_ret_dest),
    .ret_count(core1_ret_count),
    .ret_wave(core1_ret_wave),
    .ret_pending(core1_ret_pending)
  );

  sdc_return_path u_return_path_2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .bank_data_0(bank_data[0]),
    .bank_data_1(bank_data[1]),
    .bank_data_2(bank_data[2]),
    .bank_data_3(bank_data[3]),
    .beat_valid(merged_valid[2]),
    .beat_bank(merged_bank[2]),
    .beat_offset(merged_offset[2]),
    .beat_count(merged_count[2]),
    .beat_dest(merged_dest[2]),
    .beat_wave(merged_wave[2]),
    .beat_last(merged_last[2]),
    .accept_valid(accepted[2]),
    .accept_wave(req_wave[2]),
    .ret_valid(core2_ret_valid),
    .ret_data(core2_ret_data),
    .ret_dest(core2_ret_dest),
    .ret_count(core2_ret_count),
    .ret_wave(core2_ret_wave),
    .ret_pending(core2_ret_pending)
  );

  sdc_return_path u_return_path_3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .scan_en(scan_en),
    .bank_data_0(bank_data[0]),
    .bank_data_1(bank_data[1]),
    .bank_data_2(bank_data[2]),
    .bank_data_3(bank_data[3]),
    .beat_valid(merged_valid[3]),
    .beat_bank(merged_bank[3]),
    .beat_offset(merged_offset[3]),
    .beat_count(merged_count[3]),
    .beat_dest(merged_dest[3]),
    .beat_wave(merged_wave[3]),
    .beat_last(merged_last[3]),
    .accept_valid(accepted[3]),
    .accept_wave(req_wave[3]),
    .ret_valid(core3_ret_valid),
    .ret_data(core3_ret_data),
    .ret_dest(core3_ret_dest),
    .ret_count(core3_ret_count),
    .ret_wave(core3_ret_wave),
    .ret_pending(core3_ret_pending)
  );

  sdc_register_block u_reg_block (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .merge_enable(merge_enable),
    .inject_error(inject_error),
    .command_valid(command_valid),
    .command_all(command_all),
    .command_line(command_line),
    .command_ready(command_ready),
    .command_done(command_done),
    .hit_add(hit_add),
    .miss_add(miss_add),
    .tag_error_add(tag_error_add)
  );

endmodule
