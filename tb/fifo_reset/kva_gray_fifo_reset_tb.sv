// Write-side reset of kva_gray_fifo just before or after a write edge, while the reader still holds words
module kva_gray_fifo_reset_tb #(
  parameter string NAME = "fill",
  parameter int WIDTH = 256,
  parameter int DEPTH = 8,
  parameter int TRIALS = 1000
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam int PERIOD = 833;
  localparam int SETTLE = 50;

  // A case: the pointers start at start, count words are written and taken of them are read
  // before the write side's reset falls offset ps from a write edge (negative is before it)
  typedef struct {
    string            name;
    int               start;
    int               count;
    int               taken;
    int               offset;
    bit               enable_late;
    logic [PTR_W-1:0] late_bits;
  } reset_case;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             write_clear = 1'b1;
  logic             read_clear = 1'b1;
  logic             write_enable = 1'b0;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic [PTR_W-1:0] write_level;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] held;
  logic [PTR_W-1:0] pointer_seen;
  string            pointer_note;
  int               words_read;
  int               case_errors;
  int               failed_cases;
  int               seed = 1;
  int               read_phase;

  kva_gray_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .write_clk      (write_clk),
    .write_sync_clk (write_clk),
    .write_rst_n    (write_rst_n),
    .write_clear    (write_clear),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .write_level    (write_level),
    .read_clk       (read_clk),
    .read_sync_clk  (read_clk),
    .read_rst_n     (read_rst_n),
    .read_clear     (read_clear),
    .read_enable    (read_enable),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // Write clock, rising at 416 ps and every period after
  always begin
    #(PERIOD / 2) write_clk = 1'b1;
    #(PERIOD - PERIOD / 2) write_clk = 1'b0;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    repeat ((WIDTH + 31) / 32) word = (word << 32) | WIDTH'($urandom);
    return word;
  endfunction

  // Both sides in reset and cleared, then both released with empty pointers
  task automatic restart();
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    write_clear = 1'b1;
    read_clear = 1'b1;
    write_enable = 1'b0;
    read_enable = 1'b0;
    expected.delete();
    words_read = 0;
    repeat (2) @(posedge write_clk);
    #SETTLE;
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    repeat (4) @(posedge write_clk);
    #SETTLE;
    write_clear = 1'b0;
    read_clear = 1'b0;
  endtask

  task automatic write_words(int count);
    repeat (count) begin
      @(posedge write_clk);
      #SETTLE;
      write_enable = 1'b1;
      write_data = random_word();
      expected.push_back(write_data);
    end
    @(posedge write_clk);
    #SETTLE;
    write_enable = 1'b0;
  endtask

  // Two synchronizer stages and the seen register, with margin
  task automatic let_cross();
    repeat (5) @(posedge read_clk);
    #SETTLE;
  endtask

  // Take count words at consecutive read edges and compare each with what was written
  task automatic read_words(string label, int count, bit before_reset);
    logic [WIDTH-1:0] want;
    read_enable = 1'b1;
    repeat (count) begin
      @(posedge read_clk);
      want = expected.pop_front();
      if (before_reset && read_valid !== 1'b1) begin
        $error("%s %s: word at address %0d not shown to the reader before the reset", NAME, label,
               words_read % DEPTH);
        case_errors++;
      end else if (read_data !== want) begin
        if (case_errors == 0) begin
          $error("%s %s: word at address %0d read %s the reset differs from what was written%s\n  read     %h\n  expected %h",
                 NAME, label, words_read % DEPTH, before_reset ? "before" : "after",
                 read_data === held ? " (it is the word held at the reset)" : "", read_data, want);
        end
        case_errors++;
      end
      words_read++;
    end
    #SETTLE;
    read_enable = 1'b0;
  endtask

  // Reset of the write side close to the write edge that takes the held word. A negative offset
  // lets the clears arrive apart. The enable is either cleared with the reset or held through
  // the edge, and each write pointer bit that the reset moved reaches the storage either at
  // once or after the edge, as late_bits says.
  task automatic reset_near_edge(reset_case c);
    logic [PTR_W-1:0] old_pointer;
    logic [PTR_W-1:0] new_pointer;
    logic [PTR_W-1:0] moved;
    @(posedge write_clk);
    #SETTLE;
    write_enable = 1'b1;
    write_data = held;
    #(PERIOD - SETTLE + c.offset);

    pointer_note = "";
    if (c.offset > 0) begin
      write_rst_n = 1'b0;
      write_enable = 1'b0;
      write_clear = 1'b1;
    end else begin
      old_pointer = dut.write_pointer;
      write_rst_n = 1'b0;
      if (!c.enable_late) begin
        write_enable = 1'b0;
        write_clear = 1'b1;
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

      // Past the edge every clear has arrived and the link is down. A released pointer keeps
      // the forced value until its next assignment, so it is first forced to its cleared value.
      #(-c.offset - 1 + SETTLE);
      write_enable = 1'b0;
      write_clear = 1'b1;
      pointer_seen = new_pointer;
      release dut.write_pointer;
    end
  endtask

  task automatic run_case(reset_case c, bit report);
    int visible;
    int batch;
    restart();
    case_errors = 0;

    // Pointers to the start position
    for (int done = 0; done < c.start; done += batch) begin
      batch = (c.start - done < DEPTH - 1) ? c.start - done : DEPTH - 1;
      write_words(batch);
      let_cross();
      read_words(c.name, batch, 1'b1);
    end

    // Words the reader can see and has not taken
    write_words(c.count);
    let_cross();
    read_words(c.name, c.taken, 1'b1);
    visible = expected.size();

    held = random_word();
    fork
      reset_near_edge(c);
      begin
        @(negedge write_rst_n);
        read_words(c.name, visible, 1'b0);
      end
    join

    if (case_errors != 0) begin
      failed_cases++;
    end
    if (report) begin
      $display("%s %s: %0d words taken after the reset, %0d changed%s", NAME, c.name, visible, case_errors,
               pointer_note);
    end
  endtask

  function automatic reset_case random_case(int index);
    reset_case c;
    c.name = $sformatf("trial %0d", index);
    c.start = $urandom_range(2 * DEPTH - 1);
    c.count = $urandom_range(DEPTH - 1, 1);
    c.taken = $urandom_range(c.count - 1);

    // The reset stays 10 ps clear of the read edges, where the reader's start would race them
    do begin
      c.offset = $urandom_range(300, 5);
      if ($urandom_range(1)) begin
        c.offset = -c.offset;
      end
    end while ((c.offset - read_phase + 2 * PERIOD + 10) % PERIOD <= 20);

    c.enable_late = 1'($urandom_range(1));
    c.late_bits = PTR_W'($urandom);
    return c;
  endfunction

  initial begin
    reset_case fixed [4];
    int random_failures;

    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // Read clock at a drawn phase, kept 60 ps clear of the write edges
    read_phase = $urandom_range(PERIOD - 60, 60);
    fork
      begin
        #(read_phase);
        forever begin
          #(PERIOD / 2) read_clk = 1'b1;
          #(PERIOD - PERIOD / 2) read_clk = 1'b0;
        end
      end
    join_none
    $display("%s: %0d bits, %0d words, seed %0d, read edges %0d ps after the write edges", NAME,
             WIDTH, DEPTH, seed, read_phase);

    // Words 7, 0 and 1 visible, and the pointer at 10 clears to 0 at once
    fixed[0] = '{"enable late, pointer cleared at once", 6, 4, 1, -20, 1'b1, '0};

    // Words 2 to 6 visible, and bit 1 of the pointer at 7 clears first, so the edge writes word 5
    fixed[1] = '{"enable late, pointer bits apart", 0, 7, 2, -20, 1'b1, PTR_W'(5)};

    fixed[2] = '{"enable early, pointer late", 6, 4, 1, -20, 1'b0, '1};
    fixed[3] = '{"reset 20 ps after the edge", 6, 4, 1, 20, 1'b0, '0};

    foreach (fixed[i]) begin
      run_case(fixed[i], 1'b1);
    end

    random_failures = failed_cases;
    for (int i = 0; i < TRIALS; i++) begin
      run_case(random_case(i), 1'b0);
    end
    random_failures = failed_cases - random_failures;
    $display("%s random: %0d of %0d trials changed a word the reader could see", NAME, random_failures,
             TRIALS);

    if (failed_cases == 0) begin
      $display("FIFO RESET PASS %s", NAME);
    end else begin
      $display("FIFO RESET FAIL %s: %0d of %0d cases", NAME, failed_cases, TRIALS + $size(fixed));
    end
    $finish;
  end

endmodule

// The slice's request FIFO, clk_eng to clk_mc, and its fill FIFO, clk_mc to clk_eng
module kva_fifo_reset_request_tb;
  kva_gray_fifo_reset_tb #(
    .NAME  ("request"),
    .WIDTH (1 + kva_pkg::LINE_ADDR_W + kva_pkg::BEAT_W),
    .DEPTH (8)
  ) bench ();
endmodule

module kva_fifo_reset_fill_tb;
  kva_gray_fifo_reset_tb #(
    .NAME  ("fill"),
    .WIDTH (kva_pkg::BEAT_W),
    .DEPTH (8)
  ) bench ();
endmodule
