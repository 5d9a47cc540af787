// Outstanding fills of one lane, in request order
// Fill data returns in request order, so the head is always the fill being installed. A set
// has at most one record here, and the lookup tells stage T whether its set is waiting on one.
// The record that the write stage retires in this cycle no longer counts as pending.
module kva_fill_queue
  import kva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [SET_W-1:0]       push_set,
  input  logic                   push_way,
  input  logic [CACHE_TAG_W-1:0] push_tag,
  output logic [2:0]             push_id,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [2:0]             head_id,
  output logic [SET_W-1:0]       head_set,
  output logic                   head_way,
  output logic [CACHE_TAG_W-1:0] head_tag,

  input  logic [SET_W-1:0]       lookup_set,
  input  logic [CACHE_TAG_W-1:0] lookup_tag,
  output logic                   lookup_pending,
  output logic [2:0]             lookup_id,
  output logic                   lookup_same_line,
  output logic                   lookup_ending,

  output logic                   empty
);

  localparam int RECORDS = 8;

  logic [RECORDS-1:0]     live_q;
  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [SET_W-1:0]       set_q [RECORDS];
  logic                   way_q [RECORDS];
  logic [CACHE_TAG_W-1:0] tag_q [RECORDS];

  logic [RECORDS-1:0]     set_hit;
  logic [RECORDS-1:0]     tag_hit;

  assign push_id = tail_q;
  assign head_valid = live_q[head_q];
  assign head_id = head_q;
  assign head_set = set_q[head_q];
  assign head_way = way_q[head_q];
  assign head_tag = tag_q[head_q];
  assign empty = !(|live_q);

  // Set lookup for stage T
  always_comb begin
    lookup_id = 3'd0;
    for (int r = 0; r < RECORDS; r++) begin
      set_hit[r] = live_q[r] && set_q[r] == lookup_set && !(pop && head_q == r[2:0]);
      tag_hit[r] = tag_q[r] == lookup_tag;
      if (set_hit[r]) begin
        lookup_id = r[2:0];
      end
    end
  end

  assign lookup_pending = |set_hit;
  assign lookup_same_line = |(set_hit & tag_hit);
  assign lookup_ending = pop && head_set == lookup_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
      head_q <= 3'd0;
      tail_q <= 3'd0;
    end else begin
      if (push) begin
        live_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        live_q[head_q] <= 1'b0;
        head_q <= head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      set_q[tail_q] <= push_set;
      way_q[tail_q] <= push_way;
      tag_q[tail_q] <= push_tag;
    end
  end

  // Every record has a parked operation behind it, so eight records always suffice
  assert property (@(posedge clk) push |-> !live_q[tail_q]);

endmodule
