// Engine-side reset of the egress FIFO just before or after a write edge, while the CXL reader still holds responses
module kva_egress_reset_tb
  import kva_pkg::*;
#(
  parameter int TRIALS = 1000
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEPTH = 128;
  localparam int CXL_PERIOD = 1000;
  localparam int ENG_PERIOD = 833;
  localparam int SETTLE = 50;

  // A case: the pointers start at start, count pairs are written and taken of them are taken
  // by the host before rst_eng_n falls offset ps from a clk_eng edge (negative is before it)
  typedef struct {
    string      name;
    int         start;
    int         count;
    int         taken;
    int         offset;
    bit         enable_late;
    logic [7:0] late_bits;
  } reset_case;

  typedef logic [1:0][RSP_W-1:0] pair;

  logic                  clk_eng = 1'b0;
  logic                  clk_cxl = 1'b0;
  logic                  rst_eng_n = 1'b0;
  logic                  rst_cxl_n = 1'b0;
  logic                  cxl_run = 1'b0;
  logic                  cxl_blocked = 1'b1;
  logic                  pointer_clear = 1'b1;
  logic [1:0]            slot_valid = 2'b00;
  logic [1:0][RSP_W-1:0] slot_data = '0;
  logic [1:0]            error_pop;
  logic [1:0]            write_enable;
  logic [1:0][6:0]       write_address;
  logic [1:0][RSP_W-1:0] write_data;
  logic [1:0][7:0]       write_gray;
  logic [1:0][7:0]       read_gray;
  logic [1:0]            arrival;
  logic [7:0]            occupancy;
  logic [1:0]            rsp_valid;
  logic [1:0]            rsp_ready = 2'b00;
  logic [1:0][RSP_W-1:0] rsp_data;

  pair        expected [$];
  pair        held;
  int         taken_count [2];
  logic [7:0] pointer_seen;
  logic [1:0] valid_held;
  string      pointer_note;
  int         case_errors;
  int         failed_cases;
  int         seed = 1;
  int         reader_lag = -1;
  int         eng_phase;

  kva_merge_west #(
    .ERROR_DEPTH (4),
    .SLOT_COPIES (4)
  ) west (
    .clk           (clk_eng),
    .rst_n         (rst_eng_n),
    .scan_mode     (1'b0),
    .cxl_blocked   (cxl_blocked),
    .pointer_clear (pointer_clear),
    .slot_valid    (slot_valid),
    .slot_select   ({4{slot_valid}}),
    .slot_data     (slot_data),
    .error_push    (2'b00),
    .error_ticket  ('0),
    .error_pop     (error_pop),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .arrival       (arrival),
    .occupancy     (occupancy)
  );

  kva_egress egress (
    .clk_eng        (clk_eng),
    .clk_cxl        (clk_cxl),
    .rst_cxl_n      (rst_cxl_n),
    .cxl_run        (cxl_run),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_gray     (write_gray),
    .read_gray      (read_gray),
    .cxl_rsp0_valid (rsp_valid[0]),
    .cxl_rsp0_ready (rsp_ready[0]),
    .cxl_rsp0_data  (rsp_data[0]),
    .cxl_rsp1_valid (rsp_valid[1]),
    .cxl_rsp1_ready (rsp_ready[1]),
    .cxl_rsp1_data  (rsp_data[1])
  );

  // clk_cxl, rising at 500 ps and every period after
  always begin
    #(CXL_PERIOD / 2) clk_cxl = 1'b1;
    #(CXL_PERIOD - CXL_PERIOD / 2) clk_cxl = 1'b0;
  end

  function automatic logic [RSP_W-1:0] random_response();
    logic [RSP_W-1:0] word = '0;
    repeat (3) word = (word << 32) | RSP_W'($urandom);
    return word;
  endfunction

  function automatic pair random_pair();
    return {random_response(), random_response()};
  endfunction

  // Whether time t lies within 10 ps of a clk_cxl edge
  function automatic bit near_cxl_edge(longint t);
    longint since = (t - CXL_PERIOD / 2) % CXL_PERIOD;
    return since <= 10 || since >= CXL_PERIOD - 10;
  endfunction

  // Both sides in reset, then released with empty pointers and the port open
  task automatic restart();
    rst_eng_n = 1'b0;
    rst_cxl_n = 1'b0;
    cxl_run = 1'b0;
    cxl_blocked = 1'b1;
    pointer_clear = 1'b1;
    slot_valid = 2'b00;
    rsp_ready = 2'b00;
    expected.delete();
    taken_count = '{0, 0};
    repeat (3) @(posedge clk_cxl);
    #SETTLE;
    rst_eng_n = 1'b1;
    rst_cxl_n = 1'b1;
    repeat (3) @(posedge clk_cxl);
    #SETTLE;
    pointer_clear = 1'b0;
    cxl_blocked = 1'b0;
    cxl_run = 1'b1;
    repeat (2) @(posedge clk_cxl);
    #SETTLE;
  endtask

  // Pairs from the first column stop, one each clk_eng edge. A pair goes one response to each
  // lane, so both lanes hold the same pointers.
  task automatic send(int count);
    pair words;
    @(posedge clk_eng);
    #SETTLE;
    repeat (count) begin
      words = random_pair();
      slot_valid = 2'b11;
      slot_data = words;
      expected.push_back(words);
      @(posedge clk_eng);
      #SETTLE;
    end
    slot_valid = 2'b00;
  endtask

  // Merge and west registers, the write, two synchronizer stages and the reader's prefetch
  task automatic let_cross();
    repeat (8) @(posedge clk_cxl);
    #SETTLE;
  endtask

  // The host takes count responses on each lane, each compared with what was written. Words
  // are sampled at the edge, before the lane's registers move.
  task automatic take(string label, int count, bit before_reset);
    logic [1:0]            took;
    logic [1:0][RSP_W-1:0] seen;
    pair                   want;
    int                    first [2];
    int                    idle = 0;

    first = taken_count;
    for (int l = 0; l < 2; l++) begin
      rsp_ready[l] = count > 0;
    end
    while (rsp_ready != 2'b00 && idle < 20) begin
      @(posedge clk_cxl);
      took = rsp_valid & rsp_ready;
      seen = rsp_data;
      idle = took != 2'b00 ? 0 : idle + 1;

      for (int l = 0; l < 2; l++) begin
        if (took[l]) begin
          want = expected[taken_count[l]];
          if (seen[l] !== want[l]) begin
            if (case_errors == 0) begin
              $error("egress %s: lane %0d response at address %0d taken %s the reset differs from what was written%s\n  taken    %h\n  expected %h",
                     label, l, taken_count[l] % DEPTH, before_reset ? "before" : "after",
                     seen[l] === held[l] ? " (it is the word held at the reset)" : "", seen[l], want[l]);
            end
            case_errors++;
          end
          taken_count[l]++;
        end
      end

      #SETTLE;
      for (int l = 0; l < 2; l++) begin
        if (taken_count[l] - first[l] >= count) begin
          rsp_ready[l] = 1'b0;
        end
      end
    end

    if (rsp_ready != 2'b00) begin
      $error("egress %s: no response taken in 20 edges with %0d and %0d of %0d taken", label,
             taken_count[0] - first[0], taken_count[1] - first[1], count);
      case_errors++;
      rsp_ready = 2'b00;
    end
  endtask

  // Engine reset close to the edge that writes the held pair. The pair enters the merge
  // register at the edge three before, and the reset falls offset ps from the write edge,
  // clear of the clk_cxl edges by 10 ps so that the host's start and the macro's read do not
  // race it. A negative offset lets the clears arrive apart.
  task automatic reset_near_edge(reset_case c);
    logic [7:0] old_pointer;
    logic [7:0] new_pointer;
    logic [7:0] moved;
    longint     write_edge;

    do begin
      @(posedge clk_eng);
      write_edge = longint'($time) + 3 * ENG_PERIOD;
    end while (near_cxl_edge(write_edge) || near_cxl_edge(write_edge + c.offset));
    #SETTLE;
    slot_valid = 2'b11;
    slot_data = held;
    @(posedge clk_eng);
    #SETTLE;
    slot_valid = 2'b00;
    #(2 * ENG_PERIOD - SETTLE + c.offset);

    pointer_note = "";
    if (c.offset > 0) begin
      rst_eng_n = 1'b0;
      cxl_blocked = 1'b1;
    end else begin
      old_pointer = west.write_pointer[0];
      valid_held = west.west_valid;
      rst_eng_n = 1'b0;

      // west_valid is made inside the merge and clears with the reset, so a late clear of the
      // write enable is modelled by forcing it to its value before the reset through the edge.
      // cxl_blocked, which the engine control raises in the same reset, follows it.
      if (c.enable_late) begin
        force west.west_valid = valid_held;
      end else begin
        cxl_blocked = 1'b1;
      end

      // Each pointer bit that the reset moved reaches the macros at once or after the edge
      #1;
      new_pointer = west.write_pointer[0];
      moved = old_pointer ^ new_pointer;
      pointer_seen = new_pointer ^ (moved & c.late_bits);
      pointer_note = $sformatf(", write pointer %0d %s %0d at the reset, %0d at the edge", old_pointer,
                               moved ? "cleared to" : "kept at", new_pointer, pointer_seen);
      if (pointer_seen !== new_pointer) begin
        force west.write_pointer = {2{pointer_seen}};
      end

      // A released register keeps the forced value until the next clk_eng edge assigns it,
      // so both are forced to their cleared values first
      #(-c.offset - 1 + SETTLE);
      if (c.enable_late) begin
        force west.west_valid = 2'b00;
        release west.west_valid;
        cxl_blocked = 1'b1;
      end
      if (pointer_seen !== new_pointer) begin
        pointer_seen = new_pointer;
        force west.write_pointer = {2{pointer_seen}};
        release west.write_pointer;
      end
    end
  endtask

  task automatic run_case(reset_case c, bit report);
    int visible;
    int taken_before;
    restart();
    case_errors = 0;

    send(c.start);
    let_cross();
    take(c.name, c.start, 1'b1);

    // Responses the host can see and has not taken, two of them already in the lane's output
    // and skid registers
    send(c.count);
    let_cross();
    take(c.name, c.taken, 1'b1);
    visible = expected.size() - taken_count[0];

    // In the top the engine reset also clears the reader at once, through the clk_cxl reset
    // synchronizer's asynchronous clear. By default the bench keeps rst_cxl_n high until the
    // host has taken every visible response, so that it checks the FIFO's own rule that a
    // write-side reset changes no word the reader may still take. +reader_lag=N lowers
    // rst_cxl_n N ps after rst_eng_n instead, and the host takes only what it can before then.
    held = random_pair();
    taken_before = taken_count[0];
    fork
      reset_near_edge(c);
      begin
        @(negedge rst_eng_n);
        if (reader_lag < 0) begin
          take(c.name, visible, 1'b0);
        end else begin
          fork
            begin
              #(reader_lag);
              rst_cxl_n = 1'b0;
            end
            take(c.name, visible, 1'b0);
          join_any
          disable fork;
          rsp_ready = 2'b00;
        end
      end
    join

    if (case_errors != 0) begin
      failed_cases++;
    end
    if (report) begin
      $display("egress %s: %0d responses taken on each lane after the reset, %0d changed%s", c.name,
               taken_count[0] - taken_before, case_errors, pointer_note);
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
    void'($value$plusargs("reader_lag=%d", reader_lag));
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
    $display("egress: two lanes of %0d entries, seed %0d, clk_eng starts %0d ps after clk_cxl, reader reset %s",
             DEPTH, seed, eng_phase, reader_lag < 0 ? "after the host has taken every visible response" :
             $sformatf("%0d ps after rst_eng_n", reader_lag));

    // Addresses 126 and 127 in the lane's registers, 0 and 1 in the macros, and the pointer at 130
    // clears to 0 at once
    fixed[0] = '{"enable late, pointer cleared at once", 125, 5, 1, -20, 1'b1, '0};

    // Addresses 2 and 3 in the registers, 4 to 6 in the macros, and bit 1 of the pointer at 7
    // clears first, so the edge writes address 5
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
    $display("egress random: %0d of %0d trials changed a response the host could see", random_failures,
             TRIALS);

    if (failed_cases == 0) begin
      $display("FIFO RESET PASS egress");
    end else begin
      $display("FIFO RESET FAIL egress: %0d of %0d cases", failed_cases, TRIALS + $size(fixed));
    end
    $finish;
  end

endmodule
