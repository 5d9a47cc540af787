// Dispatch latency and column reset checks, with the probes that feed them, and the probes that
// time the channel reset window
//
// The probes are bound into modules that keep their names and ports in every build the bench
// runs on: the FIFO macro model, the slice and, wherever a slice is simulated from its RTL, its
// request queue, line port and lane. They only report what they see. The window's probes feed
// the reset_window test and the run that ends reset_mc, which judge by them only where all eight
// slices are probed. The checks are bound into the testbench module
// and run on its clk_eng, one cycle behind the probes. The sign-off's bench may not reach inside
// the design, so this file stays out of its file lists and flow/common/bench_probes.sh builds the
// bench with it.

// Ingress FIFO read port, from the macro that holds the top word of a request lane
module kva_tb_ingress_probe (
  input logic        clock,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic [63:0] read_data
);
  import kva_tb_pkg::*;

  int lane = -1;
  logic read_done = 1'b0;
  logic [6:0] address = '0;

  initial begin
    lane = probe_lane($sformatf("%m"));
    if (lane >= 0)
      ingress_probes++;
  end

  // Sampled like the macro samples, so a re-read of a held entry shows as the same address
  always_ff @(posedge clock) begin
    read_done <= read_enable === 1'b1;
    address <= read_address;
  end

  // The testbench counts clk_eng edges at the port, and between edges the count names the last
  always @(negedge clock) begin
    if (lane >= 0 && read_done && models_live)
      ingress_reads.push_back({engine_edges, 8'(lane), address, read_data[24:0]});
  end
endmodule

// Request register at the slice's inner edge
module kva_tb_request_probe (
  input logic             clock,
  input logic             valid,
  input logic [186:0]     data
);
  import kva_tb_pkg::*;

  int slice = -1;

  initial begin
    slice = probe_slice($sformatf("%m"));
    if (slice >= 0)
      request_probes++;
  end

  always @(negedge clock) begin
    if (slice >= 0 && valid === 1'b1 && models_live) begin
      request_loads.push_back({engine_edges, 8'(slice), data});
      arrival_edge[data[143:128]] = engine_edges;
    end
  end
endmodule

// Line port of a slice: the fills it owes, and the edges at which it ends one with an error.
// The end strobe is sampled before the edge that acts on it.
module kva_tb_line_port_probe (
  input logic       clock,
  input logic [4:0] owed,
  input logic       ended,
  input logic       failed
);
  import kva_tb_pkg::*;

  int slice = -1;

  initial begin
    slice = probe_slice($sformatf("%m"));
    if (slice >= 0)
      line_port_probes++;
  end

  always @(negedge clock) begin
    if (slice >= 0 && models_live) begin
      fills_owed[slice] = owed;
      if (ended === 1'b1 && failed === 1'b1)
        failed_fills[slice].push_back(engine_edges + 1);
    end
  end
endmodule

// Engine reset pin of a slice, which its column's reset drives
module kva_tb_slice_probe (
  input logic reset_n
);
  import kva_tb_pkg::*;

  int slice = -1;

  initial begin
    slice = probe_slice($sformatf("%m"));
    if (slice >= 0)
      slice_probes++;
  end

  always @(reset_n) begin
    if (slice >= 0)
      slice_reset_n[slice] = reset_n;
  end
endmodule

// Lane of a slice: issue slots in which a re-probe took the place of a waiting install
module kva_tb_lane_probe (
  input logic clock,
  input logic decide,
  input logic reprobe,
  input logic install_wanted
);
  import kva_tb_pkg::*;

  int slice = -1;

  initial
    slice = probe_slice($sformatf("%m"));

  always @(negedge clock) begin
    if (slice >= 0 && models_live && decide === 1'b1 && reprobe === 1'b1 && install_wanted === 1'b1)
      installs_put_off[slice].push_back(engine_edges + 1);
  end
endmodule

bind fakeregfile_128x64 kva_tb_ingress_probe u_ingress_probe (
  .clock        (rclk),
  .read_enable  (ren_in),
  .read_address (raddr_in),
  .read_data    (rdata_out)
);

bind kva_slice_request_queue kva_tb_request_probe u_request_probe (
  .clock (clk),
  .valid (request_valid),
  .data  (request_data)
);

bind kva_slice kva_tb_slice_probe u_slice_probe (
  .reset_n (rst_eng_n)
);

bind kva_lane kva_tb_lane_probe u_lane_probe (
  .clock          (clk),
  .decide         (decide),
  .reprobe        (reprobe),
  .install_wanted (install_want)
);

bind kva_line_port kva_tb_line_port_probe u_line_port_probe (
  .clock  (clk),
  .owed   (order_count),
  .ended  (order_pop),
  .failed (load_error)
);

// Every column leaves reset in the same clk_eng cycle. The eight slice reset pins are compared at
// each falling edge, when the synchronizers' outputs have settled, from the power-up reset on.
module kva_tb_reset_check (
  input logic clock,
  input logic engine_reset_n
);
  import kva_tb_pkg::*;

  bit armed = 1'b0;
  bit held = 1'b0;
  int unsigned edges = 0;

  always @(posedge clock) begin
    if (held && engine_reset_n === 1'b1)
      edges++;
  end

  always @(negedge clock) begin
    if (models_live && !armed) begin
      armed = 1'b1;
      if (slice_probes != 8)
        fail($sformatf("column reset check: %0d of 8 slice reset pins found", slice_probes));
    end
    if (armed) begin
      if (slice_reset_n !== 8'h00 && slice_reset_n !== 8'hFF)
        fail($sformatf("columns leave reset apart: slice reset pins %b (slice 7 to 0)", slice_reset_n));
      else if (engine_reset_n === 1'b0 && slice_reset_n !== 8'h00)
        fail("a column is out of reset while rst_eng_n is asserted");
      if (engine_reset_n === 1'b0) begin
        held = 1'b1;
        edges = 0;
      end else if (held && slice_reset_n === 8'hFF) begin
        held = 1'b0;
        column_release_edges = edges;
        column_releases++;
      end
    end
  end
endmodule

// Every request reaches its slice's request register within five clk_eng cycles of its ingress
// FIFO read, counted from the read whose data the pair register takes. The pipeline holds from
// stage 2 back while any part of a pair waits for a credit or for its turn, and a request may be
// late by the held cycles. Holds are not visible at the probes, so a request is judged on
// latency only where the probes prove that nothing held it: the two edges that move it to hash
// stage 2 are shown to advance (by the ingress taking its next entry, or by every pair ahead
// having left stage 2), its lane-1 partner's turn is known, and the bench's own counts leave its
// slice, its column and the egress FIFOs credits to spare. Every request is followed to a
// register of the slice that its line selects, in order and with its fields, and none is
// answered without reaching one.
module kva_tb_dispatch_check (
  input logic clock
);
  import kva_tb_pkg::*;

  typedef struct packed {
    logic [63:0]      read_edge;
    logic [6:0]       address;
    logic [1:0]       valid;
    logic [1:0]       error;
    logic [1:0][19:0] ticket;
    logic [1:0]       loaded;
    logic [1:0][2:0]  slice;
    logic [1:0][63:0] load_edge;
    logic             fresh;
    logic             spared;
    logic             done_known;
    logic [63:0]      done_edge;
  } pair_t;

  localparam logic [63:0] NEVER = '1;

  pair_t pairs [$];
  bit advanced [longint unsigned];
  longint unsigned last_read_edge = 0;
  logic [6:0] last_address = '0;
  bit following = 1'b0;
  bit judging = 1'b0;
  bit noted = 1'b0;

  // Credit counts since the last point where the engine held nothing in flight
  int unsigned loads_of_slice [8] = '{default: 0};
  int unsigned answers_base [8] = '{default: 0};
  int unsigned loads_total = 0;
  int unsigned errors_total = 0;
  int unsigned answers_total_base = 0;

  function automatic int column_in_use(int unsigned column);
    return int'(loads_of_slice[column] + loads_of_slice[column + 4]) -
           int'(answers_of_slice[column] - answers_base[column]) -
           int'(answers_of_slice[column + 4] - answers_base[column + 4]);
  endfunction

  function automatic bit credits_to_spare(int unsigned slice);
    int slice_use;
    int egress_use;
    slice_use = int'(loads_of_slice[slice]) - int'(answers_of_slice[slice] - answers_base[slice]);
    egress_use = int'(loads_total + errors_total) - int'(answers_total - answers_total_base);
    return slice_use <= 12 && column_in_use(slice % 4) <= 13 && egress_use <= 116;
  endfunction

  // Stage 2 is known to advance at this edge
  function automatic bit advance_shown(int unsigned index, longint unsigned edge_number);
    if (advanced.exists(edge_number))
      return 1'b1;
    for (int unsigned ahead = 0; ahead < index; ahead++)
      if (!pairs[ahead].done_known || pairs[ahead].done_edge > edge_number)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void restart_counts();
    loads_of_slice = '{default: 0};
    loads_total = 0;
    errors_total = 0;
    answers_base = answers_of_slice;
    answers_total_base = answers_total;
  endfunction

  // One edge of ingress reads, both lanes
  function automatic void take_read(longint unsigned read_edge, logic [6:0] address, logic [1:0] present,
                                    logic [1:0][24:0] word);
    pair_t pair;
    bit again;
    if (read_edge == last_read_edge + 1 && address != last_address)
      advanced[read_edge] = 1'b1;
    again = pairs.size() > 0 && pairs[$].address == address && pairs[$].loaded == 2'b00 &&
            pairs[$].read_edge < read_edge;
    for (int lane = 0; lane < 2; lane++)
      if (again && present[lane] && word[lane][24] && pairs[$].ticket[lane] != word[lane][19:0])
        again = 1'b0;
    last_read_edge = read_edge;
    last_address = address;
    if (again) begin
      pairs[$].read_edge = read_edge;
      return;
    end
    pair = '0;
    pair.read_edge = read_edge;
    pair.address = address;
    pair.fresh = judging;
    pair.done_edge = NEVER;
    for (int lane = 0; lane < 2; lane++) begin
      if (present[lane] && word[lane][24] === 1'b1) begin
        pair.valid[lane] = 1'b1;
        pair.ticket[lane] = word[lane][19:0];
        pair.error[lane] = !op_table[word[lane][15:0]];
        if (pair.error[lane])
          errors_total++;
        else if (following)
          dispatch_waiting[word[lane][19:0]] = 1'b1;
      end
    end
    if (pair.valid != 2'b00)
      pairs.push_back(pair);
  endfunction

  // One edge of request-register loads, all slices
  function automatic void take_loads(longint unsigned load_edge, request_load_t loads [$]);
    int unsigned last_index;
    int unsigned first_index;
    int found_index [$];
    int found_lane [$];
    last_index = 0;
    foreach (loads[item]) begin
      logic [19:0] ticket;
      logic [15:0] tag;
      int index;
      int lane;
      ticket = loads[item].request[147:128];
      tag = ticket[15:0];
      index = -1;
      lane = 0;
      for (int unsigned scan = 0; scan < pairs.size() && index < 0; scan++)
        for (int unsigned side = 0; side < 2; side++)
          if (index < 0 && pairs[scan].valid[side] && !pairs[scan].loaded[side] && pairs[scan].ticket[side] == ticket) begin
            index = scan;
            lane = side;
          end
      dispatch_followed++;
      loads_of_slice[loads[item].slice]++;
      loads_total++;
      if (dispatch_waiting.exists(ticket))
        dispatch_waiting.delete(ticket);
      if (index < 0) begin
        if (judging)
          fail($sformatf("slice %0d request register took ticket %h, which no ingress read carried",
                         loads[item].slice, ticket));
        continue;
      end
      pairs[index].loaded[lane] = 1'b1;
      pairs[index].slice[lane] = loads[item].slice[2:0];
      pairs[index].load_edge[lane] = load_edge;
      found_index.push_back(index);
      found_lane.push_back(lane);
      if (index > last_index)
        last_index = index;

      // Target and fields against the request as the bench sent it
      if (pairs[index].fresh && op_accepted[tag] && op_table[tag]) begin
        if (int'(loads[item].slice) != slice_of(op_start[tag]))
          fail($sformatf("ticket %h reached slice %0d, its line %h is on slice %0d", ticket,
                         loads[item].slice, op_start[tag], slice_of(op_start[tag])));
        if (loads[item].request[63:0] != op_operand[tag] || loads[item].request[127:64] != op_key[tag] ||
            loads[item].request[149:148] != op_opcode[tag] || ticket[19:16] != op_host[tag] ||
            loads[item].request[186:153] != op_start[tag])
          fail($sformatf("slice %0d request register holds %h for %s", loads[item].slice,
                         loads[item].request, describe(tag)));
      end
    end

    // In order: nothing ahead of a loaded request may still wait, lane 0 before lane 1
    for (int unsigned ahead = 0; ahead <= last_index && ahead < pairs.size(); ahead++)
      for (int unsigned side = 0; side < 2; side++)
        if (pairs[ahead].valid[side] && !pairs[ahead].error[side] && !pairs[ahead].loaded[side] && !pairs[ahead].spared &&
            (ahead < last_index || side == 0 && pairs[ahead].loaded[1]))
          fail($sformatf("ticket %h overtaken on its way to the slices", pairs[ahead].ticket[side]));

    // Latency of the requests that nothing could have held
    foreach (found_index[item]) begin
      int unsigned index;
      int unsigned lane;
      longint unsigned expected_edge;
      bit clear;
      index = found_index[item];
      lane = found_lane[item];
      expected_edge = pairs[index].read_edge + 5;
      clear = judging && pairs[index].fresh &&
              advance_shown(index, pairs[index].read_edge + 2) &&
              advance_shown(index, pairs[index].read_edge + 3) &&
              credits_to_spare(pairs[index].slice[lane]);
      if (lane == 1 && pairs[index].valid[0]) begin
        if (pairs[index].error[0] || !pairs[index].loaded[0])
          clear = 1'b0;
        else if (pairs[index].load_edge[0] + (pairs[index].slice[0] == pairs[index].slice[1] ? 1 : 0) > expected_edge)
          expected_edge = pairs[index].load_edge[0] + (pairs[index].slice[0] == pairs[index].slice[1] ? 1 : 0);
      end
      if (clear) begin
        dispatch_judged++;
        if (load_edge > expected_edge)
          fail($sformatf("ticket %h reached slice %0d's request register %0d clk_eng cycles after its ingress read, with nothing holding it",
                         pairs[index].ticket[lane], pairs[index].slice[lane],
                         load_edge - pairs[index].read_edge));
      end
    end

    // Each pair left stage 2 at its last grant, one edge before its loads. Pairs ahead of this
    // edge's loads left it at least one edge before that grant.
    first_index = pairs.size();
    foreach (found_index[item])
      if (found_index[item] < first_index)
        first_index = found_index[item];
    foreach (pairs[index]) begin
      if (index < first_index && (!pairs[index].done_known || pairs[index].done_edge > load_edge - 2)) begin
        pairs[index].done_known = 1'b1;
        pairs[index].done_edge = load_edge - 2;
      end
      if (pairs[index].error == 2'b00 && (pairs[index].loaded | ~pairs[index].valid) == 2'b11) begin
        pairs[index].done_known = 1'b1;
        pairs[index].done_edge = (pairs[index].valid[1] && pairs[index].load_edge[1] > pairs[index].load_edge[0] ||
                                !pairs[index].valid[0] ? pairs[index].load_edge[1] : pairs[index].load_edge[0]) - 1;
      end
    end

    // Retire resolved pairs once the next one has moved on
    while (pairs.size() > 1 && pairs[0].done_known && pairs[1].done_known)
      void'(pairs.pop_front());
  endfunction

  always @(posedge clock) begin
    ingress_read_t reads [$];
    request_load_t loads [$];

    // The engine holds nothing in flight once cxl_req_ready rises after a reset. A CXL reset
    // empties the FIFO, and an entry that was read but not yet taken into the pair register
    // goes with it, so the pairs read before it need not reach the slices.
    if (!models_live || reset_engine_n !== 1'b1 || reset_cxl_n !== 1'b1) begin
      if (reset_engine_n !== 1'b1) begin
        pairs.delete();
        dispatch_waiting.delete();
      end
      foreach (pairs[index])
        pairs[index].spared = 1'b1;
      judging = 1'b0;
    end else if (!judging && request_ready === 1'b1) begin
      restart_counts();
      judging = 1'b1;
      // A slice netlist keeps no request queue, so there the check is off
      if (!following && !noted) begin
        noted = 1'b1;
        following = request_probes == 8 && ingress_probes == 2;
        if (ingress_probes != 2 || request_probes != 0 && request_probes != 8)
          fail($sformatf("dispatch check: %0d of 8 request registers and %0d of 2 ingress ports found",
                         request_probes, ingress_probes));
        else if (!following)
          note("dispatch check off: the slices' request registers are not in this build");
      end
    end
    dispatch_following = following;

    // Ingress reads, lane words of one edge together
    reads = ingress_reads;
    ingress_reads.delete();
    loads = request_loads;
    request_loads.delete();
    if (following) begin
      for (int unsigned item = 0; item < reads.size(); ) begin
        logic [1:0] present;
        logic [1:0][24:0] word;
        longint unsigned read_edge;
        read_edge = reads[item].edge_number;
        present = '0;
        word = '0;
        while (item < reads.size() && reads[item].edge_number == read_edge) begin
          present[reads[item].lane[0]] = 1'b1;
          word[reads[item].lane[0]] = reads[item].word;
          item++;
        end
        take_read(read_edge, reads[item - 1].address, present, word);
      end

      for (int unsigned item = 0; item < loads.size(); ) begin
        request_load_t batch [$];
        longint unsigned load_edge;
        load_edge = loads[item].edge_number;
        batch.delete();
        while (item < loads.size() && loads[item].edge_number == load_edge) begin
          batch.push_back(loads[item]);
          item++;
        end
        take_loads(load_edge, batch);
      end

      // Edges long past are no longer asked about
      begin
        longint unsigned stale [$];
        stale.delete();
        foreach (advanced[edge_number])
          if (edge_number + 64 < last_read_edge)
            stale.push_back(edge_number);
        foreach (stale[item])
          advanced.delete(stale[item]);
      end
    end
  end
endmodule

// Checks in the testbench, counting clk_eng edges for the probes
module kva_tb_checks (
  input logic clock,
  input logic engine_reset_n
);
  import kva_tb_pkg::*;

  always @(posedge clock)
    engine_edges++;

  kva_tb_dispatch_check u_dispatch_check (
    .clock (clock)
  );

  kva_tb_reset_check u_reset_check (
    .clock          (clock),
    .engine_reset_n (engine_reset_n)
  );
endmodule

bind kva_tb kva_tb_checks u_checks (
  .clock          (model_clk_eng),
  .engine_reset_n (rst_eng_n)
);
