// Test programs of the top-level testbench
package kva_tb_tests;
  import kva_tb_pkg::*;

  // Run settings
  string test_name;
  int unsigned run_seed = 0;
  real period_ns = 0.0;
  real watchdog_ns = 0.0;

  // Clock periods, in picoseconds with even halves, so that every clock edge falls on an
  // even picosecond and asynchronous resets, placed on odd ones, never meet an edge
  int unsigned eng_half_ps = 0;
  int unsigned cxl_half_ps = 0;
  int unsigned scan_half_ps = 0;
  int unsigned mc_half_ps [8] = '{default: 0};
  int unsigned mc_phase_ps [8] = '{default: 0};

  function automatic int unsigned even_half(real period);
    return 2 * $rtoi(period * 1000.0 / 4.0 + 0.5);
  endfunction

  function automatic real eng_period();
    return 2.0 * eng_half_ps / 1000.0;
  endfunction

  // Resets

  int unsigned engine_resets = 0;
  real reset_asserted_ns = 0.0;
  real reset_start_ns = 0.0;

  function automatic void assert_resets(bit engine, bit cxl, logic [7:0] channels);
    if (engine)
      reset_engine_n = 1'b0;
    if (cxl)
      reset_cxl_n = 1'b0;
    reset_channel_n = reset_channel_n & ~channels;
    -> levels_changed;
    if (engine || cxl)
      lose_outstanding();
    if (engine) begin
      reset_registers();
      engine_resets++;
    end
    for (int channel = 0; channel < 8; channel++)
      if (channels[channel])
        allow_channel_errors(channel, 1.0e12);
    reset_start_ns = $realtime;
  endfunction

  function automatic void release_resets(bit engine, bit cxl, logic [7:0] channels);
    if (engine)
      reset_engine_n = 1'b1;
    if (cxl)
      reset_cxl_n = 1'b1;
    reset_channel_n = reset_channel_n | channels;
    -> levels_changed;
    for (int channel = 0; channel < 8; channel++)
      if (channels[channel])
        error_until[channel] = $realtime + 100.0;
    reset_asserted_ns += $realtime - reset_start_ns;
  endfunction

  localparam logic [11:0] SEED_LO = 12'h000;
  localparam logic [11:0] SEED_HI = 12'h004;
  localparam logic [11:0] PROBE_LIMIT = 12'h008;
  localparam logic [11:0] IDLE_DELAY = 12'h00C;
  localparam logic [11:0] FLUSH = 12'h010;
  localparam logic [11:0] ERROR_BITS = 12'h014;
  localparam logic [11:0] GATE = 12'h018;

  function automatic logic [11:0] host_register(int unsigned host, int unsigned field);
    return 12'h100 + 12'(16 * host) + 12'(field);
  endfunction

  // Every host's table gets its own 4 GiB window, so the same bucket of hosts with equal
  // sizes lands in lines that differ only in address bits 26 and up
  function automatic logic [39:0] window_of(int unsigned host);
    return 40'(host + 1) << 32;
  endfunction

  word_t run_hash_seed = '0;
  bit programmed [16] = '{default: 1'b0};

  // Keys

  word_t search_cursor = 64'h1000;

  function automatic word_t key_where(int unsigned host, int slice, int lane);
    line_t line;
    forever begin
      search_cursor++;
      line = home_line(host, search_cursor);
      if ((slice < 0 || line[5:3] == slice[2:0]) && (lane < 0 || line[6] == lane[0]))
        return search_cursor;
    end
  endfunction

  function automatic word_t key_at(int unsigned host, line_t line);
    forever begin
      search_cursor++;
      if (home_line(host, search_cursor) == line)
        return search_cursor;
    end
  endfunction

  // A key of a given bucket straight from the inverse hash: the xorshift is undone and
  // x + (x << 21) is a product with an odd factor, so it has an inverse modulo 2^64.
  // The salt lands above the bucket bits and picks one of many such keys.
  function automatic word_t key_in_bucket(word_t bucket, int unsigned salt);
    word_t factor;
    word_t inverse;
    word_t step2;
    word_t step1;
    factor = 64'd1 + (64'd1 << 21);
    inverse = factor;
    repeat (6)
      inverse = inverse * (64'd2 - factor * inverse);
    step2 = {salt, 32'd0} | bucket;
    step1 = step2 ^ (step2 >> 29) ^ (step2 >> 58);
    return (step1 * inverse) ^ seed;
  endfunction

  function automatic line_t bucket_line(int unsigned host, word_t bucket);
    word_t sum;
    sum = {30'd0, table_base[host][39:6]} + bucket;
    return sum[33:0];
  endfunction

  function automatic word_t random_key();
    word_t key;
    do
      key = random64();
    while (key == 0);
    return key;
  endfunction

  function automatic void send(int unsigned host, int unsigned opcode, word_t key, word_t operand,
                               bit paired = 1'b0);
    void'(queue_request(host, opcode, key, operand, paired));
  endfunction

  function automatic void send_random(int unsigned host, word_t keys [$]);
    word_t key;
    key = keys[random_below(keys.size())];
    send(host, random_below(4) == 0 ? 1 : 0, key, chance(10) ? random64() : random_below(1000));
  endfunction

  // Hash vectors from the reference model against the bench's own hash

  logic [319:0] hash_vectors [0:255];

  // Directed sequences from the reference model, one access at a time

  logic [255:0] sequence_words [0:1023];

  // Figures and the verdict

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // Steady rate of a stream in clk_eng cycles per response, the least-squares slope of the
  // response times against their order. Each time is stamped on a clk_cxl edge, so the span
  // between two single responses is rounded to a whole clk_cxl period (0.5 ns in 532 ns gave
  // 1.998 for a rate of exactly 2). The fit averages that rounding over every response.
  function automatic real cycles_per_response(int unsigned first, int unsigned last);
    real count;
    real mean_index;
    real mean_time;
    real covariance;
    real variance;
    count = real'(last - first + 1);
    mean_index = (real'(first) + real'(last)) / 2.0;
    mean_time = 0.0;
    for (int unsigned index = first; index <= last; index++)
      mean_time += response_times[index] / count;
    covariance = 0.0;
    variance = 0.0;
    for (int unsigned index = first; index <= last; index++) begin
      covariance += (real'(index) - mean_index) * (response_times[index] - mean_time);
      variance += (real'(index) - mean_index) * (real'(index) - mean_index);
    end
    return covariance / variance / eng_period();
  endfunction

  // Misses on a table far larger than the caches, and eviction hazards

  int unsigned hazard_bucket = 3;

  function automatic word_t next_hazard_bucket();
    hazard_bucket += 37;
    return word_t'(hazard_bucket % 1024);
  endfunction

  // Error responses and register errors

  function automatic void send_error(word_t keys [$]);
    case (random_below(4))
      0: send(0, random_below(2), 0, random64());
      1: send(0, 2 + random_below(2), keys[random_below(keys.size())], random64());
      2: send(2 + random_below(14), random_below(2), random_key(), random64());
      default: send(1, 2 + random_below(2), random_key(), random64());
    endcase
  endfunction

  logic [151:0] saved_requests [$];
  bit saved_paired [$];

  function automatic void hold_queue(int unsigned keep);
    saved_requests = request_queue;
    saved_paired = request_paired;
    request_queue.delete();
    request_paired.delete();
    while (request_queue.size() < keep && saved_requests.size() > 0) begin
      request_queue.push_back(saved_requests.pop_front());
      request_paired.push_back(saved_paired.pop_front());
    end
  endfunction

  function automatic void resume_queue();
    foreach (saved_requests[index]) begin
      request_queue.push_back(saved_requests[index]);
      request_paired.push_back(saved_paired[index]);
    end
    saved_requests.delete();
    saved_paired.delete();
  endfunction

  // New requests reuse the tags that a reset dropped, ahead of the waiting queue
  function automatic void reuse_lost_tags(int unsigned host, word_t keys [$], int unsigned count);
    saved_requests = request_queue;
    saved_paired = request_paired;
    request_queue.delete();
    request_paired.delete();
    if (lost_tags.size() > 0)
      next_tag = 16'(lost_tags[0]);
    for (int index = 0; index < count; index++)
      send_random(host, keys);
    resume_queue();
  endfunction

  function automatic word_t bucket_on_slice(int unsigned slice);
    word_t bucket;
    bucket = next_hazard_bucket();
    bucket[5:3] = slice[2:0];
    return bucket;
  endfunction

  // One bucket index in the tables of hosts 8 to 11: four lines of one cache set
  word_t set_keys [4] = '{default: '0};

  function automatic void pick_set_keys(word_t bucket);
    for (int index = 0; index < 4; index++)
      set_keys[index] = key_at(8 + index, bucket_line(8 + index, bucket));
  endfunction

  // Channel reset window. Each pass holds back eight fills of one slice, one in each of eight
  // sets, queues more operations behind them, and keeps sending to that slice while its channel
  // reset is asserted. Hosts 4 and 5 hold two lines of each of those sets, host 6 lines that
  // stay cached and host 7 groups of eight full buckets, so that a missing key re-probes seven
  // times through cached lines.
  localparam int unsigned WINDOW_FILLS = 8;

  typedef enum int unsigned {
    WINDOW_OWN,
    WINDOW_SAME_LINE,
    WINDOW_OTHER_LINE,
    WINDOW_HIT,
    WINDOW_CHAIN,
    WINDOW_LATE
  } window_kind_t;

  typedef struct {
    int unsigned slice;
    int unsigned pass;
    real length_ns;
    real late_ns;
    int unsigned queued;
    int unsigned stream;
    int unsigned hit_percent;
    int unsigned chain_percent;
    int unsigned gap_cycles;
    bit chain_pairs;
  } window_case_t;

  typedef struct {
    longint latest;
    longint latest_after_release;
    longint last_failed_fill;
    longint late_arrival;
    int unsigned installs_put_off;
    int unsigned channel_reads;
    int unsigned owed;
    int unsigned failed;
    bit late_error;
  } window_result_t;

  function automatic word_t window_bucket(int unsigned pass, int unsigned group, int unsigned slice,
                                          int unsigned low);
    return word_t'(pass) << 11 | word_t'(group) << 7 | word_t'(slice) << 3 | word_t'(low % 8);
  endfunction

  function automatic word_t window_fill_bucket(window_case_t setting, int unsigned fill);
    return window_bucket(setting.pass, 8 + fill, setting.slice, setting.pass);
  endfunction

  // The counts are arguments, so that the simulator's compiler does not unroll the loops into
  // one very long routine
  function automatic void window_preload(int unsigned slice, int unsigned lines, int unsigned keys);
    for (int index = 0; index < lines; index++)
      void'(preload(6, key_in_bucket(window_bucket(0, index / 8, slice, index), 1), random_below(1000)));
    for (int index = 0; index < keys; index++)
      void'(preload(7, key_in_bucket(window_bucket(0, 4 + index / 32, slice, index / 4), 1 + index % 4),
                    random_below(1000)));
  endfunction

  int unsigned window_tags [$];
  window_kind_t window_kinds [$];

  function automatic void window_send(window_kind_t kind, int unsigned host, word_t key, word_t operand,
                                     bit paired = 1'b0);
    int unsigned tag;
    tag = queue_request(host, 0, key, operand, paired);
    arrival_edge[tag] = 0;
    window_tags.push_back(tag);
    window_kinds.push_back(kind);
  endfunction

  function automatic word_t window_chain_key(int unsigned slice);
    return key_in_bucket(window_bucket(0, 4 + random_below(2), slice, random_below(8)), 100 + random_below(1000));
  endfunction

  // An operation on one of the eight sets, queued behind the misses
  function automatic void window_queue_one(window_case_t setting);
    int unsigned fill;
    fill = random_below(WINDOW_FILLS);
    if (chance(25))
      window_send(WINDOW_OTHER_LINE, 5, key_in_bucket(window_fill_bucket(setting, fill), 2 + random_below(2)), 1);
    else
      window_send(WINDOW_SAME_LINE, 4, key_in_bucket(window_fill_bucket(setting, fill), 2 + random_below(2)), 1);
  endfunction

  // One operation of the stream that follows the assertion
  function automatic void window_stream_one(window_case_t setting);
    int unsigned draw;
    draw = random_below(100);
    if (setting.chain_pairs) begin
      window_send(WINDOW_CHAIN, 7, window_chain_key(setting.slice), 1, 1'b1);
      window_send(WINDOW_CHAIN, 7, window_chain_key(setting.slice), 1);
    end else if (draw < setting.chain_percent)
      window_send(WINDOW_CHAIN, 7, window_chain_key(setting.slice), 1);
    else if (draw < setting.chain_percent + setting.hit_percent)
      window_send(WINDOW_HIT, 6,
                  key_in_bucket(window_bucket(0, random_below(4), setting.slice, random_below(8)), 1), 1);
    else
      window_queue_one(setting);
  endfunction

  // Tasks live in a class so that the simulator keeps each as one routine
  class kva_tb_test;

    static task odd_picosecond();
      longint unsigned now_ps;
      now_ps = longint'($realtime * 1000.0);
      if (now_ps % 2 == 0)
        #0.001;
    endtask

    static task reset_pulse(bit engine, bit cxl, logic [7:0] channels, real length_ns);
      odd_picosecond();
      assert_resets(engine, cxl, channels);
      #(length_ns);
      release_resets(engine, cxl, channels);
    endtask

    static task axi_access(bit write, logic [11:0] address, logic [31:0] data, output int response,
                           output logic [31:0] read_data);
      int unsigned ticket;
      real start;
      ticket = axi_issued;
      axi_issued++;
      axi_commands.push_back({write, address, data});
      start = $realtime;
      while (axi_completed <= ticket && $realtime - start <= 2000.0)
        @(posedge engine_clock);
      if (axi_completed <= ticket)
        fail($sformatf("AXI access to %h never started", address));
      response = axi_responses.exists(ticket) ? axi_responses[ticket] : -1;
      read_data = axi_read_data.exists(ticket) ? axi_read_data[ticket] : '0;
    endtask

    static task axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
      int answer;
      logic [31:0] unused;
      axi_access(1'b1, address, data, answer, unused);
      response = answer < 0 ? 2'b01 : 2'(answer);
    endtask

    static task axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int answer;
      axi_access(1'b0, address, '0, answer, data);
      response = answer < 0 ? 2'b01 : 2'(answer);
    endtask

    static task write_register(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, response);
      if (response != 2'b00)
        fail($sformatf("AXI write of %h to %h answered %0d", data, address, response));
    endtask

    static task read_register(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response != 2'b00)
        fail($sformatf("AXI read of %h answered %0d", address, response));
    endtask

    static task program_seed(word_t value);
      write_register(SEED_LO, value[31:0]);
      write_register(SEED_HI, value[63:32]);
    endtask

    static task program_host(int unsigned host, logic [39:0] base, int unsigned size);
      write_register(host_register(host, 'h0), base[31:0]);
      write_register(host_register(host, 'h4), {24'd0, base[39:32]});
      write_register(host_register(host, 'h8), size);
      write_register(host_register(host, 'hC), 1);
    endtask

    static task program_tables();
      program_seed(run_hash_seed);
      for (int host = 0; host < 16; host++)
        if (programmed[host])
          program_host(host, table_base[host], table_size[host]);
    endtask

    static task use_table(int unsigned host, int unsigned size);
      programmed[host] = 1'b1;
      program_host(host, window_of(host), size);
    endtask

  // Waiting

    static task cxl_cycles_wait(int unsigned count);
      repeat (count) @(posedge cxl_clock);
    endtask

    static task eng_cycles_wait(int unsigned count);
      repeat (count) @(posedge engine_clock);
    endtask

    static task wait_responses(real timeout_ns = 20000.0);
      real start;
      start = $realtime;
      while (request_queue.size() > 0 || lanes_loaded > 0 || outstanding > 0) begin
        @(posedge cxl_clock);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%0d responses missing and %0d requests not taken after %0.0f ns", outstanding,
                         request_queue.size(), timeout_ns));
          return;
        end
      end
    endtask

    static task wait_accepted(int unsigned count, real timeout_ns = 20000.0);
      real start;
      start = $realtime;
      while (accepted_total < count) begin
        @(posedge cxl_clock);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("only %0d of %0d requests taken after %0.0f ns", accepted_total, count, timeout_ns));
          return;
        end
      end
    endtask

    static task wait_ready(int unsigned limit_cycles, string what);
      int unsigned cycles = 0;
      while (request_ready !== 1'b1) begin
        @(posedge cxl_clock);
        cycles++;
        if (cycles > limit_cycles) begin
          fail($sformatf("cxl_req_ready still low %0d clk_cxl cycles after %s", limit_cycles, what));
          return;
        end
      end
    endtask

  // The write-backs of every channel have gone out and no fill is open
    static task wait_channels_quiet(real timeout_ns = 5000.0);
      real start;
      bit busy;
      start = $realtime;
      do begin
        busy = 1'b0;
        for (int channel = 0; channel < 8; channel++)
          if (channel_request_valid[channel] === 1'b1 || channel_fills_open[channel] > 0 || channel_held_pending[channel])
            busy = 1'b1;
        if (busy) begin
          eng_cycles_wait(4);
          if ($realtime - start > timeout_ns) begin
            fail("channel ports still busy");
            return;
          end
        end
      end while (busy);
    endtask

    static task flush_engine(real timeout_ns = 20000.0);
      logic [31:0] data;
      real start;
      write_register(FLUSH, 1);
      start = $realtime;
      do begin
        read_register(FLUSH, data);
        if ($realtime - start > timeout_ns) begin
          fail("FLUSH still reads 1");
          return;
        end
      end while (data[0]);
    endtask

    static task wait_gates_closed(logic [7:0] slices, real timeout_ns = 5000.0);
      logic [31:0] data;
      real start;
      start = $realtime;
      do begin
        read_register(GATE, data);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("GATE still reads %h", data[7:0]));
          return;
        end
      end while ((data[7:0] & slices) != 0);
    endtask

  // Quiet, flush and compare the whole memory image with the model
    static task settle_and_compare();
      wait_responses();
      flush_engine();
      wait_channels_quiet();
      compare_memory(1.0e12, 1'b1);
    endtask

  // Engine reset recovery: registers again, the held write-backs out, the model from memory
    static task recover_engine();
      wait_ready(64, "the engine reset");
      wait_channels_quiet();
      program_tables();
      resynchronize();
    endtask

    static task check_hash_vectors();
      int unsigned count = 0;
      foreach (hash_vectors[index])
        hash_vectors[index] = '0;
      $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
      for (int index = 0; index < 256; index++) begin
        logic [319:0] vector;
        line_t line;
        vector = hash_vectors[index];
        if ($isunknown(vector) || vector[191:128] == 0)
          break;
        line = line_from(vector[319:256], vector[255:192], int'(vector[191:128]), vector[103:64]);
        if (line != vector[33:0])
          fail($sformatf("hash of key %h seed %h size %0d base %h gives line %h, the model %h",
                         vector[255:192], vector[319:256], vector[191:128], vector[103:64], line, vector[33:0]));
        count++;
      end
      if (count < 16)
        fail($sformatf("only %0d hash vectors read from tests/cases/hash_vectors.hex", count));
    endtask

    // Loops that wait use a condition and no break, because the simulator loses the
    // loop's variable updates when a break leaves a loop that has waited
    static task run_sequence(string path);
      int unsigned count;
      bit more;
      count = 0;
      more = 1'b1;
      foreach (sequence_words[index])
        sequence_words[index] = '0;
      $readmemh(path, sequence_words);
      while (more && count < 1024) begin
        logic [255:0] entry;
        logic [31:0] data;
        logic [1:0] response;
        int unsigned tag;
        int unsigned index;
        index = count;
        entry = sequence_words[index];
        more = !($isunknown(entry) || entry[255:248] == 0);
        if (more)
          count++;
        if (more) begin
          case (entry[255:248])
            8'd1: begin
              axi_write(entry[43:32], entry[31:0], response);
              if (response != entry[49:48])
                fail($sformatf("%s entry %0d: write of %h to %h answered %0d, expected %0d", path, index,
                               entry[31:0], entry[43:32], response, entry[49:48]));
            end
            8'd2: begin
              axi_read(entry[43:32], data, response);
              if (response != entry[49:48] || ((data ^ entry[31:0]) & entry[95:64]) != 0)
                fail($sformatf("%s entry %0d: read of %h gave %h/%0d, expected %h/%0d", path, index,
                               entry[43:32], data, response, entry[31:0], entry[49:48]));
            end
            default: begin
              tag = queue_request(entry[147:144], entry[149:148], entry[127:64], entry[63:0]);
              request_queue[request_queue.size() - 1][151:150] = entry[151:150];
              wait_responses();
              if (op_status[tag] != entry[155:152] || op_value[tag] != entry[223:160])
                fail($sformatf("%s entry %0d: response %0d/%h, the model gives %0d/%h", path, index,
                               op_status[tag], op_value[tag], entry[155:152], entry[223:160]));
            end
          endcase
        end
      end
      if (count < 8)
        fail($sformatf("only %0d entries read from %s", count, path));
      note($sformatf("%s: %0d entries", path, count));
    endtask

  // Bring-up: a start-up pulse on every reset, then the power-up reset, released in a random order

    static task bring_up();
      logic [7:0] order;
      real release_ns;
      real power_up_ns;
      // In shift mode the power-up reset lasts 13 cycles of clk_scan, fewer than the 20 cycles
      // of clk_eng that the 16 ns minimum spans at speed
      release_ns = (shift_mode ? 23.0 + 13.0 * 2.0 * scan_half_ps / 1000.0 : 40.0) + random_below(8000) / 1000.0;

      // The start-up pulse falls 1 ps in, before the first clock edge from the testbench, so it
      // clears the reset synchronizers from any start state before a register acts. The design's
      // assertions stay off until the power-up reset below (kva_tb). The simulator
      // clears a flop whose clock is stopped in reset (clk_cfg, a closed channel gate) only on a
      // falling edge of its reset, and a synchronizer that started low gives none. So the resets
      // are released long enough for every synchronizer to rise, and asserted again.
      #0.001;
      reset_engine_n = 1'b0;
      reset_cxl_n = 1'b0;
      reset_channel_n = '0;
      -> levels_changed;
      #16.0;
      reset_engine_n = 1'b1;
      reset_cxl_n = 1'b1;
      reset_channel_n = '1;
      -> levels_changed;
      #7.0;

      // Power-up reset, the first that the port models and checks see
      models_live = 1'b1;
      reset_engine_n = 1'b0;
      reset_cxl_n = 1'b0;
      reset_channel_n = '0;
      -> levels_changed;
      power_up_ns = $realtime;
      #(release_ns - $realtime);
      odd_picosecond();
      fork
        begin
          #(random_below(3000) / 1000.0 * 2.0);
          reset_engine_n = 1'b1;
          -> levels_changed;
        end
        begin
          #(random_below(3000) / 1000.0 * 2.0);
          reset_cxl_n = 1'b1;
          -> levels_changed;
        end
        for (int channel = 0; channel < 8; channel++) begin
          fork
            automatic int index = channel;
            begin
              #(random_below(3000) / 1000.0 * 2.0);
              reset_channel_n[index] = 1'b1;
              -> levels_changed;
            end
          join_none
        end
      join
      #7.0;
      reset_asserted_ns += 16.0 + $realtime - power_up_ns;
      wait_ready(64, "bring-up");
      eng_cycles_wait(8);
      xcheck = 1'b1;
      -> levels_changed;

      // The resets ended in a random order, and a channel reset that outlasted the engine
      // reset sets no ERROR bit
      begin
        logic [31:0] data;
        read_register(ERROR_BITS, data);
        if (data[7:0] != 0)
          fail($sformatf("ERROR reads %h after the power-up resets", data[7:0]));
      end
    endtask

    static task finish_run();
      wait_responses();
      for (int channel = 0; channel < 8; channel++) begin
        if (channel_held_pending[channel])
          fail($sformatf("channel %0d: write-back held at the engine reset never went out", channel));
        if (channel_resend_pending[channel])
          fail($sformatf("channel %0d: write-back cut by the channel reset never resent", channel));
      end
      note($sformatf("%0d requests, %0d responses, %0d checks, %0d ambiguous outcomes, %0d keys relearned, %0d fills, %0d write-backs",
                     accepted_total, responses_total, checks, ambiguous_outcomes, resynchronized_keys,
                     reads_total, writes_total));
      note($sformatf("resets held %0.1f of %0.1f ns", reset_asserted_ns, $realtime));
      if (slice_probes > 0) begin
        note($sformatf("dispatch: %0d requests followed to their slices' request registers, %0d judged on latency",
                       dispatch_followed, dispatch_judged));
        note($sformatf("column resets: %0d releases, all columns together, the last %0d clk_eng edges after rst_eng_n",
                       column_releases, column_release_edges));
      end
      if (failures > 0)
        $display("BENCH FAIL: %0d failures", failures);
      else
        $display("BENCH PASS");
      $finish;
    endtask

  // Test helpers

    static task wait_taken(int unsigned tag, real timeout_ns = 5000.0);
      real start;
      start = $realtime;
      while (op_busy[tag] && !op_accepted[tag]) begin
        @(posedge cxl_clock);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("request with tag %h not taken", tag));
          return;
        end
      end
    endtask

  // Two requests a given number of clk_cxl beats apart, zero meaning one beat
    static task send_apart(int unsigned host_a, word_t key_a, word_t operand_a, int unsigned opcode_a,
                              int unsigned host_b, word_t key_b, word_t operand_b, int unsigned opcode_b,
                              int unsigned beats);
      int unsigned tag;
      if (beats == 0) begin
        send(host_a, opcode_a, key_a, operand_a, 1'b1);
        send(host_b, opcode_b, key_b, operand_b);
      end else begin
        tag = queue_request(host_a, opcode_a, key_a, operand_a);
        wait_taken(tag);
        cxl_cycles_wait(beats - 1);
        send(host_b, opcode_b, key_b, operand_b);
      end
    endtask

    static task stream(int unsigned host, word_t keys [$], int unsigned count);
      for (int index = 0; index < count; index++)
        send(host, 0, keys[index % keys.size()], 1);
    endtask

  // Workload

    static task test_workload();
      word_t lane_keys [$];
      word_t one_probe [$];
      word_t four_probes [$];
      word_t load_keys [$];
      bit taken [line_t];
      real cycles_one;
      real cycles_four;
      real load_start;
      real load_end;
      int unsigned accepted_start;
      int unsigned cycles_start;
      real rate;
      real idle_start;
      real idle_end;
      logic [31:0] gate;

      fill_latency_min = 30;
      fill_latency_max = 50;
      program_seed(run_hash_seed);
      use_table(0, 10);
      use_table(1, 10);
      use_table(2, 11);

      // One lane: 32 keys of slice 2 lane 1, each in a bucket of its own, warmed
      while (lane_keys.size() < 32) begin
        word_t key;
        key = key_where(0, 2, 1);
        if (!taken.exists(home_line(0, key))) begin
          taken[home_line(0, key)] = 1'b1;
          lane_keys.push_back(key);
          void'(preload(0, key, random_below(1000)));
        end
      end
      stream(0, lane_keys, 32);
      wait_responses();
      response_times.delete();
      record_response_times = 1'b1;
      stream(0, lane_keys, 640);
      wait_responses();
      cycles_one = cycles_per_response(128, 576);
      figure("lane_cycles_per_update", cycles_one);

      // Probe chains on slice 5 lane 0: three full buckets ahead of the key, or none
      for (int chain = 0; chain < 16; chain++) begin
        word_t first;
        first = word_t'(chain / 2) << 7 | 64'd5 << 3 | word_t'((chain % 2) * 4);
        for (int probe = 0; probe < 3; probe++)
          repeat (4)
            void'(preload(1, key_at(1, bucket_line(1, first + probe)), random_below(1000)));
        four_probes.push_back(key_at(1, bucket_line(1, first)));
        void'(preload(1, four_probes[chain], random_below(1000)));
        one_probe.push_back(key_at(1, bucket_line(1, first + 3)));
        void'(preload(1, one_probe[chain], random_below(1000)));
      end
      stream(1, four_probes, 16);
      stream(1, one_probe, 16);
      wait_responses();
      response_times.delete();
      stream(1, one_probe, 480);
      wait_responses();
      cycles_one = cycles_per_response(96, 416);
      response_times.delete();
      stream(1, four_probes, 480);
      wait_responses();
      cycles_four = cycles_per_response(96, 416);
      record_response_times = 1'b0;
      note($sformatf("one probe %0.4f, four probes %0.4f clk_eng cycles per update", cycles_one, cycles_four));
      figure("extra_probe_cycles", (cycles_four - cycles_one) / 3.0);

      // Full load on a warmed table that fits the caches
      for (int index = 0; index < 1024; index++)
        load_keys.push_back(random_key());
      foreach (load_keys[index])
        send(2, 0, load_keys[index], 1);
      wait_responses();
      accepted_start = accepted_total;
      for (int index = 0; index < 6000; index++)
        send_random(2, load_keys);
      wait_accepted(accepted_start + 600);
      load_start = $realtime;
      cycles_start = cxl_cycles;
      accepted_start = accepted_total;
      wait_accepted(accepted_start + 4800);
      load_end = $realtime;
      rate = real'(accepted_total - accepted_start) / real'(cxl_cycles - cycles_start);
      figure("cxl_requests_per_cycle", rate);
      figure("load_start_ns", load_start);
      figure("load_end_ns", load_end);
      wait_responses();

      // Idle: every regional gate closed
      wait_gates_closed(8'hFF);
      idle_start = $realtime;
      #1000.0;
      idle_end = $realtime;
      read_register(GATE, gate);
      if (gate[7:0] != 0)
        fail($sformatf("GATE reads %h in the idle window", gate[7:0]));
      figure("idle_start_ns", idle_start);
      figure("idle_end_ns", idle_end);

      settle_and_compare();
    endtask

  // Two operations on one clean bucket, the first filling its last slot, then two fills
  // into the same set and a read-back of the new key through a miss
    static task hazard_last_slot(int unsigned beats);
      word_t bucket;
      word_t keys [$];
      bucket = next_hazard_bucket();
      repeat (4)
        keys.push_back(key_at(8, bucket_line(8, bucket)));
      for (int index = 0; index < 3; index++)
        void'(preload(8, keys[index], 100 + index));
      send(8, 0, keys[0], 1);
      wait_responses();
      flush_engine();
      send_apart(8, keys[3], 7, 0, 8, keys[1], 2, 0, beats);
      wait_responses();
      send(9, 0, key_at(9, bucket_line(9, bucket)), 1);
      wait_responses();
      send(10, 0, key_at(10, bucket_line(10, bucket)), 1);
      wait_responses();
      send(11, 0, key_at(11, bucket_line(11, bucket)), 1);
      wait_responses();
      send(8, 0, keys[3], 1);
      send(8, 0, keys[1], 1);
      wait_responses();
    endtask

  // A clean least-recently-used line gets an update while a miss to the same set
  // follows a few cycles behind; the update must survive and read back through a miss
    static task hazard_victim(int unsigned beats);
      word_t bucket;
      word_t key_x;
      word_t key_y;
      word_t key_z;
      word_t key_w;
      bucket = next_hazard_bucket();
      key_x = key_at(8, bucket_line(8, bucket));
      key_y = key_at(9, bucket_line(9, bucket));
      key_z = key_at(10, bucket_line(10, bucket));
      key_w = key_at(11, bucket_line(11, bucket));
      send(8, 0, key_x, 3);
      wait_responses();
      send(9, 0, key_y, 3);
      wait_responses();
      flush_engine();
      send(9, 0, key_y, 1);
      wait_responses();
      send_apart(8, key_x, 5, 0, 10, key_z, 1, 0, beats);
      wait_responses();
      send(11, 0, key_w, 1);
      wait_responses();
      send(9, 0, key_y, 1);
      wait_responses();
      send(10, 0, key_z, 1);
      wait_responses();
      send(8, 0, key_x, 1);
      wait_responses();
    endtask

  // Least-recently-used victim in every set of every slice: X and Y fill the two ways of
  // a set, X is touched again, and Z then evicts Y, so X still hits
    static task least_recently_used();
      int unsigned order [5] = '{0, 1, 0, 2, 0};
      int unsigned fills [5] = '{1024, 1024, 0, 1024, 0};
      int unsigned reads_start;

      for (int host = 12; host < 15; host++)
        use_table(host, 11);
      foreach (order[step]) begin
        reads_start = reads_total;
        for (int set = 0; set < 128; set++)
          for (int slice = 0; slice < 8; slice++)
            send(12 + order[step], 0,
                 key_in_bucket(word_t'(set / 8 * 128 + slice * 8 + set % 8), 1), 1);
        wait_responses();
        if (reads_total - reads_start != fills[step])
          fail($sformatf("least-recently-used step %0d: %0d fills for 1024 lines, expected %0d", step,
                         reads_total - reads_start, fills[step]));
      end
    endtask

  // Operations parked on one line behind its fill replay two cycles apart once it is in,
  // since each waits only until the one ahead of it is back in the pipeline. Eight of them
  // fill the in-flight table, and they arrive apart, so that each finds the one ahead of it
  // parked and is tied to it.
    static task replays_behind_one_fill(int unsigned slice);
      word_t key;
      int unsigned reads_start;
      real start;
      real spacing;
      real widest;

      use_table(15, 10);
      key = key_where(15, slice, -1);
      channel_hold_fill[slice] = 1'b1;
      reads_start = channel_reads[slice];
      for (int index = 0; index < 8; index++) begin
        send(15, 0, key, 1);
        wait_taken(next_tag - 16'd1);
        eng_cycles_wait(12);
      end
      start = $realtime;
      while (channel_reads[slice] == reads_start && $realtime - start < 2000.0)
        eng_cycles_wait(4);
      if (channel_reads[slice] == reads_start)
        fail($sformatf("no fill reached channel %0d", slice));
      eng_cycles_wait(30);
      response_times.delete();
      record_response_times = 1'b1;
      channel_hold_fill[slice] = 1'b0;
      wait_responses();
      record_response_times = 1'b0;
      if (response_times.size() != 8) begin
        fail($sformatf("%0d of 8 operations parked on one line answered after its fill", response_times.size()));
      end else begin
        spacing = (response_times[7] - response_times[0]) / 7.0 / eng_period();
        widest = 0.0;
        for (int index = 1; index < 8; index++)
          if (response_times[index] - response_times[index - 1] > widest)
            widest = response_times[index] - response_times[index - 1];
        widest = widest / eng_period();
        note($sformatf("slice %0d: operations parked on one line answered %0.2f clk_eng cycles apart, %0.2f at most",
                       slice, spacing, widest));
        // Each answer time is rounded to a clk_cxl edge, so a gap of 2 cycles can read as 2.4
        if (widest > 3.0)
          fail($sformatf("slice %0d: operations parked on one line replay up to %0.2f clk_eng cycles apart, not 2",
                         slice, widest));
      end
    endtask

    static task test_misses();
      word_t keys [$];
      int unsigned accepted_start;
      int unsigned reads_start;
      real start;
      real rate;

      fill_latency_min = 40;
      fill_latency_max = 120;
      program_seed(run_hash_seed);
      use_table(5, 16);
      for (int index = 0; index < 12000; index++)
        keys.push_back(random_key());

      // Sustained rate with every request a likely miss
      accepted_start = accepted_total;
      for (int index = 0; index < 2000; index++)
        send_random(5, keys);
      wait_accepted(accepted_start + 300);
      start = $realtime;
      accepted_start = accepted_total;
      reads_start = reads_total;
      wait_accepted(accepted_start + 1400);
      rate = real'(accepted_total - accepted_start) / (($realtime - start) / eng_period());
      figure("miss_ops_per_cycle", rate);
      figure("fills_per_operation", real'(reads_total - reads_start) / real'(accepted_total - accepted_start));
      wait_responses();

      // The same with back-pressure and gaps on every channel
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 40 + random_below(50);
      fill_gap_percent = 30;
      request_valid_percent = 70;
      response_ready_percent = 70;
      for (int index = 0; index < 800; index++)
        send_random(5, keys);
      wait_responses();
      channels_default();
      request_valid_percent = 100;
      response_ready_percent = 100;

      // Eviction hazards on one set, with the second operation zero to three beats behind
      for (int host = 8; host < 12; host++)
        use_table(host, 10);
      for (int beats = 0; beats < 4; beats++) begin
        hazard_last_slot(beats);
        hazard_victim(beats);
      end
      least_recently_used();
      for (int slice = 0; slice < 8; slice++)
        replays_behind_one_fill(slice);

      settle_and_compare();
    endtask

  // Probe limits and full buckets

  // Tables at the bottom and the top of the address space hold lines whose cache tags are all
  // zeros or all ones, as the tag memories are likeliest to start. The first access to each of
  // those lines, one in every set of every slice, must miss although a way's tag matches.
    static task corner_tag_lines();
      word_t key;
      programmed[12] = 1'b1;
      program_host(12, 40'h00_0000_0000, 11);
      programmed[13] = 1'b1;
      program_host(13, 40'hFF_FFFE_0000, 11);
      for (int bucket = 0; bucket < 2048; bucket++) begin
        key = key_in_bucket(bucket, 7);
        if (key != 0)
          send(bucket[6] ? 13 : 12, 0, key, 1);
      end
      wait_responses();
    endtask

  // Both slices of every column answer in the same cycle, for hosts 5 and 10, whose host
  // fields differ in every bit, so a response that takes a field from its neighbour shows
    static task column_pairs();
      word_t north [4][8];
      word_t south [4][8];
      use_table(5, 10);
      use_table(10, 10);
      for (int column = 0; column < 4; column++) begin
        for (int index = 0; index < 8; index++) begin
          north[column][index] = key_where(5, column, -1);
          south[column][index] = key_where(10, column + 4, -1);
          send(5, 1, north[column][index], random64());
          send(10, 1, south[column][index], random64());
        end
      end
      wait_responses();
      for (int round = 0; round < 64; round++) begin
        for (int column = 0; column < 4; column++) begin
          send(5, 1, north[column][round % 8], random64(), 1'b1);
          send(10, 1, south[column][round % 8], random64());
        end
      end
      wait_responses();
    endtask

    static task test_probes();
      word_t keys [$];
      int unsigned limits [7] = '{8, 3, 1, 5, 2, 8, 4};

      run_sequence("tests/cases/table_sequence.hex");
      run_hash_seed = seed;

      // Concurrent traffic on a small table until buckets fill, under several limits
      use_table(6, 7);
      for (int index = 0; index < 700; index++)
        keys.push_back(random_key());
      fill_latency_min = 10;
      fill_latency_max = 80;
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 70;
      request_valid_percent = 80;
      response_ready_percent = 80;
      foreach (limits[index]) begin
        write_register(PROBE_LIMIT, limits[index]);
        for (int count = 0; count < 250; count++)
          send_random(6, keys);
        wait_responses();
      end

      // A table just below an 8 GiB boundary, so that the line add carries from the low
      // twenty bits of the base into the upper ones
      programmed[14] = 1'b1;
      program_host(14, 40'h1_FFFF_E000, 10);
      for (int count = 0; count < 200; count++)
        send_random(14, keys);
      wait_responses();
      corner_tag_lines();
      column_pairs();
      settle_and_compare();
    endtask

    static task register_refusals();
      logic [1:0] response;
      logic [31:0] data;
      axi_write(PROBE_LIMIT, 0, response);
      if (response != 2'b10)
        fail($sformatf("PROBE_LIMIT 0 answered %0d", response));
      axi_write(PROBE_LIMIT, 9, response);
      if (response != 2'b10)
        fail($sformatf("PROBE_LIMIT 9 answered %0d", response));
      axi_write(IDLE_DELAY, 3, response);
      if (response != 2'b10)
        fail($sformatf("IDLE_DELAY 3 answered %0d", response));
      axi_write(host_register(1, 'h8), 28, response);
      if (response != 2'b10)
        fail($sformatf("SIZE 28 answered %0d", response));
      axi_write(12'h020, 5, response);
      if (response != 2'b11)
        fail($sformatf("write outside the map answered %0d", response));
      axi_read(12'h300, data, response);
      if (response != 2'b11 || data != 0)
        fail($sformatf("read outside the map gave %h/%0d", data, response));
      read_register(PROBE_LIMIT, data);
      if (data != probe_limit)
        fail($sformatf("PROBE_LIMIT reads %0d after refused writes", data));
      read_register(host_register(1, 'h8), data);
      if (data != host_size[1])
        fail($sformatf("SIZE reads %0d after a refused write", data));
    endtask

    static task test_errors();
      word_t keys [$];
      int unsigned reads_start;
      int unsigned writes_start;

      run_sequence("tests/cases/register_sequence.hex");
      program_seed(run_hash_seed);
      use_table(0, 12);
      use_table(1, 9);
      for (int index = 0; index < 600; index++)
        keys.push_back(random_key());
      for (int index = 0; index < 300; index++)
        send_random(0, keys);
      wait_responses();
      wait_channels_quiet();

      // Errors alone touch no memory
      reads_start = reads_total;
      writes_start = writes_total;
      for (int index = 0; index < 64; index++)
        send_error(keys);
      wait_responses();
      eng_cycles_wait(100);
      if (reads_total != reads_start || writes_total != writes_start)
        fail($sformatf("error requests caused %0d fills and %0d write-backs", reads_total - reads_start,
                       writes_total - writes_start));

      // Errors mixed into traffic, with refused register writes meanwhile
      request_valid_percent = 80;
      response_ready_percent = 80;
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 70;
      for (int index = 0; index < 1200; index++) begin
        if (chance(15))
          send_error(keys);
        else
          send_random(random_below(2), keys);
      end
      register_refusals();
      wait_responses();

      // A table disabled and enabled again
      write_register(host_register(1, 'hC), 0);
      for (int index = 0; index < 40; index++)
        send_random(1, keys);
      wait_responses();
      write_register(host_register(1, 'hC), 1);
      for (int index = 0; index < 40; index++)
        send_random(1, keys);
      wait_responses();
      settle_and_compare();
    endtask

  // Back-pressure on every port

  // With both response lanes stopped the engine fills the egress FIFO (128 responses) and
  // the ingress FIFO (128 request pairs). Its copy of the read pointer is late and may hide
  // up to three pairs of room.
    static task check_held_requests();
      if (outstanding < 128 + 2 * 125)
        fail($sformatf("only %0d requests held with both response lanes stopped", outstanding));
      else
        note($sformatf("%0d requests held with both response lanes stopped", outstanding));
    endtask

    static task test_backpressure();
      word_t keys [$];
      word_t far_keys [$];
      int unsigned accepted_start;
      int unsigned low_start;
      int unsigned responses_start;

      program_seed(run_hash_seed);
      use_table(0, 11);
      use_table(1, 16);
      for (int index = 0; index < 1024; index++) begin
        keys.push_back(random_key());
        void'(preload(0, keys[index], random_below(1000)));
      end
      foreach (keys[index])
        send(0, 0, keys[index], 1);
      wait_responses();

      // Response lanes held low for 2,000 cycles under full load
      accepted_start = accepted_total;
      for (int index = 0; index < 5000; index++)
        send_random(0, keys);
      wait_accepted(accepted_start + 400);
      response_hold[0] = 1'b1;
      response_hold[1] = 1'b1;
      cxl_cycles_wait(1);
      low_start = cxl_ready_low_cycles;
      responses_start = responses_total;
      cxl_cycles_wait(2000);
      if (cxl_ready_low_cycles == low_start)
        fail("cxl_req_ready never fell while both response lanes were held");
      if (request_ready !== 1'b0)
        fail("cxl_req_ready high after 2,000 cycles without a response taken");
      if (responses_total != responses_start)
        fail("a response was taken while both lanes were held");
      note($sformatf("cxl_req_ready low for %0d of 2000 cycles with responses held",
                     cxl_ready_low_cycles - low_start));
      check_held_requests();

      // Shorter stops at other FIFO pointer positions, so that room lost at some pointer
      // values shows as well
      for (int stop = 0; stop < 4; stop++) begin
        response_hold[0] = 1'b0;
        response_hold[1] = 1'b0;
        cxl_cycles_wait(100 + random_below(200));
        response_hold[0] = 1'b1;
        response_hold[1] = 1'b1;
        cxl_cycles_wait(600);
        check_held_requests();
      end
      response_hold[0] = 1'b0;
      response_hold[1] = 1'b0;
      cxl_cycles_wait(300);
      response_hold[0] = 1'b1;
      cxl_cycles_wait(800);
      response_hold[0] = 1'b0;
      response_hold[1] = 1'b1;
      cxl_cycles_wait(500);
      response_hold[1] = 1'b0;
      wait_responses();

      // Channel stalls under misses
      for (int index = 0; index < 3000; index++)
        far_keys.push_back(random_key());
      for (int index = 0; index < 1200; index++)
        send_random(1, far_keys);
      wait_accepted(accepted_total + 100);
      for (int channel = 0; channel < 8; channel++)
        channel_hold_ready[channel] = 1'b1;
      cxl_cycles_wait(1500);
      for (int channel = 0; channel < 8; channel++) begin
        channel_hold_ready[channel] = 1'b0;
        channel_hold_fill[channel] = 1'b1;
      end
      cxl_cycles_wait(1000);
      for (int channel = 0; channel < 8; channel++) begin
        channel_hold_fill[channel] = 1'b0;
        channel_ready_percent[channel] = 30;
      end
      fill_gap_percent = 50;
      wait_responses(60000.0);
      channels_default();
      settle_and_compare();
    endtask

  // Flush reads and victim steps take turns. A flush starts while the lane's write-back
  // buffer is held by a third dirty eviction behind a channel that refuses writes, with a
  // dirty line in set 0, where the walk begins, and four misses waiting for their victim
  // steps. Once the channel takes writes again, both wait at every issue slot. With turns
  // the flush read of set 0 comes first or second, and the victim step right after it can
  // raise its fill request before the write-back has passed R and C1 into the ring, so at
  // most two of the four fills go out ahead of that write-back.
    static task flush_reads_take_turns(int unsigned slice);
      word_t first_key;
      word_t evict_keys [3];
      line_t fetch_lines [4];
      line_t first_line;
      logic [31:0] data;
      int unsigned fills_ahead;
      int found;
      real start;

      for (int host = 8; host < 12; host++)
        use_table(host, 10);
      first_key = key_at(8, bucket_line(8, word_t'(slice * 8)));
      first_line = home_line(8, first_key);
      send(8, 0, first_key, 1);
      for (int set = 0; set < 3; set++) begin
        pick_set_keys(word_t'(512 + set * 128 + slice * 8 + 2));
        send(8, 0, set_keys[0], 10);
        send(9, 0, set_keys[1], 10);
        evict_keys[set] = set_keys[2];
      end
      wait_responses();

      channel_hold_writes[slice] = 1'b1;
      foreach (evict_keys[set])
        send(10, 0, evict_keys[set], 1);
      start = $realtime;
      while (!channel_writeback_offered[slice] && $realtime - start < 3000.0)
        eng_cycles_wait(1);
      eng_cycles_wait(100);
      foreach (fetch_lines[index]) begin
        word_t key;
        key = key_at(11, bucket_line(11, word_t'((index + 1) * 128 + slice * 8 + 4)));
        fetch_lines[index] = home_line(11, key);
        send(11, 0, key, 1);
      end
      eng_cycles_wait(100);
      write_register(FLUSH, 1);
      eng_cycles_wait(40);

      channel_order[slice].delete();
      record_channel_order = 1'b1;
      channel_hold_writes[slice] = 1'b0;
      do
        read_register(FLUSH, data);
      while (data[0]);
      wait_responses();
      record_channel_order = 1'b0;

      found = -1;
      fills_ahead = 0;
      foreach (channel_order[slice][index]) begin
        if (found < 0 && channel_order[slice][index] == {1'b1, first_line})
          found = index;
        if (found < 0 && !channel_order[slice][index][34] && channel_order[slice][index][33:0] inside {fetch_lines})
          fills_ahead++;
      end
      note($sformatf("slice %0d: flush write-back of set 0 went out with %0d of four waiting fills ahead of it",
                     slice, fills_ahead));
      if (found < 0)
        fail($sformatf("slice %0d: the flush wrote no line %h back", slice, first_line));
      else if (fills_ahead > 2)
        fail($sformatf("slice %0d: %0d victim fills went out ahead of the flush write-back waiting with them",
                       slice, fills_ahead));
    endtask

  // Flush

    static task test_flush();
      word_t keys [$];
      word_t near_keys [$];
      int unsigned writes_start;
      int unsigned reads_start;
      real flush_time;
      logic [31:0] data;
      logic [1:0] response;

      program_seed(run_hash_seed);
      use_table(0, 12);
      use_table(1, 9);
      for (int index = 0; index < 1500; index++)
        keys.push_back(random_key());
      for (int index = 0; index < 150; index++)
        near_keys.push_back(random_key());
      request_valid_percent = 80;
      for (int index = 0; index < 1500; index++)
        send_random(0, keys);
      wait_responses();
      foreach (near_keys[index])
        send(1, 0, near_keys[index], 1);
      wait_responses();

      // Flush once every gate has closed, then the image must match
      wait_gates_closed(8'hFF);
      writes_start = writes_total;
      flush_engine();
      wait_channels_quiet();
      compare_memory(1.0e12, 1'b1);
      note($sformatf("flush wrote %0d lines", writes_total - writes_start));
      if (writes_total == writes_start)
        fail("flush after the gates closed wrote nothing back");

      // A second flush finds every line clean, and the lines stay valid
      writes_start = writes_total;
      flush_engine();
      wait_channels_quiet();
      if (writes_total != writes_start)
        fail($sformatf("second flush wrote %0d lines", writes_total - writes_start));
      reads_start = reads_total;
      foreach (near_keys[index])
        send(1, 0, near_keys[index], 1);
      wait_responses();
      if (reads_total != reads_start)
        fail($sformatf("%0d fills after a flush for lines that were cached", reads_total - reads_start));
      flush_reads_take_turns(5);

      // Lines dirtied in the last set that the walk visited stay dirty once the flush has
      // ended: every lane's set 127 gets one, and nothing is written back while all is quiet
      use_table(3, 11);
      writes_start = writes_total;
      for (int group = 0; group < 16; group++)
        send(3, 0, key_in_bucket(word_t'(12'h787 | group << 3), 1), 1);
      wait_responses();
      eng_cycles_wait(300);
      if (writes_total != writes_start)
        fail($sformatf("%0d write-backs with no flush running and no eviction", writes_total - writes_start));

      // Flush during traffic: every update answered before the FLUSH write is in memory
      request_valid_percent = 100;
      for (int index = 0; index < 1500; index++)
        send_random(0, keys);
      wait_accepted(accepted_total + 400);
      flush_time = $realtime;
      write_register(FLUSH, 1);
      axi_write(FLUSH, 1, response);
      do
        read_register(FLUSH, data);
      while (data[0]);
      compare_memory(flush_time, 1'b0);
      wait_responses();
      settle_and_compare();
    endtask

  // Resets

  // cxl_req_ready must rise within 64 clk_cxl cycles of the last reset's end, unless an
  // operation from before a CXL reset may still be waiting on memory
    static task check_ready_rise(string what);
      int unsigned cycles = 0;
      bit memory_busy = 1'b0;
      while (request_ready !== 1'b1) begin
        @(posedge cxl_clock);
        cycles++;
        if (fills_open() > 0)
          memory_busy = 1'b1;
        for (int channel = 0; channel < 8; channel++)
          if (channel_request_valid[channel] === 1'b1 || channel_hold_fill[channel])
            memory_busy = 1'b1;
        if (cycles > 64 && !memory_busy) begin
          fail($sformatf("cxl_req_ready still low 64 clk_cxl cycles after %s", what));
          return;
        end
        if (cycles > 20000) begin
          fail($sformatf("cxl_req_ready still low 20,000 clk_cxl cycles after %s", what));
          return;
        end
      end
    endtask

    static task check_error_bits(logic [7:0] expected);
      logic [31:0] data;
      read_register(ERROR_BITS, data);
      if (data[7:0] != expected)
        fail($sformatf("ERROR reads %h, expected %h", data[7:0], expected));
      write_register(ERROR_BITS, {24'd0, expected});
      read_register(ERROR_BITS, data);
      if (data[7:0] != 0)
        fail($sformatf("ERROR reads %h after writing ones to clear it", data[7:0]));
    endtask

  // Lines X and Y of one set made dirty, then misses Z and W into that set
    static task dirty_then_evict(word_t bucket, bit wait_for_misses);
      pick_set_keys(bucket);
      send(8, 0, set_keys[0], 10);
      send(9, 0, set_keys[1], 10);
      wait_responses();
      send(10, 0, set_keys[2], 1);
      send(11, 0, set_keys[3], 1);
      if (wait_for_misses)
        wait_responses();
    endtask

    static task test_reset_cxl();
      word_t keys [$];
      word_t far_keys [$];
      int unsigned accepted_start;

      fill_latency_min = 30;
      fill_latency_max = 150;
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 80;
      program_seed(run_hash_seed);
      use_table(0, 11);
      use_table(1, 14);
      for (int index = 0; index < 800; index++)
        keys.push_back(random_key());
      for (int index = 0; index < 2000; index++)
        far_keys.push_back(random_key());

      // CXL reset alone in mid-traffic; requests stay offered, so one comes in the first cycle
      accepted_start = accepted_total;
      for (int index = 0; index < 2500; index++)
        if (chance(50))
          send_random(0, keys);
        else
          send_random(1, far_keys);
      wait_accepted(accepted_start + 800);
      reset_pulse(1'b0, 1'b1, 8'h00, 16.0 + random_below(24000) / 1000.0);
      reuse_lost_tags(0, keys, 64);
      check_ready_rise("the CXL reset");
      wait_responses();

      // Two CXL resets of minimum length while a fill of slice 3 is held back
      channel_hold_fill[3] = 1'b1;
      for (int index = 0; index < 4; index++)
        send(1, 0, key_where(1, 3, -1), 1);
      for (int index = 0; index < 100; index++)
        send_random(0, keys);
      begin
        real start;
        start = $realtime;
        while (channel_fills_open[3] == 0 && $realtime - start < 3000.0)
          eng_cycles_wait(1);
        if (channel_fills_open[3] == 0)
          fail("no fill reached channel 3");
      end
      eng_cycles_wait(30);
      reset_pulse(1'b0, 1'b1, 8'h00, 16.0);
      #5.0;
      reset_pulse(1'b0, 1'b1, 8'h00, 16.0);
      reuse_lost_tags(0, keys, 40);
      begin
        bit rose;
        rose = 1'b0;
        repeat (300) begin
          @(posedge cxl_clock);
          rose |= request_ready === 1'b1;
        end
        if (rose)
          fail("cxl_req_ready rose while an operation from before the CXL reset waits on a fill");
      end
      channel_hold_fill[3] = 1'b0;
      check_ready_rise("the held fill was released");
      wait_responses();
      channels_default();
      settle_and_compare();
    endtask

    static task test_reset_eng();
      word_t keys [$];
      int unsigned accepted_start;
      int unsigned writes_start;
      real taken_time;
      int unsigned delay;
      logic [31:0] data;

      program_seed(run_hash_seed);
      use_table(0, 11);
      use_table(1, 13);
      for (int index = 0; index < 1500; index++)
        keys.push_back(random_key());
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 75;

      // Engine reset in mid-traffic, with a request and an AXI read in the first cycle after it
      accepted_start = accepted_total;
      for (int index = 0; index < 2000; index++)
        send_random(random_below(2), keys);
      wait_accepted(accepted_start + 700);
      hold_queue(2);
      reset_pulse(1'b1, 1'b0, 8'h00, 16.0 + random_below(24000) / 1000.0);
      read_register(PROBE_LIMIT, data);
      if (data != 8)
        fail($sformatf("PROBE_LIMIT reads %0d after the engine reset", data));
      wait_responses();
      recover_engine();
      resume_queue();
      wait_responses();

      // Engine reset in each clk_eng cycle of a write-back, from the miss that causes it
      // until the channel has both beats. A fixed fill latency keeps every pass of the
      // sweep on the same timeline.
      fill_latency_min = 20;
      fill_latency_max = 20;
      programmed[0] = 1'b0;
      programmed[1] = 1'b0;
      for (int host = 8; host < 12; host++)
        use_table(host, 10);
      channel_ready_percent[6] = 100;
      writes_start = channel_writes[6];
      dirty_then_evict(bucket_on_slice(6), 1'b0);
      wait_taken(next_tag - 16'd1);
      taken_time = $realtime;
      while (channel_writes[6] < writes_start + 2 && $realtime - taken_time < 3000.0)
        eng_cycles_wait(1);
      delay = $rtoi(($realtime - taken_time) / eng_period()) + 4;
      wait_responses();
      note($sformatf("write-backs done %0d clk_eng cycles after the evicting miss", delay));
      channel_ready_percent[6] = 60;
      for (int step = 0; step <= delay; step++) begin
        dirty_then_evict(bucket_on_slice(6), 1'b0);
        wait_taken(next_tag - 16'd1);
        #(step * eng_period());
        reset_pulse(1'b1, 1'b0, 8'h00, 16.0);
        recover_engine();
      end
      channels_default();
      writebacks_lost_at_engine_reset(5);
      reads_left_by_engine_resets(1);
      settle_and_compare();
    endtask

  // Engine resets while a channel holds back every fill leave reads outstanding, which the
  // slice drops once their beats come. They count against its limit of 48, and the channel
  // model fails on a 49th.
    static task reads_left_by_engine_resets(int unsigned slice);
      int unsigned reads_start;
      real start;

      channel_hold_fill[slice] = 1'b1;
      for (int round = 0; round < 8; round++) begin
        reads_start = channel_reads[slice];
        for (int index = 0; index < 7; index++)
          send(8, 0, key_in_bucket(word_t'(index * 128 + slice * 8 + 3), round + 1), 1);
        start = $realtime;
        while (channel_reads[slice] < reads_start + 7 && $realtime - start < 400.0)
          eng_cycles_wait(4);
        reset_pulse(1'b1, 1'b0, 8'h00, 16.0);
        wait_ready(64, "an engine reset with fills held");
        program_tables();
      end
      note($sformatf("channel %0d: %0d reads outstanding after eight engine resets", slice,
                     channel_fills_open[slice]));
      if (channel_fills_open[slice] < 48)
        fail($sformatf("channel %0d: only %0d reads outstanding after eight engine resets", slice,
                       channel_fills_open[slice]));
      channel_hold_fill[slice] = 1'b0;
      wait_responses();
      recover_engine();
    endtask

  // Dirty lines evicted from three sets while the channel refuses write beats: two fill the
  // write-back ring and the third waits in the lane. An engine reset loses all but the
  // write-back that the channel side holds whole, so that one at most goes out before any
  // new request. Each set gets one miss, since a second would wait for the first's fill.
    static task writebacks_lost_at_engine_reset(int unsigned slice);
      word_t keys [3][3];
      int unsigned writes_start;
      int unsigned allowed;
      real start;

      for (int set = 0; set < 3; set++) begin
        pick_set_keys(word_t'(512 + set * 128 + slice * 8 + 2));
        for (int index = 0; index < 3; index++)
          keys[set][index] = set_keys[index];
        send(8, 0, keys[set][0], 10);
        send(9, 0, keys[set][1], 10);
      end
      wait_responses();
      channel_hold_writes[slice] = 1'b1;
      for (int set = 0; set < 3; set++)
        send(10, 0, keys[set][2], 1);
      start = $realtime;
      while (!channel_writeback_offered[slice] && $realtime - start < 3000.0)
        eng_cycles_wait(1);
      if (!channel_writeback_offered[slice])
        fail($sformatf("no write-back offered on channel %0d", slice));
      eng_cycles_wait(100);
      writes_start = channel_writes[slice];
      reset_pulse(1'b1, 1'b0, 8'h00, 20.0);
      allowed = channel_held_pending[slice] ? 1 : 0;
      #50.0;
      channel_hold_writes[slice] = 1'b0;
      #500.0;
      note($sformatf("channel %0d: %0d write-backs after the engine reset, %0d held whole", slice,
                     channel_writes[slice] - writes_start, allowed));
      if (channel_writes[slice] - writes_start > allowed)
        fail($sformatf("channel %0d: %0d write-backs after the engine reset, %0d held whole by the channel side",
                       slice, channel_writes[slice] - writes_start, allowed));
      recover_engine();
    endtask

  // X and Y of one set made dirty, X least recently used, then a miss evicts X while the
  // channel refuses write beats. The miss is answered, so the slice holds no operation but
  // still owes the write-back, and it stays quiet past IDLE_DELAY before the channel reset.
    static task writeback_across_channel_reset(int unsigned slice);
      real start;
      logic [31:0] data;
      pick_set_keys(bucket_on_slice(slice));
      send(8, 0, set_keys[0], 10);
      wait_responses();
      send(9, 0, set_keys[1], 10);
      wait_responses();
      channel_hold_writes[slice] = 1'b1;
      send(10, 0, set_keys[2], 1);
      start = $realtime;
      while (!channel_writeback_offered[slice] && $realtime - start < 3000.0)
        eng_cycles_wait(1);
      if (!channel_writeback_offered[slice])
        fail($sformatf("no write-back offered on channel %0d", slice));
      wait_responses();
      eng_cycles_wait(3 * idle_delay);
      read_register(GATE, data);
      if (!data[slice])
        fail($sformatf("slice %0d: regional gate closed while the slice owes a write-back", slice));
      odd_picosecond();
      assert_resets(1'b0, 1'b0, 8'(1 << slice));
      #20.0;
      channel_hold_writes[slice] = 1'b0;
      release_resets(1'b0, 1'b0, 8'(1 << slice));
      start = $realtime;
      while (channel_resend_pending[slice] && $realtime - start < 1000.0)
        eng_cycles_wait(1);
      if (channel_resend_pending[slice])
        fail($sformatf("channel %0d: write-back cut by the channel reset not resent while the slice is quiet",
                       slice));
      send(8, 0, set_keys[0], 1);
      send(9, 0, set_keys[1], 1);
      wait_responses();
      check_error_bits(8'(1 << slice));
    endtask

  // Every slice's channel has taken the given number of fill reads since the counts given
    static task wait_fills_started(int unsigned reads_start [8], int unsigned count, string what);
      real start;
      bit started;
      start = $realtime;
      do begin
        eng_cycles_wait(4);
        started = 1'b1;
        for (int slice = 0; slice < 8; slice++)
          if (channel_reads[slice] < reads_start[slice] + count)
            started = 1'b0;
      end while (!started && $realtime - start < 3000.0);
      if (!started)
        fail($sformatf("not every slice started %s", what));
    endtask

  // A reset of every channel abandons the fills they hold back, which then go free
    static task abandon_held_fills(int unsigned settle_cycles);
      eng_cycles_wait(settle_cycles);
      reset_pulse(1'b0, 1'b0, 8'hFF, 16.0);
      for (int slice = 0; slice < 8; slice++)
        channel_hold_fill[slice] = 1'b0;
      wait_responses();
    endtask

  // A fill that a channel reset abandons: the operation that asked for the line and one
  // that parked on the same line end in error, and one parked on another line of the set
  // fetches its own line later. Every slice takes part, and the rounds move the held fill
  // through every record of each lane's fill queue.
    static task abandoned_fills();
      int unsigned tags [8][3];
      int unsigned own_fill [8][7];
      int unsigned reads_start [8];

      use_table(12, 11);
      use_table(13, 11);
      for (int round = 0; round < 9; round++) begin
        for (int slice = 0; slice < 8; slice++) begin
          channel_hold_fill[slice] = 1'b1;
          reads_start[slice] = channel_reads[slice];
          tags[slice][0] = queue_request(12, 0, key_in_bucket(word_t'(round * 128 + slice * 8 + 7), 1), 1);
        end

        wait_fills_started(reads_start, 1, "the fill for its first operation");

        for (int slice = 0; slice < 8; slice++) begin
          word_t bucket;
          bucket = word_t'(round * 128 + slice * 8 + 7);
          tags[slice][1] = queue_request(12, 0, key_in_bucket(bucket, 2), 1);
          if (round == 8)
            tags[slice][2] = queue_request(13, 0, key_in_bucket(bucket, 3), 1);
        end
        abandon_held_fills(60);
        for (int slice = 0; slice < 8; slice++) begin
          if (op_status[tags[slice][0]] != ERROR || op_status[tags[slice][1]] != ERROR)
            fail($sformatf("round %0d: operations on a line whose fill was abandoned answered %0d and %0d (%s)",
                           round, op_status[tags[slice][0]], op_status[tags[slice][1]],
                           describe(tags[slice][1])));
          if (round == 8 && op_status[tags[slice][2]] == ERROR)
            fail($sformatf("operation parked behind an abandoned fill of another line answered error (%s)",
                           describe(tags[slice][2])));
        end
        check_error_bits(8'hFF);
      end

      // Seven misses in seven sets of each slice, each the first on its line, so that every
      // entry but the last holds an operation whose own fill is abandoned
      for (int slice = 0; slice < 8; slice++) begin
        channel_hold_fill[slice] = 1'b1;
        reads_start[slice] = channel_reads[slice];
        for (int index = 0; index < 7; index++)
          own_fill[slice][index] = queue_request(12, 0, key_in_bucket(word_t'(1024 + index * 128 + slice * 8 + 5), 1), 1);
      end
      wait_fills_started(reads_start, 7, "seven fills");
      abandon_held_fills(30);
      for (int slice = 0; slice < 8; slice++)
        for (int index = 0; index < 7; index++)
          if (op_status[own_fill[slice][index]] != ERROR)
            fail($sformatf("slice %0d: operation %0d of seven, whose own fill was abandoned, answered %0d (%s)",
                           slice, index, op_status[own_fill[slice][index]], describe(own_fill[slice][index])));
      check_error_bits(8'hFF);

      // Two misses on two lines of one set, back to back, so that the second is still waiting
      // for a victim step of its own when the first one's fill starts and joins it. Only the
      // first ends in error, and the second fetches its line once the channel is back.
      for (int slice = 0; slice < 8; slice++) begin
        word_t bucket;
        bucket = word_t'(1024 + 7 * 128 + slice * 8 + 1);
        channel_hold_fill[slice] = 1'b1;
        reads_start[slice] = channel_reads[slice];
        tags[slice][0] = queue_request(12, 0, key_in_bucket(bucket, 1), 1);
        tags[slice][1] = queue_request(13, 0, key_in_bucket(bucket, 1), 1);
      end
      wait_fills_started(reads_start, 1, "the fill for the first of two misses in a set");
      abandon_held_fills(30);
      for (int slice = 0; slice < 8; slice++) begin
        if (op_status[tags[slice][0]] != ERROR)
          fail($sformatf("slice %0d: operation whose fill was abandoned answered %0d (%s)", slice,
                         op_status[tags[slice][0]], describe(tags[slice][0])));
        if (op_status[tags[slice][1]] == ERROR)
          fail($sformatf("slice %0d: operation on another line of the set, which joined the abandoned fill, answered error (%s)",
                         slice, describe(tags[slice][1])));
      end
      check_error_bits(8'hFF);
    endtask

    static task test_reset_mc();
      word_t keys [$];
      int unsigned accepted_start;

      program_seed(run_hash_seed);
      use_table(0, 12);
      for (int host = 8; host < 12; host++)
        use_table(host, 10);
      for (int index = 0; index < 1500; index++)
        keys.push_back(random_key());
      fill_latency_min = 20;
      fill_latency_max = 100;

      // Channel reset alone in mid-traffic
      accepted_start = accepted_total;
      for (int index = 0; index < 1500; index++)
        send_random(0, keys);
      wait_accepted(accepted_start + 500);
      reset_pulse(1'b0, 1'b0, 8'h08, 16.0 + random_below(24000) / 1000.0);
      wait_responses();
      check_error_bits(8'h08);

      // Dirty lines evicted while each channel refuses write beats, then a channel reset
      // after the slice has been quiet for longer than IDLE_DELAY: the write-backs go out
      // again and the next increments of those keys include the updates
      for (int slice = 0; slice < 8; slice++)
        writeback_across_channel_reset(slice);
      abandoned_fills();

      // Channel resets that outlast an engine reset set no ERROR bit: channel 2 starts
      // with the engine reset, channel 1 before it, and both end 30 ns after it
      odd_picosecond();
      assert_resets(1'b0, 1'b0, 8'h02);
      #20.0;
      assert_resets(1'b1, 1'b0, 8'h04);
      #16.0;
      release_resets(1'b1, 1'b0, 8'h00);
      #30.0;
      release_resets(1'b0, 1'b0, 8'h06);
      recover_engine();
      check_error_bits(8'h00);

      // Each channel reset alone in mid-traffic
      for (int channel = 0; channel < 8; channel++) begin
        accepted_start = accepted_total;
        for (int index = 0; index < 200; index++)
          send_random(0, keys);
        wait_accepted(accepted_start + 20 + random_below(100));
        reset_pulse(1'b0, 1'b0, 8'(1 << channel), 16.0 + random_below(8000) / 1000.0);
        wait_responses();
        check_error_bits(8'(1 << channel));
      end

      // Eight fills held back on a slice, and traffic to it across its channel reset
      window_run(8);
      settle_and_compare();
    endtask

  // Channel reset window

  // Lines of one slice that stay cached: a key in each line of host 6's set groups 0 to 3,
  // and host 7's groups 4 and 5 with every bucket full
    static task window_setup(int unsigned slice);
      window_preload(slice, 32, 64);
      for (int index = 0; index < 32; index++)
        send(6, 0, key_in_bucket(window_bucket(0, index / 8, slice, index), 1), 1);
      for (int group = 4; group < 6; group++)
        send(7, 0, key_in_bucket(window_bucket(0, group, slice, 0), 99), 1);
      wait_responses();
    endtask

    static task window_pass(window_case_t setting, output window_result_t result);
      int unsigned slice;
      int unsigned reads_start;
      int unsigned failed_start;
      longint unsigned assert_edge;
      longint unsigned release_edge;
      real start;

      slice = setting.slice;
      window_tags.delete();
      window_kinds.delete();
      result.latest = -1000000;
      result.latest_after_release = -1000000;
      result.last_failed_fill = -1000000;
      result.failed = 0;
      result.late_error = 1'b0;

      // Eight misses, one in each set, whose fills the channel holds back
      channel_hold_fill[slice] = 1'b1;
      reads_start = channel_reads[slice];
      for (int fill = 0; fill < WINDOW_FILLS; fill++)
        window_send(WINDOW_OWN, 4, key_in_bucket(window_fill_bucket(setting, fill), 1), 1);
      start = $realtime;
      while (channel_reads[slice] < reads_start + WINDOW_FILLS && $realtime - start < 3000.0)
        eng_cycles_wait(4);
      if (channel_reads[slice] < reads_start + WINDOW_FILLS)
        fail($sformatf("slice %0d: %0d of %0d fills reached the channel", slice,
                       channel_reads[slice] - reads_start, WINDOW_FILLS));

      // Operations behind them wait in the slice's request queue, since the eight misses
      // hold every entry of the in-flight table
      for (int index = 0; index < setting.queued; index++)
        window_queue_one(setting);
      eng_cycles_wait(40);

      failed_start = failed_fills[slice].size();
      installs_put_off[slice].delete();
      fork
        begin
          if (setting.chain_pairs)
            eng_cycles_wait(random_below(setting.gap_cycles));
          for (int index = 0; index < setting.stream; index++) begin
            window_stream_one(setting);
            eng_cycles_wait(setting.chain_pairs ? setting.gap_cycles : random_below(setting.gap_cycles + 1));
          end
        end
        begin
          #(setting.late_ns);
          window_send(WINDOW_LATE, 4, key_in_bucket(window_fill_bucket(setting, WINDOW_FILLS - 1), 4), 1);
        end
        begin
          odd_picosecond();
          assert_resets(1'b0, 1'b0, 8'(1 << slice));
          assert_edge = engine_edges;
          result.owed = fills_owed[slice];
          result.channel_reads = channel_fills_open[slice];
          #(setting.length_ns);
          release_resets(1'b0, 1'b0, 8'(1 << slice));
          release_edge = engine_edges;
          // Re-probes can put the end of the abandoned fills off past the usual allowance after
          // a release, so errors are allowed until the pass is over and judged below by line
          error_until[slice] = 1.0e12;
        end
      join
      channel_hold_fill[slice] = 1'b0;
      wait_responses();
      error_until[slice] = 0.0;

      for (int index = failed_start; index < failed_fills[slice].size(); index++) begin
        result.failed++;
        result.last_failed_fill = longint'(failed_fills[slice][index]) - longint'(assert_edge);
      end

      // Only operations waiting on an abandoned fill may end in error, and every operation
      // whose own fill was abandoned must. Where the line port is probed, an operation in error
      // must have reached the slice before the last abandoned fill ended.
      foreach (window_tags[index]) begin
        int unsigned tag;
        longint relative;
        tag = window_tags[index];
        relative = longint'(arrival_edge[tag]) - longint'(assert_edge);
        if (op_status[tag] == ERROR) begin
          if (window_kinds[index] inside {WINDOW_OTHER_LINE, WINDOW_HIT, WINDOW_CHAIN})
            fail($sformatf("slice %0d: operation on a line with no abandoned fill answered error (%s)", slice,
                           describe(tag)));
          if (arrival_edge[tag] != 0 && result.failed > 0 && relative >= result.last_failed_fill)
            fail($sformatf("slice %0d: operation that reached the slice %0d clk_eng cycles after rst_mc%0d_n, after the last abandoned fill ended (%0d), answered error (%s)",
                           slice, relative, slice, result.last_failed_fill, describe(tag)));
          if (arrival_edge[tag] != 0 && relative > result.latest) begin
            result.latest = relative;
            result.latest_after_release = longint'(arrival_edge[tag]) - longint'(release_edge);
          end
        end else begin
          if (window_kinds[index] == WINDOW_OWN)
            fail($sformatf("slice %0d: operation whose own fill was abandoned answered %0d (%s)", slice,
                           op_status[tag], describe(tag)));
        end
        if (window_kinds[index] == WINDOW_LATE) begin
          result.late_error = op_status[tag] == ERROR;
          result.late_arrival = relative;
        end
      end
      result.installs_put_off = 0;
      for (int index = 0; index < installs_put_off[slice].size(); index++)
        if (installs_put_off[slice][index] > assert_edge &&
            longint'(installs_put_off[slice][index]) <= longint'(assert_edge) + result.latest)
          result.installs_put_off++;
      installs_put_off[slice].delete();
      check_error_bits(8'(1 << slice));
    endtask

  // An engine reset while the channel holds back eight fills leaves their reads open there,
  // so the pass that follows starts with sixteen reads open on the channel. The engine reset
  // empties the caches, and the channel still holds back every fill, so this pass sends only
  // misses on the eight sets.
    static task window_after_engine_reset(window_case_t setting, output window_result_t result);
      window_case_t earlier;
      int unsigned reads_start;
      real start;
      setting.stream = 0;
      setting.chain_pairs = 1'b0;
      earlier = setting;
      earlier.pass = setting.pass + 1;
      flush_engine();
      wait_channels_quiet();
      channel_hold_fill[setting.slice] = 1'b1;
      reads_start = channel_reads[setting.slice];
      for (int fill = 0; fill < WINDOW_FILLS; fill++)
        send(4, 0, key_in_bucket(window_fill_bucket(earlier, fill), 1), 1);
      start = $realtime;
      while (channel_reads[setting.slice] < reads_start + WINDOW_FILLS && $realtime - start < 3000.0)
        eng_cycles_wait(4);
      reset_pulse(1'b1, 1'b0, 8'h00, 16.0);
      wait_ready(64, "the engine reset");
      program_tables();
      resynchronize();
      window_pass(setting, result);
    endtask

    static task window_note(string what, window_case_t setting, window_result_t result);
      note($sformatf("%s slice %0d, reset %0.1f ns: %0d fills owed, %0d ended in error, the last %0d cycles after rst_mc%0d_n, %0d reads open on the channel; latest error arrival %0d cycles after the assertion (%0d after the release), late operation at %0d %s, %0d installs put off",
                     what, setting.slice, setting.length_ns, result.owed, result.failed, result.last_failed_fill,
                     setting.slice, result.channel_reads, result.latest, result.latest_after_release,
                     result.late_arrival, result.late_error ? "in error" : "spared", result.installs_put_off));
    endtask

    static task window_run(int unsigned passes);
      window_case_t setting;
      window_result_t result;
      window_result_t most;
      longint most_after_release;
      longint most_without_reprobes;
      int unsigned most_owed;
      int unsigned most_channel_reads;
      int unsigned mix;
      int forced_mix;
      real late_from;
      real late_to;
      bit late_given;
      int unsigned gap_from;
      int unsigned gap_to;
      bit measured;

      use_table(4, 24);
      use_table(5, 24);
      use_table(6, 12);
      use_table(7, 12);
      for (int slice = 0; slice < 8; slice++)
        window_setup(slice);
      fill_latency_min = 20;
      fill_latency_max = 40;

      // Settings for longer searches
      if (!$value$plusargs("window_mix=%d", forced_mix))
        forced_mix = -1;
      late_given = $value$plusargs("window_late_from=%f", late_from) && $value$plusargs("window_late_to=%f", late_to);
      if (!$value$plusargs("window_gap_from=%d", gap_from))
        gap_from = 30;
      if (!$value$plusargs("window_gap_to=%d", gap_to))
        gap_to = 40;
      measured = request_probes == 8 && line_port_probes == 8;

      // Mixes after the assertion: 0 nothing, 1 hits and misses, 2 re-probes and misses,
      // 3 all three, 4 pairs of re-probing operations at a steady pace
      most.latest = -1000000;
      most.installs_put_off = 0;
      most_after_release = -1000000;
      most_without_reprobes = -1000000;
      most_owed = 0;
      most_channel_reads = 0;
      for (int pass = 0; pass <= passes; pass++) begin
        mix = forced_mix >= 0 ? forced_mix : random_below(5);
        setting.slice = random_below(8);
        // Lines of its own for every pass, and for the fills before an engine reset
        setting.pass = 2 * pass + 1;
        setting.length_ns = chance(50) ? 16.0 : 16.0 + random_below(200000) / 1000.0;
        // A request reaches the slice some 12 cycles after it is sent. The late operation is
        // aimed at the end of the window, 57 cycles after the assertion without re-probes and
        // up to 112 cycles later with pairs of them.
        if (!late_given) begin
          late_from = mix == 4 ? 60.0 : 28.0;
          late_to = mix == 4 ? 140.0 : 40.0;
        end
        setting.late_ns = late_from + random_below($rtoi((late_to - late_from) * 1000.0) + 1) / 1000.0;
        setting.queued = random_below(9);
        setting.stream = mix == 0 ? 0 : 10 + random_below(40);
        setting.hit_percent = mix == 1 ? 50 : mix == 3 ? random_below(50) : 0;
        setting.chain_percent = mix == 2 ? 60 : mix == 3 ? random_below(50) : 0;
        setting.gap_cycles = 2 + random_below(10);
        setting.chain_pairs = mix == 4;
        if (mix == 4) begin
          setting.stream = 2 + random_below(9);
          setting.gap_cycles = gap_from + random_below(gap_to - gap_from + 1);
        end
        if (pass == passes) begin
          window_after_engine_reset(setting, result);
          if (measured)
            window_note("after an engine reset:", setting, result);
        end else begin
          window_pass(setting, result);
          if (measured)
            window_note($sformatf("pass %0d mix %0d:", pass, mix), setting, result);
        end
        if (result.latest > most.latest)
          most = result;
        if (result.latest_after_release > most_after_release)
          most_after_release = result.latest_after_release;
        if (result.installs_put_off == 0 && result.latest > most_without_reprobes)
          most_without_reprobes = result.latest;
        if (result.owed > most_owed)
          most_owed = result.owed;
        if (result.channel_reads > most_channel_reads)
          most_channel_reads = result.channel_reads;
      end

      if (measured) begin
        figure("reset_window_cycles", most.latest);
        figure("reset_window_installs_put_off", most.installs_put_off);
        figure("reset_window_cycles_without_reprobes", most_without_reprobes);
        figure("reset_window_after_release", most_after_release);
        figure("reset_window_fills_owed", most_owed);
        figure("reset_window_channel_reads", most_channel_reads);
      end else begin
        note("channel reset window not measured: the slices' request registers and line ports are not probed in this build");
      end
      channels_default();
    endtask

    static task test_reset_window();
      int unsigned passes;
      program_seed(run_hash_seed);
      if (!$value$plusargs("window_passes=%d", passes))
        passes = 32;
      window_run(passes);
      settle_and_compare();
    endtask

  // Minimum-length resets, alone and together, and swept across transfers between clocks

    static task sweep_request(bit engine, bit cxl, word_t key, real from_ns, real to_ns);
      int unsigned tag;
      if (from_ns < 0.001)
        from_ns = 0.001;
      for (real offset = from_ns; offset <= to_ns; offset += eng_period()) begin
        tag = queue_request(0, 0, key, 1);
        wait_taken(tag);
        #(offset);
        reset_pulse(engine, cxl, 8'h00, 16.0);
        if (engine) begin
          wait_responses();
          recover_engine();
        end else begin
          check_ready_rise("a minimum CXL reset");
        end
        send(0, 0, key, 1);
        wait_responses();
      end
    endtask

    static task test_resets_min();
      word_t keys [$];
      word_t key;
      int unsigned tag;
      int unsigned accepted_start;
      real latency;
      real fill_time;
      int unsigned fills_start;

      program_seed(run_hash_seed);
      use_table(0, 12);
      for (int index = 0; index < 1500; index++)
        keys.push_back(random_key());
      fill_latency_min = 20;
      fill_latency_max = 90;
      for (int channel = 0; channel < 8; channel++)
        channel_ready_percent[channel] = 70;

      // Each reset alone, then all together, from a random state of traffic
      for (int which = 0; which < 11; which++) begin
        bit engine;
        bit cxl;
        logic [7:0] channels;
        engine = which == 1 || which == 10;
        cxl = which == 0 || which == 10;
        channels = which >= 2 && which <= 9 ? 8'(1 << (which - 2)) : which == 10 ? 8'hFF : 8'h00;
        accepted_start = accepted_total;
        for (int index = 0; index < 300; index++)
          send_random(0, keys);
        wait_accepted(accepted_start + 20 + random_below(150));
        if (engine)
          hold_queue(2);
        reset_pulse(engine, cxl, channels, 16.0);
        if (engine) begin
          wait_responses();
          recover_engine();
          resume_queue();
        end else begin
          check_ready_rise("a minimum-length reset");
        end
        wait_responses();
        if (!engine && channels != 0)
          check_error_bits(channels);
        if (engine)
          write_register(ERROR_BITS, 8'hFF);
      end
      channels_default();
      fill_latency_min = 30;
      fill_latency_max = 30;

      // A hit across clk_cxl and clk_eng: CXL and engine resets at each cycle of its way in
      // and of its response's way out
      key = keys[0];
      send(0, 0, key, 1);
      wait_responses();
      tag = queue_request(0, 0, key, 1);
      wait_taken(tag);
      latency = $realtime;
      wait_responses();
      latency = $realtime - latency;
      note($sformatf("hit answered %0.1f ns after it was taken", latency));
      sweep_request(1'b0, 1'b1, key, 0.001, 12.0);
      sweep_request(1'b0, 1'b1, key, latency - 12.0, latency + 1.0);
      sweep_request(1'b1, 1'b0, key, 0.001, 12.0);

      // A fill across clk_mc and clk_eng: channel resets at each cycle around its return
      use_table(3, 20);
      for (int step = 0; step < 18; step++) begin
        key = key_where(3, 2, -1);
        fills_start = channel_reads[2];
        tag = queue_request(3, 0, key, 1);
        wait_taken(tag);
        fill_time = $realtime;
        while (channel_reads[2] == fills_start && $realtime - fill_time < 1000.0)
          eng_cycles_wait(1);
        if (channel_reads[2] == fills_start) begin
          note("request for a new line caused no fill; step skipped");
          wait_responses();
          continue;
        end
        #(30 * 2.0 * mc_half_ps[2] / 1000.0 - 6.0 * eng_period() + step * eng_period());
        reset_pulse(1'b0, 1'b0, 8'h04, 16.0);
        wait_responses();
        check_error_bits(8'h04);
      end
      settle_and_compare();
    endtask

  // Regional gates

    static task gated_pairs_and_singles(word_t keys [$], int unsigned delay, int unsigned round_trip);
      int unsigned first;
      first = delay > round_trip + 8 ? delay - round_trip - 8 : 0;
      write_register(IDLE_DELAY, delay);
      for (int unsigned gap = first; gap <= delay + 8; gap++) begin
        send(0, 0, keys[random_below(keys.size())], 1);
        wait_responses();
        eng_cycles_wait(gap);
        send(0, 0, keys[random_below(keys.size())], 1, 1'b1);
        send(0, 0, keys[random_below(keys.size())], 1);
        wait_responses();
        eng_cycles_wait(gap);
      end
    endtask

    static task held_writeback_across_engine_reset(int unsigned slice, real hold_after_ns,
                                                      real pause_ns);
      real start;
      pick_set_keys(bucket_on_slice(slice));
      send(8, 0, set_keys[0], 10);
      send(9, 0, set_keys[1], 10);
      wait_responses();
      channel_hold_writes[slice] = 1'b1;
      send(10, 0, set_keys[2], 1);
      send(11, 0, set_keys[3], 1);
      start = $realtime;
      while (!channel_writeback_offered[slice] && $realtime - start < 3000.0)
        eng_cycles_wait(1);
      if (!channel_writeback_offered[slice])
        fail($sformatf("no write-back offered on channel %0d", slice));
      eng_cycles_wait(20);
      reset_pulse(1'b1, 1'b0, 8'h00, 20.0);
      #(hold_after_ns);
      channel_hold_writes[slice] = 1'b0;
      #(pause_ns);
      if (channel_held_pending[slice])
        fail($sformatf("channel %0d: the write-back held at the engine reset has not gone out", slice));
      recover_engine();
      for (int host = 8; host < 12; host++)
        send(host, 0, set_keys[host - 8], 1);
      for (int index = 0; index < 40; index++)
        send(8, 0, key_where(8, slice, -1), 1);
      wait_responses();
    endtask

    static task test_gating();
      word_t keys [$];
      int unsigned tag;
      real round_trip;
      int unsigned delays [4] = '{4, 16, 40, 100};

      program_seed(run_hash_seed);
      use_table(0, 10);
      for (int host = 8; host < 12; host++)
        use_table(host, 10);
      for (int index = 0; index < 64; index++) begin
        keys.push_back(key_where(0, 4, -1));
        void'(preload(0, keys[index], index));
      end
      foreach (keys[index])
        send(0, 0, keys[index], 1);
      wait_responses();
      write_register(IDLE_DELAY, 4);

      // Pairs to a slice whose gate has been closed a long time
      for (int round = 0; round < 8; round++) begin
        wait_gates_closed(8'h10);
        #(50.0 + 150.0 * round);
        send(0, 0, keys[random_below(64)], 1, 1'b1);
        send(0, 0, keys[random_below(64)], 1);
        wait_responses();
      end

      // Single requests and pairs at every gap around each idle delay
      tag = queue_request(0, 0, keys[0], 1);
      wait_taken(tag);
      round_trip = $realtime;
      wait_responses();
      round_trip = ($realtime - round_trip) / eng_period();
      foreach (delays[index])
        gated_pairs_and_singles(keys, delays[index], $rtoi(round_trip));
      write_register(IDLE_DELAY, 16);

      // Engine reset while channel 7 holds back a write-back, then a long pause
      held_writeback_across_engine_reset(7, 2000.0, 300.0);
      held_writeback_across_engine_reset(6, 50.0, 2000.0);
      settle_and_compare();
    endtask

  // Shift mode with scan_en low: every flop on clk_scan, the functional clocks still toggling
  // and reaching none, the gates forced open and the resets straight from the ports
    static task test_scan_mode();
      word_t keys [$];
      logic [31:0] data;

      program_seed(run_hash_seed);
      use_table(0, 10);
      use_table(1, 12);
      for (int index = 0; index < 300; index++)
        keys.push_back(random_key());
      for (int index = 0; index < 600; index++)
        send_random(random_below(2), keys);
      wait_responses();

      // A channel reset in mid-traffic, passed straight to the slice and held for 13 cycles of
      // clk_scan, fewer than the 20 cycles of clk_mc that the 16 ns minimum spans at speed
      for (int index = 0; index < 200; index++)
        send_random(0, keys);
      wait_accepted(accepted_total + 60);
      reset_pulse(1'b0, 1'b0, 8'h04, 13.0 * 2.0 * scan_half_ps / 1000.0);
      wait_responses();
      check_error_bits(8'h04);

      // Idle for far longer than IDLE_DELAY, and every gate still reads open
      eng_cycles_wait(100);
      read_register(GATE, data);
      if (data[7:0] != 8'hFF)
        fail($sformatf("GATE reads %h in shift mode with the engine idle", data[7:0]));
      settle_and_compare();
    endtask

  // Short run for the four-state check
    static task test_xcheck();
      word_t keys [$];
      logic [31:0] data;
      program_seed(run_hash_seed);
      use_table(0, 10);
      for (int index = 0; index < 200; index++)
        keys.push_back(random_key());
      for (int index = 0; index < 400; index++)
        send_random(0, keys);
      wait_responses();
      read_register(GATE, data);
      settle_and_compare();
    endtask

    static task main();
      xcheck = 1'b0;
      -> levels_changed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", run_seed))
        run_seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.833;
      random_seed(run_seed);
      shift_mode = test_name == "scan_mode";
      -> levels_changed;
      reset_registers();
      channels_default();
      run_hash_seed = random64();

      eng_half_ps = even_half(period_ns);
      cxl_half_ps = even_half(1.0);
      scan_half_ps = even_half(10.0);
      for (int channel = 0; channel < 8; channel++) begin
        mc_half_ps[channel] = even_half(0.833);
        mc_phase_ps[channel] = 2 * random_below(400);
      end
      if (test_name inside {"misses", "reset_mc", "resets_min", "reset_window", "gating", "reset_eng", "reset_cxl"}) begin
        // Channel clocks a little off the engine clock, each its own
        for (int channel = 0; channel < 8; channel++)
          mc_half_ps[channel] = 2 * (200 + random_range(0, 16));
      end
      note($sformatf("test %s seed %0d: clk_eng %0d ps, clk_cxl %0d ps, clk_mc %0d to %0d ps", test_name,
                     run_seed, 2 * eng_half_ps, 2 * cxl_half_ps, 4 * 200, 4 * 216));
      clocks_configured = 1'b1;
      check_hash_vectors();

      watchdog_ns = 60000.0;
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
          $display("BENCH FAIL: watchdog");
          $finish;
        end
      join_none

      bring_up();
      case (test_name)
        "workload": test_workload();
        "misses": test_misses();
        "probes": test_probes();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "flush": test_flush();
        "reset_cxl": test_reset_cxl();
        "reset_eng": test_reset_eng();
        "reset_mc": test_reset_mc();
        "resets_min": test_resets_min();
        "reset_window": test_reset_window();
        "gating": test_gating();
        "scan_mode": test_scan_mode();
        "xcheck": test_xcheck();
        default: fail($sformatf("no test named %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
