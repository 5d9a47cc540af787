// In-flight table: the parked operations of one lane
// An entry holds an operation that missed, or met an earlier parked one on its bucket, until it
// can replay. Entries keep their age across replays, and an entry replays only once every older
// entry on its bucket has left or is back in the pipeline. Entries change only at the end of odd
// cycles, so the stage I compare and the replay candidates are registered at the end of even ones.
module kva_inflight_table
  import kva_pkg::*;
#(
  parameter int DATA_W = 152
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // operation in stage I: a new one or a reprobe on probe_line, or a replay or victim fetch of
  // the entry on read_entry
  input  logic                   probe,
  input  logic [LINE_ADDR_W-1:0] probe_line,
  input  logic                   probe_replay,
  input  logic                   probe_fetch,

  // the same operation in stage T
  input  logic                   lookup_replay,
  input  logic [2:0]             lookup_entry,
  output logic                   lookup_conflict,

  input  logic                   park,
  input  logic [LINE_ADDR_W-1:0] park_line,
  input  logic                   park_wait,
  input  logic                   park_fetch,
  input  logic [2:0]             park_fill,
  input  logic                   park_fill_line,
  input  logic [DATA_W-1:0]      park_data,
  input  logic                   release_entry,

  // fill started for the set of the line in stage T
  input  logic                   fill_start,
  input  logic [2:0]             fill_start_id,

  // fill retired by the write stage
  input  logic                   fill_end,
  input  logic [2:0]             fill_end_id,
  input  logic                   fill_end_error,

  // candidates for the issue decision, valid in odd cycles
  output logic                   replay_valid,
  output logic [2:0]             replay_entry,
  output logic                   replay_error,
  input  logic                   issue_replay,
  output logic                   fetch_valid,
  output logic [2:0]             fetch_entry,
  output logic [SET_W-1:0]       fetch_set,

  // entry read in stage I
  input  logic [2:0]             read_entry,
  output logic [LINE_ADDR_W-1:0] read_line,
  output logic [DATA_W-1:0]      read_data,

  output logic                   free_one,
  output logic                   free_two,
  output logic                   empty
);

  localparam int ENTRIES = 8;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_FETCH,
    ENTRY_WAIT,
    ENTRY_READY,
    ENTRY_ERROR,
    ENTRY_FLIGHT
  } entry_state_t;

  entry_state_t           state_q [ENTRIES];
  logic [2:0]             fill_q [ENTRIES];
  logic [ENTRIES-1:0]     fill_line_q;
  logic [ENTRIES-1:0]     older_q [ENTRIES];
  logic [ENTRIES-1:0]     same_q [ENTRIES];
  logic [LINE_ADDR_W-1:0] line_q [ENTRIES];
  logic [DATA_W-1:0]      data_q [ENTRIES];

  logic [ENTRIES-1:0]     used;
  logic [ENTRIES-1:0]     parked;
  logic [ENTRIES-1:0]     probe_line_match;
  logic [ENTRIES-1:0]     fetch_line_match;
  logic [ENTRIES-1:0]     fetch_set_match;
  logic                   probe_conflict;
  logic [ENTRIES-1:0]     line_match;
  logic [ENTRIES-1:0]     set_match;
  logic [ENTRIES-1:0]     errors;
  logic [2:0]             lowest_error;
  logic [ENTRIES-1:0]     younger [ENTRIES];
  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     fetching;
  logic [ENTRIES-1:0]     joining;
  logic [ENTRIES-1:0]     free;
  logic [2:0]             oldest_eligible;
  logic [2:0]             oldest_fetching;
  logic [2:0]             alloc_entry;
  logic                   allocate;
  logic [ENTRIES-1:0]     target;
  entry_state_t           park_state;

  // Entry status and compare with the stage I line
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      used[e] = state_q[e] != ENTRY_FREE;
      parked[e] = used[e] && state_q[e] != ENTRY_FLIGHT;
      fetching[e] = state_q[e] == ENTRY_FETCH;
      errors[e] = state_q[e] == ENTRY_ERROR;
      probe_line_match[e] = line_q[e] == probe_line;
      fetch_set_match[e] = {line_q[e][10:7], line_q[e][2:0]} == {read_line[10:7], read_line[2:0]};
      fetch_line_match[e] = same_q[read_entry][e] || read_entry == e[2:0];
    end
  end

  // A fill started for a set takes every entry that waits to fetch in that set, and every
  // ready entry on the fetched line, so that a failed fill ends all of them.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      joining[e] = fill_start && ((fetching[e] && set_match[e]) || (state_q[e] == ENTRY_READY && line_match[e]));
    end
  end

  assign free = ~used;
  assign free_one = |free;
  assign free_two = |(free & (free - 1'b1));
  assign empty = !(|used);

  // younger[i][j]: entry j is older than entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        younger[i][j] = older_q[j][i];
      end
    end
  end

  // A new operation conflicts with any entry on its line, a replay only with older ones
  assign probe_conflict = probe_replay ? |(same_q[read_entry] & younger[read_entry] & used)
                                       : |(probe_line_match & used);

  always_ff @(posedge clk) begin
    if (probe) begin
      line_match <= probe_fetch ? fetch_line_match : probe_line_match;
      set_match <= fetch_set_match;
      lookup_conflict <= probe_conflict;
    end
  end

  // Replay candidates, oldest first
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = state_q[i] == ENTRY_READY && !(|(same_q[i] & younger[i] & parked));
    end
  end

  // Errors answer first, lowest entry first, since they change nothing
  always_comb begin
    oldest_eligible = 3'd0;
    oldest_fetching = 3'd0;
    lowest_error = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (errors[i]) begin
        lowest_error = i[2:0];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (eligible[i] && !(|(eligible & younger[i]))) begin
        oldest_eligible = i[2:0];
      end
      if (fetching[i] && !(|(fetching & younger[i]))) begin
        oldest_fetching = i[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      replay_valid <= |eligible || |errors;
      fetch_valid <= |fetching;
    end
  end

  always_ff @(posedge clk) begin
    replay_entry <= (|errors) ? lowest_error : oldest_eligible;
    replay_error <= |errors;
    fetch_entry <= oldest_fetching;
    fetch_set <= {line_q[oldest_fetching][10:7], line_q[oldest_fetching][2:0]};
  end

  assign read_line = line_q[read_entry];
  assign read_data = data_q[read_entry];

  // Lowest free entry takes a new operation
  always_comb begin
    alloc_entry = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        alloc_entry = e[2:0];
      end
    end
  end

  assign allocate = park && !lookup_replay;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      target[e] = lookup_replay ? lookup_entry == e[2:0] : alloc_entry == e[2:0];
    end
  end

  always_comb begin
    if (park_wait) begin
      park_state = ENTRY_WAIT;
    end else if (park_fetch) begin
      park_state = ENTRY_FETCH;
    end else begin
      park_state = ENTRY_READY;
    end
  end

  // Entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (park && target[e]) begin
          state_q[e] <= park_state;
        end else if (release_entry && lookup_entry == e[2:0]) begin
          state_q[e] <= ENTRY_FREE;
        end else if (joining[e]) begin
          state_q[e] <= ENTRY_WAIT;
        end else if (fill_end && state_q[e] == ENTRY_WAIT && fill_q[e] == fill_end_id) begin
          state_q[e] <= (fill_end_error && fill_line_q[e]) ? ENTRY_ERROR : ENTRY_READY;
        end else if (issue_replay && replay_entry == e[2:0]) begin
          state_q[e] <= ENTRY_FLIGHT;
        end
      end
    end
  end

  // Fill each waiting entry is tied to
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (park && target[e]) begin
        fill_q[e] <= park_fill;
        fill_line_q[e] <= park_fill_line;
      end else if (joining[e]) begin
        fill_q[e] <= fill_start_id;
        fill_line_q[e] <= line_match[e];
      end
    end
  end

  // Age and same-line relations of a new entry
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int j = 0; j < ENTRIES; j++) begin
        older_q[j][alloc_entry] <= used[j];
        older_q[alloc_entry][j] <= 1'b0;
        same_q[j][alloc_entry] <= used[j] && line_match[j];
        same_q[alloc_entry][j] <= used[j] && line_match[j];
      end
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (allocate) begin
      line_q[alloc_entry] <= park_line;
      data_q[alloc_entry] <= park_data;
    end
  end

  assert property (@(posedge clk) allocate |-> free_one);

endmodule
