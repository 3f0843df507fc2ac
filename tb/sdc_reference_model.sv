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

    function new();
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

    // In alternating mode half 1 is the complement of half 0, so the two beats of a
    // 16-dword load toggle every data bit.
    function bit [31:0] line_dword(line_t line, int unsigned ver, int index);
      bit [31:0] base;
      if (alternate_data) begin
        base = {16'hAAAA, 16'(mix({line[41:0], 4'(index & 7), ver[17:0]}))};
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
      loads_accepted++;
      return load;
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
