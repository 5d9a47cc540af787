// Column stop of the merge chain for one north and one south slice
// Each cycle the stop passes two response slots westward and fills at most one slot
// that arrives empty from the east. The slices' responses are registered at the stop
// first. The fill comes from the head of the stop's queue, which both slices share, or
// straight from the response registers when the queue is empty, which shortens the
// credit loop. The stop also registers the slices' status outputs and drives their
// flush request. The queue, the response registers and the west data run on clock gates
// of their own, which stay closed while the stop has nothing to move.
module kva_column_stop
  import kva_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // Slots from the east, with copies of their valids for the data selects
  input  logic [1:0]             east_valid,
  input  logic [COPIES-1:0][1:0] east_select,
  input  logic [1:0][RSP_W-1:0]  east_data,

  // Slots to the west
  output logic [1:0]             west_valid,
  output logic [COPIES-1:0][1:0] west_select,
  output logic [1:0][RSP_W-1:0]  west_data,

  // Slices, north at index 0 and south at index 1
  input  logic [1:0]             rsp_valid,
  input  logic [1:0][RSP_W-1:0]  rsp_data,
  input  logic [1:0]             idle_state,
  input  logic [1:0]             idle_flush_done,
  input  logic                   flush_request,
  output logic                   req_flush,

  // Registered status
  output logic [1:0]             response_arrived,
  output logic                   response_forwarded,
  output logic [1:0]             idle_state_seen,
  output logic [1:0]             flush_done_seen
);

  localparam int GROUP = (RSP_W + COPIES - 1) / COPIES;

  logic [1:0]             response_valid;
  logic [COPIES-1:0]      north_select;
  logic [COPIES-1:0][1:0] push_select;
  logic [1:0][RSP_W-1:0]  response_data;
  logic                   head_valid;
  logic [COPIES-1:0]      head_select;
  logic [RSP_W-1:0]       head_data;
  logic                   slot_free;
  logic                   fill_valid;
  logic [RSP_W-1:0]       fill_data;
  logic                   take;
  logic [1:0]             out_valid;
  logic [1:0]             response_clk;
  logic                   queue_clk;
  logic                   west_clk;

  // Slice responses, registered beside the slices
  // A response counts as arrived for the request credit and the idle monitor here.
  // The fill select and the queue's storage take their own copies of the valids, one for
  // each group of bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      north_select <= '0;
      push_select <= '0;
    end else begin
      response_valid <= rsp_valid;
      north_select <= {COPIES{rsp_valid[0]}};
      push_select <= {COPIES{rsp_valid}};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_response
    kva_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rsp_valid[i]),
      .test_enable (scan_mode),
      .gated_clk   (response_clk[i])
    );

    always_ff @(posedge response_clk[i]) begin
      response_data[i] <= rsp_data[i];
    end
  end

  assign response_arrived = response_valid;

  // Queue and head register
  // The queue's head goes first. With the head empty a registered north response
  // passes straight through, else a south one, and whatever does not pass is queued.
  // The response credits of the column cover the registered responses, the head and
  // the storage together, so the storage needs one entry fewer than there are credits.
  // Nothing in the queue changes unless a response is pushed or taken, and a take needs a
  // fill, so the queue's clock runs only while fill_valid is set.
  kva_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_mode),
    .gated_clk   (queue_clk)
  );

  kva_response_queue #(
    .DEPTH  (QUEUE_DEPTH - 1),
    .COPIES (COPIES)
  ) u_queue (
    .clk         (queue_clk),
    .rst_n       (rst_n),
    .push        (response_valid),
    .push_select (push_select),
    .push_data   (response_data),
    .take        (take),
    .head_valid  (head_valid),
    .head_select (head_select),
    .head_data   (head_data)
  );

  // Fill source, selected by registers of the stop alone
  assign fill_valid = head_valid || (response_valid != 2'b00);

  always_comb begin
    for (int b = 0; b < RSP_W; b++) begin
      if (head_select[b / GROUP]) begin
        fill_data[b] = head_data[b];
      end else if (north_select[b / GROUP]) begin
        fill_data[b] = response_data[0][b];
      end else begin
        fill_data[b] = response_data[1][b];
      end
    end
  end

  assign slot_free = !east_valid[0] || !east_valid[1];
  assign take = slot_free && fill_valid;

  // First empty slot takes the fill
  assign out_valid[0] = east_valid[0] || fill_valid;
  assign out_valid[1] = east_valid[1] || (east_valid[0] && fill_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= '0;
      west_select <= '0;
      response_forwarded <= 1'b0;
      idle_state_seen <= '0;
      flush_done_seen <= '0;
      req_flush <= 1'b0;
    end else begin
      west_valid <= out_valid;
      west_select <= {COPIES{out_valid}};
      response_forwarded <= take;
      idle_state_seen <= idle_state;
      flush_done_seen <= idle_flush_done;
      req_flush <= flush_request;
    end
  end

  // West data loads on every cycle that sends a slot west, through a clock gate, so that
  // no enable fans out over its 176 flops. A slot that goes west empty carries whatever
  // was selected, and nobody reads it. The east stop sends its valids in one copy for
  // each group of bits, for these selects alone.
  kva_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (out_valid != 2'b00),
    .test_enable (scan_mode),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    for (int b = 0; b < RSP_W; b++) begin
      west_data[0][b] <= east_select[b / GROUP][0] ? east_data[0][b] : fill_data[b];
      west_data[1][b] <= (east_select[b / GROUP][0] && !east_select[b / GROUP][1]) ? fill_data[b] : east_data[1][b];
    end
  end

endmodule
