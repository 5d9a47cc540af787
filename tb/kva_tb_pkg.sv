// Testbench state shared by the drivers, the channel models and the tests
package kva_tb_pkg;

  typedef logic [63:0] word_t;
  typedef logic [33:0] line_t;
  typedef logic [67:0] kid_t;
  // Possible state of one key: present, lowest and highest probe distance, value
  typedef logic [70:0] kstate_t;

  localparam int TAGS = 65536;
  localparam int MAX_STATES = 16;

  localparam logic [3:0] UPDATED = 4'd0;
  localparam logic [3:0] INSERTED = 4'd1;
  localparam logic [3:0] FULL = 4'd2;
  localparam logic [3:0] ERROR = 4'd3;

  // Levels that the test tasks drive and design outputs that they watch, copied to and
  // from the design's ports by the testbench module
  logic reset_engine_n = 1'b1;
  logic reset_cxl_n = 1'b1;
  logic [7:0] reset_channel_n = '1;
  logic xcheck = 1'b0;
  logic shift_mode = 1'b0;
  logic engine_clock = 1'b0;
  logic cxl_clock = 1'b0;
  logic config_clock = 1'b0;
  logic request_ready = 1'b0;
  logic [7:0] channel_request_valid = '0;
  bit clocks_configured = 1'b0;
  event levels_changed;

  // Set as the power-up reset is asserted, after the start-up pulse; the port models and
  // the port checks act on no reset edge before it
  bit models_live = 1'b0;

  // AXI accesses: {write, address, data} in, response (-1 when cut off) and data out by ticket
  logic [44:0] axi_commands [$];
  int unsigned axi_issued = 0;
  int unsigned axi_completed = 0;
  int axi_responses [int unsigned];
  logic [31:0] axi_read_data [int unsigned];

  // Probes of the dispatch and column reset checks (kva_tb_probes)
  typedef struct packed {
    logic [63:0] edge_number;
    logic [7:0]  lane;
    logic [6:0]  address;
    logic [24:0] word;
  } ingress_read_t;

  typedef struct packed {
    logic [63:0]  edge_number;
    logic [7:0]   slice;
    logic [186:0] request;
  } request_load_t;

  longint unsigned engine_edges = 0;
  ingress_read_t ingress_reads [$];
  request_load_t request_loads [$];
  int unsigned ingress_probes = 0;
  int unsigned request_probes = 0;
  int unsigned slice_probes = 0;
  logic [7:0] slice_reset_n = 'x;
  int unsigned column_release_edges = 0;
  int unsigned column_releases = 0;
  bit dispatch_following = 1'b0;
  bit dispatch_waiting [logic [19:0]];
  int unsigned dispatch_followed = 0;
  int unsigned dispatch_judged = 0;
  int unsigned answers_of_slice [8] = '{default: 0};
  int unsigned answers_total = 0;

  // Probes of the channel reset window: the clk_eng edge at which each tag last reached a
  // slice's request register, and for each slice the fills its line port owes, the edges at
  // which it ended one with an error and those at which a re-probe took a waiting install's slot
  longint unsigned arrival_edge [TAGS] = '{default: 0};
  int unsigned line_port_probes = 0;
  int unsigned fills_owed [8] = '{default: 0};
  longint unsigned failed_fills [8][$];
  longint unsigned installs_put_off [8][$];

  function automatic int name_index(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return start + part.len();
    return -1;
  endfunction

  // Ingress lane whose top word (tag, host, opcode, valid) the macro at this path holds
  function automatic int probe_lane(string path);
    if (name_index(path, "ingress.g_lane0_ram[2]") >= 0)
      return 0;
    if (name_index(path, "ingress.g_lane1_ram[2]") >= 0)
      return 1;
    return -1;
  endfunction

  function automatic int probe_slice(string path);
    int position;
    position = name_index(path, "u_slice");
    if (position < 0 || position >= path.len())
      return -1;
    if (path[position] < "0" || path[position] > "7")
      return -1;
    return path[position] - "0";
  endfunction

  // Run control

  int unsigned failures = 0;
  int unsigned checks = 0;
  bit quiet_failures = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures > 20)
      return;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 20) begin
      $display("BENCH FAIL: stopped after 20 failures");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Random numbers

  word_t random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5bd1e995, seed};
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic word_t random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    word_t draw;
    draw = random64();
    return int'(draw[63:32] % limit);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Register mirror, updated from each write's response

  word_t seed = '0;
  int unsigned probe_limit = 8;
  int unsigned idle_delay = 16;
  logic [39:0] host_base [16] = '{default: '0};
  int unsigned host_size [16] = '{default: 0};
  bit host_enable [16] = '{default: 1'b0};

  // Tables that the run has placed in memory, kept across an engine reset
  bit table_used [16] = '{default: 1'b0};
  logic [39:0] table_base [16] = '{default: '0};
  int unsigned table_size [16] = '{default: 0};

  // Mirror of one register write that the block answered with OKAY
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    int unsigned host;
    host = (address - 12'h100) >> 4;
    case (address)
      12'h000: seed[31:0] = data;
      12'h004: seed[63:32] = data;
      12'h008: probe_limit = data;
      12'h00C: idle_delay = data;
      default: begin
        if (address >= 12'h100 && address < 12'h200) begin
          case (address[3:0])
            4'h0: host_base[host][31:13] = data[31:13];
            4'h4: host_base[host][39:32] = data[7:0];
            4'h8: host_size[host] = data;
            4'hC: host_enable[host] = data[0];
            default: ;
          endcase
          if (host_enable[host]) begin
            table_used[host] = 1'b1;
            table_base[host] = host_base[host];
            table_size[host] = host_size[host];
          end
        end
      end
    endcase
  endfunction

  function automatic void reset_registers();
    seed = '0;
    probe_limit = 8;
    idle_delay = 16;
    for (int host = 0; host < 16; host++) begin
      host_base[host] = '0;
      host_size[host] = 7;
      host_enable[host] = 1'b0;
    end
  endfunction

  // Hash and probe order

  function automatic word_t bucket_of(word_t hash_seed, word_t key, int unsigned size);
    word_t mixed;
    word_t step1;
    word_t step2;
    mixed = key ^ hash_seed;
    step1 = mixed + (mixed << 21);
    step2 = step1 ^ (step1 >> 29);
    return step2 & ((64'd1 << size) - 1);
  endfunction

  function automatic line_t line_from(word_t hash_seed, word_t key, int unsigned size,
                                      logic [39:0] base);
    word_t sum;
    sum = {30'd0, base[39:6]} + bucket_of(hash_seed, key, size);
    return sum[33:0];
  endfunction

  function automatic line_t probe_line(line_t start, int unsigned probe);
    logic [2:0] offset;
    offset = start[2:0] + probe[2:0];
    return {start[33:3], offset};
  endfunction

  function automatic line_t home_line(int unsigned host, word_t key);
    return line_from(seed, key, table_size[host], table_base[host]);
  endfunction

  function automatic int unsigned slice_of(line_t line);
    return int'(line[5:3]);
  endfunction

  function automatic word_t saturating_add(word_t a, word_t b);
    logic [64:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[64] ? '1 : sum[63:0];
  endfunction

  // Memory image of every channel

  logic [511:0] memory [line_t];

  function automatic logic [511:0] memory_read(line_t line);
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  function automatic word_t slot_key(logic [511:0] data, int slot);
    return data[128 * slot + 64 +: 64];
  endfunction

  function automatic word_t slot_value(logic [511:0] data, int slot);
    return data[128 * slot +: 64];
  endfunction

  // Channel model controls and counters

  int unsigned channel_ready_percent [8] = '{default: 0};
  bit channel_hold_ready [8] = '{default: 1'b0};
  bit channel_hold_writes [8] = '{default: 1'b0};
  bit channel_hold_fill [8] = '{default: 1'b0};
  int unsigned fill_latency_min = 20;
  int unsigned fill_latency_max = 60;
  int unsigned fill_gap_percent = 0;
  int unsigned channel_reads [8] = '{default: 0};
  int unsigned channel_writes [8] = '{default: 0};
  int unsigned channel_fills_open [8] = '{default: 0};
  bit channel_writeback_offered [8] = '{default: 1'b0};
  bit channel_resend_pending [8] = '{default: 1'b0};
  bit channel_held_pending [8] = '{default: 1'b0};
  // Order of the reads and write-backs each channel takes, {write, line}, while recording
  bit record_channel_order = 1'b0;
  logic [34:0] channel_order [8][$];
  int unsigned writes_total = 0;
  int unsigned reads_total = 0;

  function automatic void channels_default();
    for (int channel = 0; channel < 8; channel++) begin
      channel_ready_percent[channel] = 100;
      channel_hold_ready[channel] = 1'b0;
      channel_hold_writes[channel] = 1'b0;
      channel_hold_fill[channel] = 1'b0;
    end
    fill_latency_min = 20;
    fill_latency_max = 60;
    fill_gap_percent = 0;
  endfunction

  function automatic int unsigned fills_open();
    int unsigned total = 0;
    for (int channel = 0; channel < 8; channel++)
      total += channel_fills_open[channel];
    return total;
  endfunction

  // CXL driver controls, queue and counters

  logic [151:0] request_queue [$];
  bit request_paired [$];
  int unsigned request_valid_percent = 100;
  int unsigned response_ready_percent = 100;
  bit response_hold [2] = '{default: 1'b0};
  int unsigned accepted_total = 0;
  int unsigned responses_total = 0;
  int unsigned outstanding = 0;
  int unsigned lanes_loaded = 0;
  int unsigned cxl_cycles = 0;
  int unsigned cxl_ready_low_cycles = 0;
  real response_times [$];
  bit record_response_times = 1'b0;
  logic [15:0] next_tag = '0;

  // Operation records by tag

  bit op_busy [TAGS] = '{default: 1'b0};
  bit op_accepted [TAGS] = '{default: 1'b0};
  bit op_table [TAGS] = '{default: 1'b0};
  logic [3:0] op_host [TAGS] = '{default: '0};
  logic [1:0] op_opcode [TAGS] = '{default: '0};
  word_t op_key [TAGS] = '{default: '0};
  word_t op_operand [TAGS] = '{default: '0};
  line_t op_start [TAGS] = '{default: '0};
  int op_limit [TAGS] = '{default: 0};
  int op_first_open [TAGS] = '{default: 0};
  bit op_registered [TAGS] = '{default: 1'b0};
  bit op_answered [TAGS] = '{default: 1'b0};
  bit op_lost [TAGS] = '{default: 1'b0};
  bit op_error_allowed [TAGS] = '{default: 1'b0};
  logic [3:0] op_status [TAGS] = '{default: '0};
  word_t op_value [TAGS] = '{default: '0};
  real op_accept_ns [TAGS] = '{default: 0.0};

  // Key states and pending operations in request order
  kstate_t key_states [kid_t][$];
  bit key_unknown [kid_t];
  int unsigned key_pending [kid_t][$];
  real key_last_event [kid_t];

  // Occupancy bounds per bucket: sure holds keys known to be there, possible counts
  // every key that may be there and in_flight the inserts that may still land there
  int bucket_sure [line_t];
  int bucket_possible [line_t];
  int bucket_in_flight [line_t];

  // Values each key has held, for checks after an engine reset
  bit history [word_t];

  // Channel reset windows: operations accepted before this time may end in error
  real error_until [8] = '{default: 0.0};

  int unsigned ambiguous_outcomes = 0;
  int unsigned resynchronized_keys = 0;

  function automatic kid_t kid_of(logic [3:0] host, word_t key);
    return {host, key};
  endfunction

  function automatic kstate_t make_state(bit present, int dist_low, int dist_high, word_t value);
    return {present, dist_low[2:0], dist_high[2:0], value};
  endfunction

  function automatic word_t history_index(logic [3:0] host, word_t key, word_t value);
    word_t mix;
    mix = key ^ {value[31:0], value[63:32]} ^ {60'd0, host};
    mix = mix ^ (value * 64'h9E37_79B9_7F4A_7C15);
    mix = mix ^ (mix >> 31);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    return mix ^ (mix >> 29);
  endfunction

  function automatic int sure_of(line_t line);
    return bucket_sure.exists(line) ? bucket_sure[line] : 0;
  endfunction

  function automatic int high_of(line_t line);
    int high = 0;
    if (bucket_possible.exists(line))
      high += bucket_possible[line];
    if (bucket_in_flight.exists(line))
      high += bucket_in_flight[line];
    return high;
  endfunction

  localparam int SURE = 0;
  localparam int POSSIBLE = 1;
  localparam int IN_FLIGHT = 2;

  function automatic void add_count(int counter, line_t line, int amount);
    case (counter)
      SURE: bucket_sure[line] = sure_of(line) + amount;
      POSSIBLE: bucket_possible[line] = (bucket_possible.exists(line) ? bucket_possible[line] : 0) + amount;
      default: bucket_in_flight[line] = (bucket_in_flight.exists(line) ? bucket_in_flight[line] : 0) + amount;
    endcase
  endfunction

  function automatic void clear_model();
    key_states.delete();
    key_unknown.delete();
    key_pending.delete();
    key_last_event.delete();
    bucket_sure.delete();
    bucket_possible.delete();
    bucket_in_flight.delete();
  endfunction

  // Preload: place a key straight into the memory image and the model

  function automatic bit preload(int unsigned host, word_t key, word_t value);
    line_t start;
    line_t line;
    logic [511:0] data;
    kid_t kid;
    start = home_line(host, key);
    kid = kid_of(host[3:0], key);
    if (key_states.exists(kid))
      return 1'b0;
    for (int probe = 0; probe < 8; probe++) begin
      line = probe_line(start, probe);
      data = memory_read(line);
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_key(data, slot) == 0) begin
          data[128 * slot + 64 +: 64] = key;
          data[128 * slot +: 64] = value;
          memory[line] = data;
          key_states[kid] = {make_state(1'b1, probe, probe, value)};
          add_count(SURE, line, 1);
          add_count(POSSIBLE, line, 1);
          history[history_index(host[3:0], key, value)] = 1'b1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Acceptance of one request at the CXL port

  function automatic void accept(logic [151:0] request);
    int unsigned tag;
    kid_t kid;
    bit present_only;
    tag = request[143:128];
    if (!op_busy[tag] || op_accepted[tag]) begin
      fail($sformatf("request with tag %h accepted twice or never queued", tag));
      return;
    end
    op_accepted[tag] = 1'b1;
    op_answered[tag] = 1'b0;
    op_lost[tag] = 1'b0;
    op_host[tag] = request[147:144];
    op_opcode[tag] = request[149:148];
    op_key[tag] = request[127:64];
    op_operand[tag] = request[63:0];
    op_accept_ns[tag] = $realtime;
    op_table[tag] = op_key[tag] != 0 && op_opcode[tag] < 2 && host_enable[op_host[tag]];
    op_registered[tag] = 1'b0;
    accepted_total++;
    outstanding++;
    if (!op_table[tag])
      return;
    op_start[tag] = line_from(seed, op_key[tag], host_size[op_host[tag]], host_base[op_host[tag]]);
    op_limit[tag] = probe_limit;
    op_error_allowed[tag] = $realtime < error_until[slice_of(op_start[tag])];
    op_first_open[tag] = op_limit[tag];
    for (int probe = 0; probe < op_limit[tag]; probe++) begin
      if (sure_of(probe_line(op_start[tag], probe)) < 4) begin
        op_first_open[tag] = probe;
        break;
      end
    end
    kid = kid_of(op_host[tag], op_key[tag]);
    present_only = key_states.exists(kid) && !key_unknown.exists(kid);
    if (present_only) begin
      kstate_t states [$];
      states = key_states[kid];
      foreach (states[index])
        if (!states[index][70])
          present_only = 1'b0;
    end
    if (!present_only) begin
      for (int probe = op_first_open[tag]; probe < op_limit[tag]; probe++)
        add_count(IN_FLIGHT, probe_line(op_start[tag], probe), 1);
      op_registered[tag] = 1'b1;
    end
    key_pending[kid].push_back(tag);
    key_last_event[kid] = $realtime;
  endfunction

  function automatic void release_in_flight(int unsigned tag);
    if (!op_registered[tag])
      return;
    for (int probe = op_first_open[tag]; probe < op_limit[tag]; probe++)
      add_count(IN_FLIGHT, probe_line(op_start[tag], probe), -1);
    op_registered[tag] = 1'b0;
  endfunction

  // Highest probe at which an insert can have landed: the first bucket that never filled
  function automatic int last_landing(int unsigned tag);
    for (int probe = op_first_open[tag]; probe < op_limit[tag]; probe++)
      if (high_of(probe_line(op_start[tag], probe)) < 4)
        return probe;
    return op_limit[tag] - 1;
  endfunction

  function automatic bit full_possible(int unsigned tag);
    for (int probe = 0; probe < op_limit[tag]; probe++)
      if (high_of(probe_line(op_start[tag], probe)) < 4)
        return 1'b0;
    return 1'b1;
  endfunction

  // Outcomes of one operation from one key state
  kstate_t outcome_state [$];
  logic [3:0] outcome_status [$];
  word_t outcome_value [$];

  function automatic void outcomes(kstate_t state, int unsigned tag);
    int dist_low;
    int dist_high;
    word_t value;
    dist_low = int'(state[69:67]);
    dist_high = int'(state[66:64]);
    if (state[70]) begin
      if (dist_low < op_limit[tag]) begin
        value = op_opcode[tag] == 0 ? saturating_add(state[63:0], op_operand[tag]) : op_operand[tag];
        outcome_state.push_back(make_state(1'b1, dist_low,
                                           dist_high < op_limit[tag] ? dist_high : op_limit[tag] - 1,
                                           value));
        outcome_status.push_back(UPDATED);
        outcome_value.push_back(value);
      end
      if (dist_high >= op_limit[tag]) begin
        outcome_state.push_back(make_state(1'b1, dist_low > op_limit[tag] ? dist_low : op_limit[tag],
                                           dist_high, state[63:0]));
        outcome_status.push_back(FULL);
        outcome_value.push_back('0);
      end
    end else begin
      if (op_first_open[tag] < op_limit[tag]) begin
        outcome_state.push_back(make_state(1'b1, op_first_open[tag], last_landing(tag),
                                           op_operand[tag]));
        outcome_status.push_back(INSERTED);
        outcome_value.push_back(op_operand[tag]);
      end
      if (full_possible(tag)) begin
        outcome_state.push_back('0);
        outcome_status.push_back(FULL);
        outcome_value.push_back('0);
      end
    end
  endfunction

  kstate_t merged [$];

  function automatic void merge(kstate_t state);
    foreach (merged[index])
      if (merged[index] == state)
        return;
    merged.push_back(state);
  endfunction

  function automatic string describe(int unsigned tag);
    return $sformatf("tag %h host %0d key %h opcode %0d operand %h", tag, op_host[tag],
                     op_key[tag], op_opcode[tag], op_operand[tag]);
  endfunction

  // Apply the head operation of one key, answered or lost
  function automatic void apply(int unsigned tag);
    kid_t kid;
    kstate_t states [$];
    bit landed;
    bit insert_seen;
    string expected;
    kid = kid_of(op_host[tag], op_key[tag]);
    if (key_states.exists(kid))
      states = key_states[kid];
    else
      states = {kstate_t'(0)};
    release_in_flight(tag);

    // Lost: the operation may or may not have taken effect
    if (op_lost[tag]) begin
      merged = states;
      insert_seen = 1'b0;
      if (!key_unknown.exists(kid)) begin
        foreach (states[index]) begin
          outcome_state.delete();
          outcome_status.delete();
          outcome_value.delete();
          outcomes(states[index], tag);
          foreach (outcome_state[choice]) begin
            merge(outcome_state[choice]);
            if (outcome_status[choice] != FULL)
              history[history_index(op_host[tag], op_key[tag], outcome_value[choice])] = 1'b1;
            if (outcome_status[choice] == INSERTED)
              insert_seen = 1'b1;
          end
        end
      end else begin
        insert_seen = 1'b1;
      end
      if (insert_seen)
        for (int probe = op_first_open[tag]; probe < op_limit[tag]; probe++)
          add_count(POSSIBLE, probe_line(op_start[tag], probe), 1);
      if (merged.size() > MAX_STATES) begin
        key_unknown[kid] = 1'b1;
        merged = {kstate_t'(0)};
      end
      key_states[kid] = merged;
      return;
    end

    // Channel reset: an error leaves the table as it was
    if (op_status[tag] == ERROR && op_value[tag] == 0 && op_error_allowed[tag])
      return;

    if (key_unknown.exists(kid)) begin
      resynchronized_keys++;
      case (op_status[tag])
        UPDATED: begin
          if (op_opcode[tag] == 1 && op_value[tag] != op_operand[tag] ||
              op_opcode[tag] == 0 && op_value[tag] < op_operand[tag])
            fail($sformatf("impossible update value %h for %s", op_value[tag], describe(tag)));
          key_states[kid] = {make_state(1'b1, 0, op_limit[tag] - 1, op_value[tag])};
          key_unknown.delete(kid);
        end
        INSERTED: begin
          if (op_value[tag] != op_operand[tag])
            fail($sformatf("insert value %h for %s", op_value[tag], describe(tag)));
          key_states[kid] = {make_state(1'b1, 0, op_limit[tag] - 1, op_value[tag])};
          key_unknown.delete(kid);
          for (int probe = 0; probe < op_limit[tag]; probe++)
            add_count(POSSIBLE, probe_line(op_start[tag], probe), 1);
        end
        FULL: begin
          if (op_value[tag] != 0)
            fail($sformatf("full with value %h for %s", op_value[tag], describe(tag)));
        end
        default: fail($sformatf("status %0d for %s", op_status[tag], describe(tag)));
      endcase
      history[history_index(op_host[tag], op_key[tag], op_value[tag])] = 1'b1;
      return;
    end

    // Exact or bounded: keep every state that explains the response
    landed = 1'b0;
    expected = "";
    merged.delete();
    foreach (states[index]) begin
      outcome_state.delete();
      outcome_status.delete();
      outcome_value.delete();
      outcomes(states[index], tag);
      foreach (outcome_state[choice]) begin
        expected = {expected, $sformatf(" %0d/%h", outcome_status[choice], outcome_value[choice])};
        if (outcome_status[choice] == op_status[tag] && outcome_value[choice] == op_value[tag]) begin
          merge(outcome_state[choice]);
          if (outcome_status[choice] == INSERTED)
            landed = 1'b1;
        end
      end
    end
    checks++;
    if (merged.size() == 0) begin
      fail($sformatf("response %0d/%h to %s, expected one of%s", op_status[tag], op_value[tag],
                     describe(tag), expected));
      return;
    end
    if (states.size() > 1 || merged.size() > 1)
      ambiguous_outcomes++;
    if (landed) begin
      int last;
      last = last_landing(tag);
      for (int probe = op_first_open[tag]; probe <= last; probe++)
        add_count(POSSIBLE, probe_line(op_start[tag], probe), 1);
      if (last == op_first_open[tag])
        add_count(SURE, probe_line(op_start[tag], last), 1);
    end
    if (op_status[tag] == UPDATED || op_status[tag] == INSERTED)
      history[history_index(op_host[tag], op_key[tag], op_value[tag])] = 1'b1;
    key_states[kid] = merged;
  endfunction

  function automatic void drain(kid_t kid);
    int unsigned tag;
    while (key_pending.exists(kid) && key_pending[kid].size() > 0) begin
      tag = key_pending[kid][0];
      if (!op_answered[tag] && !op_lost[tag])
        break;
      void'(key_pending[kid].pop_front());
      key_last_event[kid] = $realtime;
      apply(tag);
      op_busy[tag] = 1'b0;
      op_accepted[tag] = 1'b0;
    end
  endfunction

  // A response at the CXL port
  function automatic void respond(logic [87:0] response);
    int unsigned tag;
    logic [3:0] host;
    logic [3:0] status;
    word_t value;
    tag = response[87:72];
    host = response[71:68];
    status = response[67:64];
    value = response[63:0];
    responses_total++;
    answers_total++;
    if (record_response_times)
      response_times.push_back($realtime);
    if (!op_accepted[tag] || op_answered[tag] || op_lost[tag]) begin
      fail($sformatf("response for tag %h that has no request outstanding (host %0d status %0d value %h)",
                     tag, host, status, value));
      return;
    end
    if (host != op_host[tag]) begin
      fail($sformatf("response host %0d for %s", host, describe(tag)));
      return;
    end
    outstanding--;
    op_status[tag] = status;
    op_value[tag] = value;
    if (op_table[tag]) begin
      answers_of_slice[slice_of(op_start[tag])]++;
      if (dispatch_following && dispatch_waiting.exists({host, tag[15:0]}))
        fail($sformatf("%s answered without reaching a slice's request register", describe(tag)));
    end
    if (!op_table[tag]) begin
      checks++;
      if (status != ERROR || value != 0)
        fail($sformatf("response %0d/%h to %s, expected error", status, value, describe(tag)));
      op_busy[tag] = 1'b0;
      op_accepted[tag] = 1'b0;
      return;
    end
    op_answered[tag] = 1'b1;
    drain(kid_of(op_host[tag], op_key[tag]));
  endfunction

  // CXL or engine reset: no response will come for anything accepted before it
  int unsigned lost_tags [$];

  function automatic void lose_outstanding();
    kid_t kids [$];
    lost_tags.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (op_accepted[tag] && !op_answered[tag] && !op_lost[tag]) begin
        op_lost[tag] = 1'b1;
        lost_tags.push_back(tag);
        outstanding--;
        if (op_table[tag])
          kids.push_back(kid_of(op_host[tag], op_key[tag]));
        else begin
          op_busy[tag] = 1'b0;
          op_accepted[tag] = 1'b0;
        end
      end
    end
    foreach (kids[index])
      drain(kids[index]);
  endfunction

  // Channel reset: operations of that slice still open may end in error
  function automatic void allow_channel_errors(int unsigned slice, real until_ns);
    for (int tag = 0; tag < TAGS; tag++)
      if (op_accepted[tag] && op_table[tag] && !op_answered[tag] && slice_of(op_start[tag]) == slice)
        op_error_allowed[tag] = 1'b1;
    error_until[slice] = until_ns;
  endfunction

  function automatic int unsigned queue_request(int unsigned host, int unsigned opcode, word_t key,
                                                word_t operand, bit paired = 1'b0);
    int unsigned tag;
    int unsigned tries = 0;
    while (op_busy[next_tag]) begin
      next_tag++;
      tries++;
      if (tries > TAGS) begin
        fail("no free tag");
        return 0;
      end
    end
    tag = next_tag;
    next_tag++;
    op_busy[tag] = 1'b1;
    op_accepted[tag] = 1'b0;
    request_queue.push_back({2'b00, opcode[1:0], host[3:0], tag[15:0], key, operand});
    request_paired.push_back(paired);
    return tag;
  endfunction

  // Rebuild the model from the memory image after an engine reset
  function automatic void resynchronize();
    int unsigned found = 0;
    int unsigned stale = 0;
    clear_model();
    foreach (memory[line]) begin
      for (int host = 0; host < 16; host++) begin
        logic [39:0] base_line;
        if (!table_used[host])
          continue;
        base_line = {6'd0, table_base[host][39:6]};
        if ({6'd0, line} < base_line || {6'd0, line} >= base_line + (40'd1 << table_size[host]))
          continue;
        for (int slot = 0; slot < 4; slot++) begin
          word_t key;
          word_t value;
          line_t start;
          logic [2:0] distance;
          key = slot_key(memory[line], slot);
          value = slot_value(memory[line], slot);
          if (key == 0)
            continue;
          start = home_line(host, key);
          distance = line[2:0] - start[2:0];
          if (line[33:3] != start[33:3])
            fail($sformatf("memory line %h holds host %0d key %h outside its group", line, host, key));
          key_states[kid_of(host[3:0], key)] = {make_state(1'b1, int'(distance), int'(distance), value)};
          add_count(SURE, line, 1);
          add_count(POSSIBLE, line, 1);
          found++;
          if (!history.exists(history_index(host[3:0], key, value))) begin
            stale++;
            fail($sformatf("memory line %h slot %0d holds key %h value %h, never a value of that key",
                           line, slot, key, value));
          end
        end
      end
    end
    note($sformatf("model rebuilt from memory: %0d keys", found));
  endfunction

  // Compare the memory image with the model once the engine is quiet and flushed
  function automatic void compare_memory(real changed_after_ns, bit structure);
    int unsigned compared = 0;
    int unsigned skipped = 0;
    foreach (key_states[kid]) begin
      logic [3:0] host;
      word_t key;
      line_t start;
      int found_probe;
      int copies;
      word_t found_value;
      kstate_t matched [$];
      kstate_t states [$];
      host = kid[67:64];
      key = kid[63:0];
      if (key_unknown.exists(kid) || key_pending.exists(kid) && key_pending[kid].size() > 0 ||
          key_last_event.exists(kid) && key_last_event[kid] > changed_after_ns) begin
        skipped++;
        continue;
      end
      start = home_line(host, key);
      copies = 0;
      found_probe = -1;
      found_value = '0;
      for (int probe = 0; probe < 8; probe++) begin
        logic [511:0] data;
        data = memory_read(probe_line(start, probe));
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_key(data, slot) == key) begin
            copies++;
            found_probe = probe;
            found_value = slot_value(data, slot);
          end
        end
      end
      if (copies > 1)
        fail($sformatf("memory holds %0d copies of host %0d key %h", copies, host, key));
      states = key_states[kid];
      foreach (states[index]) begin
        kstate_t state;
        state = states[index];
        if (!state[70] && copies == 0)
          matched.push_back(state);
        if (state[70] && copies == 1 && state[63:0] == found_value &&
            found_probe >= int'(state[69:67]) && found_probe <= int'(state[66:64]))
          matched.push_back(make_state(1'b1, found_probe, found_probe, found_value));
      end
      compared++;
      if (matched.size() == 0)
        fail($sformatf("memory holds host %0d key %h %s, model expects %s", host, key,
                       copies == 0 ? "nowhere" : $sformatf("at probe %0d with value %h", found_probe, found_value),
                       key_states[kid][0][70] ? $sformatf("value %h", key_states[kid][0][63:0]) : "absent"));
      else
        key_states[kid] = matched;
    end

    // Every stored key is one the model knows, slots fill from the lowest, chains stay full
    if (structure) foreach (memory[line]) begin
      for (int host = 0; host < 16; host++) begin
        logic [39:0] base_line;
        bit gap;
        if (!table_used[host])
          continue;
        base_line = {6'd0, table_base[host][39:6]};
        if ({6'd0, line} < base_line || {6'd0, line} >= base_line + (40'd1 << table_size[host]))
          continue;
        gap = 1'b0;
        for (int slot = 0; slot < 4; slot++) begin
          word_t key;
          line_t start;
          key = slot_key(memory[line], slot);
          if (key == 0) begin
            gap = 1'b1;
            continue;
          end
          if (gap)
            fail($sformatf("memory line %h has key %h in slot %0d above an empty slot", line, key, slot));
          if (!key_states.exists(kid_of(host[3:0], key)))
            fail($sformatf("memory line %h holds host %0d key %h that was never inserted", line, host, key));
          start = home_line(host, key);
          if (line[33:3] != start[33:3])
            fail($sformatf("memory line %h holds host %0d key %h outside its group", line, host, key));
          for (int probe = 0; probe < 8; probe++) begin
            logic [511:0] data;
            if (probe_line(start, probe) == line)
              break;
            data = memory_read(probe_line(start, probe));
            if (slot_key(data, 3) == 0)
              fail($sformatf("host %0d key %h sits at line %h past a bucket with room", host, key, line));
          end
        end
      end
    end
    note($sformatf("memory compared: %0d keys, %0d skipped as changed after the flush", compared, skipped));
  endfunction

endpackage
