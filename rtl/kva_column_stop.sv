// Column stop of the merge chain for one north and one south slice
// Each cycle the stop passes two response slots westward and fills at most one slot
// that arrives empty from the east. The fill comes from the stop's queue, which both
// slices share, or straight from a slice when the queue is empty, which shortens the
// credit loop. The stop also registers the slices' status outputs and drives their
// flush request.
module kva_column_stop
  import kva_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Slots from the east
  input  logic [1:0]            east_valid,
  input  logic [1:0][RSP_W-1:0] east_data,

  // Slots to the west
  output logic [1:0]            west_valid,
  output logic [1:0][RSP_W-1:0] west_data,

  // Slices, north at index 0 and south at index 1
  input  logic [1:0]            rsp_valid,
  input  logic [1:0][RSP_W-1:0] rsp_data,
  input  logic [1:0]            idle_state,
  input  logic [1:0]            idle_flush_done,
  input  logic                  flush_request,
  output logic                  req_flush,

  // Registered status
  output logic [1:0]            response_arrived,
  output logic                  response_forwarded,
  output logic [1:0]            idle_state_seen,
  output logic [1:0]            flush_done_seen
);

  logic                  queue_valid;
  logic [RSP_W-1:0]      queue_data;
  logic                  slot_free;
  logic                  fill_valid;
  logic [RSP_W-1:0]      fill_data;
  logic [1:0]            bypass;
  logic [1:0]            push;
  logic                  pop;
  logic [1:0]            out_valid;
  logic [1:0][RSP_W-1:0] out_data;

  kva_response_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (rsp_data),
    .pop        (pop),
    .head_valid (queue_valid),
    .head_data  (queue_data)
  );

  // Fill source
  // The queue goes first. With the queue empty a north response passes straight
  // through, else a south one, and whatever does not pass is queued.
  assign slot_free = !east_valid[0] || !east_valid[1];
  assign pop = slot_free && queue_valid;
  assign bypass[0] = slot_free && !queue_valid && rsp_valid[0];
  assign bypass[1] = slot_free && !queue_valid && !rsp_valid[0] && rsp_valid[1];
  assign push = rsp_valid & ~bypass;
  assign fill_valid = queue_valid || (rsp_valid != 2'b00);

  always_comb begin
    if (queue_valid) begin
      fill_data = queue_data;
    end else if (rsp_valid[0]) begin
      fill_data = rsp_data[0];
    end else begin
      fill_data = rsp_data[1];
    end
  end

  // First empty slot takes the fill
  always_comb begin
    out_valid = east_valid;
    out_data = east_data;
    if (!east_valid[0]) begin
      out_valid[0] = fill_valid;
      out_data[0] = fill_data;
    end else if (!east_valid[1]) begin
      out_valid[1] = fill_valid;
      out_data[1] = fill_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= '0;
      response_arrived <= '0;
      response_forwarded <= 1'b0;
      idle_state_seen <= '0;
      flush_done_seen <= '0;
      req_flush <= 1'b0;
    end else begin
      west_valid <= out_valid;
      response_arrived <= rsp_valid;
      response_forwarded <= pop || (bypass != 2'b00);
      idle_state_seen <= idle_state;
      flush_done_seen <= idle_flush_done;
      req_flush <= flush_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (out_valid[i]) begin
        west_data[i] <= out_data[i];
      end
    end
  end

endmodule
