// CXL-side reset of kva_ingress just before or after a write edge, while the engine still holds entries
module kva_ingress_reset_tb #(
  parameter int TRIALS = 1000
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEPTH = 128;
  localparam int CXL_PERIOD = 1000;
  localparam int ENG_PERIOD = 833;
  localparam int SETTLE = 50;

  // A case: the pointers start at start, count entries are accepted and taken of them are
  // captured before rst_cxl_n falls offset ps from a clk_cxl edge (negative is before it)
  typedef struct {
    string      name;
    int         start;
    int         count;
    int         taken;
    int         offset;
    bit         enable_late;
    logic [7:0] late_bits;
  } reset_case;

  typedef struct {
    logic [1:0]   lanes;
    logic [151:0] data0;
    logic [151:0] data1;
  } beat;

  logic         clk_cxl = 1'b0;
  logic         clk_eng = 1'b0;
  logic         rst_cxl_n = 1'b0;
  logic         rst_eng_n = 1'b0;
  logic         cxl_run = 1'b0;
  logic         cxl_req_ready;
  logic         cxl_req0_valid = 1'b0;
  logic [151:0] cxl_req0_data = '0;
  logic         cxl_req1_valid = 1'b0;
  logic [151:0] cxl_req1_data = '0;
  logic         cxl_blocked = 1'b1;
  logic         pointer_clear = 1'b1;
  logic         advance = 1'b0;
  logic [1:0]   pair_valid;
  logic [149:0] pair_data0;
  logic [149:0] pair_data1;
  logic         busy;

  beat          expected [$];
  beat          held;
  logic [7:0]   pointer_seen;
  logic         ready_held;
  string        pointer_note;
  int           entries_read;
  int           case_errors;
  int           failed_cases;
  int           seed = 1;
  int           eng_phase;

  kva_ingress dut (
    .clk_cxl        (clk_cxl),
    .rst_cxl_n      (rst_cxl_n),
    .cxl_run        (cxl_run),
    .cxl_req_ready  (cxl_req_ready),
    .cxl_req0_valid (cxl_req0_valid),
    .cxl_req0_data  (cxl_req0_data),
    .cxl_req1_valid (cxl_req1_valid),
    .cxl_req1_data  (cxl_req1_data),
    .clk_eng        (clk_eng),
    .rst_eng_n      (rst_eng_n),
    .scan_mode      (1'b0),
    .cxl_blocked    (cxl_blocked),
    .pointer_clear  (pointer_clear),
    .advance        (advance),
    .pair_valid     (pair_valid),
    .pair_data0     (pair_data0),
    .pair_data1     (pair_data1),
    .busy           (busy)
  );

  // clk_cxl, rising at 500 ps and every period after
  always begin
    #(CXL_PERIOD / 2) clk_cxl = 1'b1;
    #(CXL_PERIOD - CXL_PERIOD / 2) clk_cxl = 1'b0;
  end

  function automatic logic [151:0] random_request();
    logic [151:0] word = '0;
    repeat (5) word = (word << 32) | 152'($urandom);
    return word;
  endfunction

  function automatic beat random_beat();
    beat b;
    b.lanes = 2'($urandom_range(3, 1));
    b.data0 = random_request();
    b.data1 = random_request();
    return b;
  endfunction

  function automatic string beat_text(beat b);
    return $sformatf("lanes %b, %h, %h", b.lanes, b.data0[149:0], b.data1[149:0]);
  endfunction

  // The pair register against a beat, on the lanes that the beat holds
  function automatic bit pair_holds(beat b);
    return pair_valid === b.lanes && (!b.lanes[0] || pair_data0 === b.data0[149:0]) &&
           (!b.lanes[1] || pair_data1 === b.data1[149:0]);
  endfunction

  // Whether time t lies within 10 ps of a clk_eng edge
  function automatic bit near_eng_edge(longint t);
    longint since = (t - eng_phase - ENG_PERIOD / 2) % ENG_PERIOD;
    return since <= 10 || since >= ENG_PERIOD - 10;
  endfunction

  // Both sides in reset, then released with empty pointers and the engine stalled
  task automatic restart();
    rst_cxl_n = 1'b0;
    rst_eng_n = 1'b0;
    cxl_run = 1'b0;
    cxl_req0_valid = 1'b0;
    cxl_req1_valid = 1'b0;
    cxl_blocked = 1'b1;
    pointer_clear = 1'b1;
    advance = 1'b0;
    expected.delete();
    entries_read = 0;
    repeat (3) @(posedge clk_cxl);
    #SETTLE;
    rst_cxl_n = 1'b1;
    rst_eng_n = 1'b1;
    repeat (3) @(posedge clk_cxl);
    #SETTLE;
    pointer_clear = 1'b0;
    cxl_blocked = 1'b0;
    cxl_run = 1'b1;
    repeat (2) @(posedge clk_cxl);
    #SETTLE;
  endtask

  task automatic drive(beat b, bit valid);
    cxl_req0_valid = valid && b.lanes[0];
    cxl_req1_valid = valid && b.lanes[1];
    cxl_req0_data = b.data0;
    cxl_req1_data = b.data1;
  endtask

  // Each beat is offered until an edge finds ready high. The first is offered just after a
  // clk_cxl edge, since a caller on the clk_eng side could otherwise offer it at an edge.
  task automatic send(int count);
    beat b;
    @(posedge clk_cxl);
    #SETTLE;
    repeat (count) begin
      b = random_beat();
      drive(b, 1'b1);
      do @(posedge clk_cxl); while (cxl_req_ready !== 1'b1);
      expected.push_back(b);
      #SETTLE;
    end
    drive(b, 1'b0);
  endtask

  // Two synchronizer stages and the seen register, with margin
  task automatic let_cross();
    repeat (5) @(posedge clk_eng);
    #SETTLE;
  endtask

  // The engine advances until count entries are captured into the pair register, each
  // compared with what was accepted. A capture is told by the ingress's own capture term,
  // since a changed entry can carry any valid bits.
  task automatic take(string label, int count, bit before_reset);
    beat want;
    bit captured;
    int idle;
    advance = 1'b1;
    for (int i = 0; i < count; i++) begin
      idle = 0;
      do begin
        @(posedge clk_eng);
        captured = dut.capture;
        #SETTLE;
        idle++;
      end while (!captured && idle < 20);
      if (!captured) begin
        $error("ingress %s: no entry captured in 20 edges with %0d of %0d taken", label, i, count);
        case_errors++;
        break;
      end

      want = expected.pop_front();
      if (!pair_holds(want)) begin
        if (case_errors == 0) begin
          $error("ingress %s: entry at address %0d taken %s the reset differs from what was accepted%s\n  taken    lanes %b, %h, %h\n  expected %s",
                 label, entries_read % DEPTH, before_reset ? "before" : "after",
                 pair_holds(held) ? " (it is the beat held at the reset)" : "", pair_valid, pair_data0,
                 pair_data1, beat_text(want));
        end
        case_errors++;
      end
      entries_read++;
    end
    advance = 1'b0;
  endtask

  // Reset of the CXL side close to the edge that accepts the held beat. A negative offset lets
  // the clears arrive apart. The write enable is made inside the ingress from cxl_req_ready,
  // so for a late clear the bench forces that register to its value before the reset until
  // the edge has passed. Each write pointer bit that the reset moved reaches the macros either
  // at once or after the edge, as late_bits says.
  task automatic reset_near_edge(reset_case c);
    logic [7:0] old_pointer;
    logic [7:0] new_pointer;
    logic [7:0] moved;

    // The first edge whose reset time stays 10 ps clear of the clk_eng edges, where the
    // engine's start would race them
    do @(posedge clk_cxl); while (near_eng_edge(longint'($time) + CXL_PERIOD + c.offset));
    #SETTLE;
    drive(held, 1'b1);
    #(CXL_PERIOD - SETTLE + c.offset);

    pointer_note = "";
    if (c.offset > 0) begin
      rst_cxl_n = 1'b0;
      drive(held, 1'b0);
    end else begin
      old_pointer = dut.write_pointer;
      ready_held = dut.cxl_req_ready;
      rst_cxl_n = 1'b0;
      if (c.enable_late) begin
        force dut.cxl_req_ready = ready_held;
      end
      #1;
      new_pointer = dut.write_pointer;
      moved = old_pointer ^ new_pointer;
      pointer_seen = new_pointer ^ (moved & c.late_bits);
      pointer_note = $sformatf(", write pointer %0d %s %0d at the reset, %0d at the edge", old_pointer,
                               moved ? "cleared to" : "kept at", new_pointer, pointer_seen);
      if (pointer_seen !== new_pointer) begin
        force dut.write_pointer = pointer_seen;
      end

      // Past the edge every clear has arrived. A released register keeps the forced value
      // until its next assignment, which in reset comes only at the next edge, so ready is first
      // forced to its cleared value. A mixed pointer stays until that edge clears it, which is
      // harmless because ready is already low.
      #(-c.offset - 1 + SETTLE);
      drive(held, 1'b0);
      if (c.enable_late) begin
        force dut.cxl_req_ready = 1'b0;
        release dut.cxl_req_ready;
      end
      pointer_seen = new_pointer;
      release dut.write_pointer;
    end
  endtask

  task automatic run_case(reset_case c, bit report);
    int visible;
    restart();
    case_errors = 0;

    send(c.start);
    let_cross();
    take(c.name, c.start, 1'b1);

    // Entries the engine can see and has not taken
    send(c.count);
    let_cross();
    take(c.name, c.taken, 1'b1);
    visible = expected.size();

    held = random_beat();
    fork
      reset_near_edge(c);
      begin
        @(negedge rst_cxl_n);
        take(c.name, visible, 1'b0);
      end
    join

    if (case_errors != 0) begin
      failed_cases++;
    end
    if (report) begin
      $display("ingress %s: %0d entries taken after the reset, %0d changed%s", c.name, visible,
               case_errors, pointer_note);
    end
  endtask

  function automatic reset_case random_case(int index);
    reset_case c;
    c.name = $sformatf("trial %0d", index);
    c.start = $urandom_range(DEPTH - 1);
    c.count = $urandom_range(12, 1);
    c.taken = $urandom_range(c.count - 1);
    c.offset = $urandom_range(400, 5);
    if ($urandom_range(1)) begin
      c.offset = -c.offset;
    end
    c.enable_late = 1'($urandom_range(1));
    c.late_bits = 8'($urandom);
    return c;
  endfunction

  initial begin
    reset_case fixed [4];
    int random_failures;

    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    eng_phase = $urandom_range(ENG_PERIOD - 1);
    fork
      begin
        #(eng_phase);
        forever begin
          #(ENG_PERIOD / 2) clk_eng = 1'b1;
          #(ENG_PERIOD - ENG_PERIOD / 2) clk_eng = 1'b0;
        end
      end
    join_none
    $display("ingress: %0d entries, seed %0d, clk_eng starts %0d ps after clk_cxl", DEPTH, seed, eng_phase);

    // Entries 126, 127, 0 and 1 visible, and the pointer at 130 clears to 0 at once
    fixed[0] = '{"enable late, pointer cleared at once", 125, 5, 1, -20, 1'b1, '0};

    // Entries 2 to 6 visible, and bit 1 of the pointer at 7 clears first, so the edge writes entry 5
    fixed[1] = '{"enable late, pointer bits apart", 0, 7, 2, -20, 1'b1, 8'd5};

    fixed[2] = '{"enable early, pointer late", 125, 5, 1, -20, 1'b0, '1};
    fixed[3] = '{"reset 20 ps after the edge", 125, 5, 1, 20, 1'b0, '0};

    foreach (fixed[i]) begin
      run_case(fixed[i], 1'b1);
    end

    random_failures = failed_cases;
    for (int i = 0; i < TRIALS; i++) begin
      run_case(random_case(i), 1'b0);
    end
    random_failures = failed_cases - random_failures;
    $display("ingress random: %0d of %0d trials changed an entry the engine could see", random_failures,
             TRIALS);

    if (failed_cases == 0) begin
      $display("FIFO RESET PASS ingress");
    end else begin
      $display("FIFO RESET FAIL ingress: %0d of %0d cases", failed_cases, TRIALS + $size(fixed));
    end
    $finish;
  end

endmodule
